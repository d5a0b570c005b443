// Makiling-CMB top level
module cmb_top
  import cmb_pkg::*;
  import cmb_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic host0_req_valid,
  output logic host0_req_ready,
  input  logic [1:0] host0_req_op,
  input  logic [31:0] host0_req_addr,
  input  logic [127:0] host0_req_wdata,
  input  logic [15:0] host0_req_be,
  input  logic [9:0] host0_req_tag,
  output logic host0_rsp_valid,
  input  logic host0_rsp_ready,
  output logic [127:0] host0_rsp_rdata,
  output logic [9:0] host0_rsp_tag,
  output logic [1:0] host0_rsp_status,
  input  logic host1_req_valid,
  output logic host1_req_ready,
  input  logic [1:0] host1_req_op,
  input  logic [31:0] host1_req_addr,
  input  logic [127:0] host1_req_wdata,
  input  logic [15:0] host1_req_be,
  input  logic [9:0] host1_req_tag,
  output logic host1_rsp_valid,
  input  logic host1_rsp_ready,
  output logic [127:0] host1_rsp_rdata,
  output logic [9:0] host1_rsp_tag,
  output logic [1:0] host1_rsp_status,
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  input  logic [1:0] fetch_req_op,
  input  logic [15:0] fetch_req_addr,
  input  logic [127:0] fetch_req_wdata,
  input  logic [15:0] fetch_req_be,
  input  logic [9:0] fetch_req_tag,
  input  logic fetch_req_func,
  input  logic fetch_req_private,
  output logic fetch_rsp_valid,
  input  logic fetch_rsp_ready,
  output logic [127:0] fetch_rsp_rdata,
  output logic [9:0] fetch_rsp_tag,
  output logic [1:0] fetch_rsp_status,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int HALF = BANKS / 2;

  // resets
  logic core_rst_early_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_early_n;

  // request distribution, per port and half
  logic [SOURCES-1:0][1:0] half_in_valid;
  logic [SOURCES-1:0][1:0] half_in_ready;
  bank_request_t stage_request [SOURCES];
  logic [SOURCES-1:0][1:0][3:0] lane_valid;
  logic [SOURCES-1:0][1:0][3:0] lane_ready;
  bank_request_t half_request [SOURCES][2];
  logic [SOURCES-1:0][1:0] marker_left;

  // bank outputs
  logic [BANKS-1:0][SOURCES-1:0] bank_rsp_read;
  logic [BANKS-1:0][SOURCES-1:0] bank_rsp_grant;
  response_t bank_response [BANKS];
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0][3:0] bank_epoch_zero;
  logic [BANKS-1:0][3:0] epoch_zero;
  logic [BANKS-1:0][1:0] bank_epoch_retired;
  logic [BANKS-1:0] bank_error;
  logic [BANKS-1:0][1:0] bank_error_kind;
  logic [BANKS-1:0][1:0] bank_error_source;
  logic [BANKS-1:0][8:0] bank_error_word;
  logic [BANKS-1:0][SOURCES-1:0] bank_request_ready;

  // host side
  logic [1:0][27:0] lookup_word;
  logic [1:0] lookup_write;
  logic [1:0] lookup_match;
  logic [1:0][11:0] lookup_offset;
  logic [1:0] lookup_private;
  logic [1:0] epoch;
  logic [1:0] flush_busy;
  logic [1:0] flush_start;
  logic [1:0][9:0] flush_start_tag;
  logic [1:0][9:0] flush_tag;
  logic [1:0] host_accepted;
  logic [1:0] host_dropped;
  logic [1:0] deny_valid;
  logic [1:0] deny_write;
  logic [1:0][31:0] deny_address;
  logic [1:0][15:0] outstanding;
  logic [1:0][BANKS-1:0] write_retired;

  // responses
  logic [SOURCES-1:0] local_valid;
  logic [SOURCES-1:0] local_ready;
  logic [SOURCES-1:0][9:0] local_tag;
  logic [SOURCES-1:0] flush_request;
  logic [SOURCES-1:0] local_grant;
  logic [SOURCES-1:0] flush_grant;
  logic [SOURCES-1:0] return_valid;
  logic [SOURCES-1:0][9:0] return_tag;
  logic [SOURCES-1:0][1:0] return_status;
  logic [SOURCES-1:0] push_valid;
  response_t push_response [SOURCES];
  logic [SOURCES-1:0] popped;
  logic [SOURCES-1:0] port_rsp_valid;
  logic [SOURCES-1:0] port_rsp_ready;
  response_t port_response [SOURCES];
  logic [SOURCES-1:0] discard;

  // registers
  logic apb_request;
  logic apb_core_closed;
  logic core_open;
  logic [9:0] apb_word;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic [1:0] window_write;
  logic [2:0] window_index;
  logic [1:0] window_field;
  logic [31:0] window_data;
  logic [1:0][31:0] window_read_data;
  logic [1:0] host_discard;
  logic [SOURCES-1:0] port_allow;
  logic [11:0] weights;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_isolated;
  logic [31:0] count_denied;
  logic first_valid;
  logic [2:0] first_kind;
  logic [1:0] first_source;
  logic [31:0] first_address;
  logic clear_corrected;
  logic clear_uncorrectable;
  logic clear_isolated;
  logic clear_denied;
  logic clear_first;
  logic [7:0] inject_first;
  logic [7:0] inject_second;
  logic inject_two;
  logic [BANKS-1:0] inject_arm;
  logic [11:0] clear_first_offset;
  logic [11:0] clear_last_offset;
  logic clear_start;
  logic [BANKS-1:0] bank_clear_start;
  logic [BANKS-1:0][8:0] bank_clear_first;
  logic [BANKS-1:0][8:0] bank_clear_last;

  // synchronize the resets
  cmb_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_early_n(core_rst_early_n),
    .rst_n(core_rst_n)
  );

  cmb_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_async_n(apb_presetn),
    .rst_early_n(apb_rst_early_n),
    .rst_n(apb_rst_n)
  );

  // connect the host ports
  cmb_host_port #(
    .FUNCTION(1'b0)
  ) u_host0_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_early_n(core_rst_early_n),
    .scan_en(scan_en),
    .allow(port_allow[SOURCE_HOST0]),
    .req_valid(host0_req_valid),
    .req_ready(host0_req_ready),
    .req_op(host0_req_op),
    .req_addr(host0_req_addr),
    .req_wdata(host0_req_wdata),
    .req_be(host0_req_be),
    .req_tag(host0_req_tag),
    .lookup_word(lookup_word[0]),
    .lookup_write(lookup_write[0]),
    .lookup_match(lookup_match[0]),
    .lookup_offset(lookup_offset[0]),
    .lookup_private(lookup_private[0]),
    .epoch(epoch[0]),
    .flush_busy(flush_busy[0]),
    .flush_start(flush_start[0]),
    .flush_tag(flush_start_tag[0]),
    .local_valid(local_valid[SOURCE_HOST0]),
    .local_ready(local_ready[SOURCE_HOST0]),
    .local_tag(local_tag[SOURCE_HOST0]),
    .accepted(host_accepted[0]),
    .dropped(host_dropped[0]),
    .deny_valid(deny_valid[0]),
    .deny_write(deny_write[0]),
    .deny_address(deny_address[0]),
    .north_valid(half_in_valid[SOURCE_HOST0][0]),
    .north_ready(half_in_ready[SOURCE_HOST0][0]),
    .south_valid(half_in_valid[SOURCE_HOST0][1]),
    .south_ready(half_in_ready[SOURCE_HOST0][1]),
    .stage_request(stage_request[SOURCE_HOST0])
  );

  cmb_host_port #(
    .FUNCTION(1'b1)
  ) u_host1_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_early_n(core_rst_early_n),
    .scan_en(scan_en),
    .allow(port_allow[SOURCE_HOST1]),
    .req_valid(host1_req_valid),
    .req_ready(host1_req_ready),
    .req_op(host1_req_op),
    .req_addr(host1_req_addr),
    .req_wdata(host1_req_wdata),
    .req_be(host1_req_be),
    .req_tag(host1_req_tag),
    .lookup_word(lookup_word[1]),
    .lookup_write(lookup_write[1]),
    .lookup_match(lookup_match[1]),
    .lookup_offset(lookup_offset[1]),
    .lookup_private(lookup_private[1]),
    .epoch(epoch[1]),
    .flush_busy(flush_busy[1]),
    .flush_start(flush_start[1]),
    .flush_tag(flush_start_tag[1]),
    .local_valid(local_valid[SOURCE_HOST1]),
    .local_ready(local_ready[SOURCE_HOST1]),
    .local_tag(local_tag[SOURCE_HOST1]),
    .accepted(host_accepted[1]),
    .dropped(host_dropped[1]),
    .deny_valid(deny_valid[1]),
    .deny_write(deny_write[1]),
    .deny_address(deny_address[1]),
    .north_valid(half_in_valid[SOURCE_HOST1][0]),
    .north_ready(half_in_ready[SOURCE_HOST1][0]),
    .south_valid(half_in_valid[SOURCE_HOST1][1]),
    .south_ready(half_in_ready[SOURCE_HOST1][1]),
    .stage_request(stage_request[SOURCE_HOST1])
  );

  // hold the window tables
  for (genvar h = 0; h < 2; h++) begin : gen_windows
    cmb_window_table u_windows (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .write_strobe(window_write[h]),
      .write_window(window_index),
      .write_field(window_field),
      .write_data(window_data),
      .read_window(window_index),
      .read_field(window_field),
      .read_data(window_read_data[h]),
      .lookup_word(lookup_word[h]),
      .lookup_write(lookup_write[h]),
      .lookup_match(lookup_match[h]),
      .lookup_offset(lookup_offset[h]),
      .lookup_private(lookup_private[h])
    );
  end

  // connect the fetch port
  cmb_fetch_port u_fetch_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_early_n(core_rst_early_n),
    .scan_en(scan_en),
    .allow(port_allow[SOURCE_FETCH]),
    .req_valid(fetch_req_valid),
    .req_ready(fetch_req_ready),
    .req_op(fetch_req_op),
    .req_addr(fetch_req_addr),
    .req_wdata(fetch_req_wdata),
    .req_be(fetch_req_be),
    .req_tag(fetch_req_tag),
    .req_func(fetch_req_func),
    .req_private(fetch_req_private),
    .local_valid(local_valid[SOURCE_FETCH]),
    .local_ready(local_ready[SOURCE_FETCH]),
    .local_tag(local_tag[SOURCE_FETCH]),
    .north_valid(half_in_valid[SOURCE_FETCH][0]),
    .north_ready(half_in_ready[SOURCE_FETCH][0]),
    .south_valid(half_in_valid[SOURCE_FETCH][1]),
    .south_ready(half_in_ready[SOURCE_FETCH][1]),
    .stage_request(stage_request[SOURCE_FETCH])
  );

  // distribute each port to both halves
  for (genvar p = 0; p < SOURCES; p++) begin : gen_port_halves
    for (genvar h = 0; h < 2; h++) begin : gen_half
      cmb_half_stage u_half (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_valid(half_in_valid[p][h]),
        .in_ready(half_in_ready[p][h]),
        .in_request(stage_request[p]),
        .bank_valid(lane_valid[p][h]),
        .bank_ready(lane_ready[p][h]),
        .out_request(half_request[p][h]),
        .marker_left(marker_left[p][h])
      );

      for (genvar i = 0; i < HALF; i++) begin : gen_lane
        assign lane_ready[p][h][i] = bank_request_ready[h * HALF + i][p];
      end
    end
  end

  // track flushes and outstanding requests
  for (genvar h = 0; h < 2; h++) begin : gen_flush
    cmb_flush_control #(
      .FUNCTION(1'(h))
    ) u_flush (
      .clk(clk),
      .rst_n(core_rst_n),
      .flush_start(flush_start[h]),
      .start_tag(flush_start_tag[h]),
      .marker_left(marker_left[h]),
      .epoch_zero(epoch_zero),
      .flush_grant(flush_grant[h]),
      .epoch(epoch[h]),
      .busy(flush_busy[h]),
      .request(flush_request[h]),
      .tag(flush_tag[h])
    );

    cmb_outstanding u_outstanding (
      .clk(clk),
      .rst_n(core_rst_n),
      .accepted(host_accepted[h]),
      .dropped(host_dropped[h]),
      .popped(popped[h]),
      .retired(write_retired[h]),
      .count(outstanding[h])
    );
  end

  assign flush_request[SOURCE_FETCH] = 1'b0;

  for (genvar b = 0; b < BANKS; b++) begin : gen_retired
    assign write_retired[0][b] = bank_epoch_retired[b][0];
    assign write_retired[1][b] = bank_epoch_retired[b][1];
  end

  // Sample the drain reports beside the flush control, since they come
  // from every bank.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      epoch_zero <= '0;
    end else begin
      epoch_zero <= bank_epoch_zero;
    end
  end

  // allocate the return buses
  cmb_return_allocator u_allocator (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_pulse(bank_rsp_read),
    .local_push(local_valid),
    .flush_request(flush_request),
    .popped(popped),
    .bank_grant(bank_rsp_grant),
    .local_grant(local_grant),
    .flush_grant(flush_grant)
  );

  // combine and buffer the responses
  for (genvar p = 0; p < SOURCES; p++) begin : gen_response
    logic [BANKS-1:0] port_grant;

    for (genvar b = 0; b < BANKS; b++) begin : gen_grant
      assign port_grant[b] = bank_rsp_grant[b][p];
    end

    cmb_local_responses u_local (
      .clk(clk),
      .rst_n(core_rst_n),
      .push_valid(local_valid[p]),
      .push_ready(local_ready[p]),
      .push_tag(local_tag[p]),
      .flush_tag(p < 2 ? flush_tag[p % 2] : '0),
      .local_grant(local_grant[p]),
      .flush_grant(flush_grant[p]),
      .return_valid(return_valid[p]),
      .return_tag(return_tag[p]),
      .return_status(return_status[p])
    );

    cmb_return_combine u_combine (
      .clk(clk),
      .rst_n(core_rst_n),
      .bank_grant(port_grant),
      .bank_response(bank_response),
      .local_valid(return_valid[p]),
      .local_tag(return_tag[p]),
      .local_status(return_status[p]),
      .push_valid(push_valid[p]),
      .push_response(push_response[p])
    );

    cmb_output_buffer u_output (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .push_valid(push_valid[p]),
      .push_response(push_response[p]),
      .discard(discard[p]),
      .rsp_valid(port_rsp_valid[p]),
      .rsp_ready(port_rsp_ready[p]),
      .rsp_response(port_response[p]),
      .popped(popped[p])
    );
  end

  assign discard = {1'b0, host_discard};
  assign port_rsp_ready = {fetch_rsp_ready, host1_rsp_ready, host0_rsp_ready};

  assign host0_rsp_valid = port_rsp_valid[SOURCE_HOST0];
  assign host0_rsp_rdata = port_response[SOURCE_HOST0].data;
  assign host0_rsp_tag = port_response[SOURCE_HOST0].tag;
  assign host0_rsp_status = port_response[SOURCE_HOST0].status;
  assign host1_rsp_valid = port_rsp_valid[SOURCE_HOST1];
  assign host1_rsp_rdata = port_response[SOURCE_HOST1].data;
  assign host1_rsp_tag = port_response[SOURCE_HOST1].tag;
  assign host1_rsp_status = port_response[SOURCE_HOST1].status;
  assign fetch_rsp_valid = port_rsp_valid[SOURCE_FETCH];
  assign fetch_rsp_rdata = port_response[SOURCE_FETCH].data;
  assign fetch_rsp_tag = port_response[SOURCE_FETCH].tag;
  assign fetch_rsp_status = port_response[SOURCE_FETCH].status;

  // log the errors
  cmb_error_log u_error_log (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_error(bank_error),
    .bank_kind(bank_error_kind),
    .bank_source(bank_error_source),
    .bank_word(bank_error_word),
    .deny_valid(deny_valid),
    .deny_write(deny_write),
    .deny_address(deny_address),
    .clear_corrected(clear_corrected),
    .clear_uncorrectable(clear_uncorrectable),
    .clear_isolated(clear_isolated),
    .clear_denied(clear_denied),
    .clear_first(clear_first),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_isolated(count_isolated),
    .count_denied(count_denied),
    .first_valid(first_valid),
    .first_kind(first_kind),
    .first_source(first_source),
    .first_address(first_address)
  );

  // fan out the region clear
  cmb_region_clear u_region_clear (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(clear_start),
    .first_offset(clear_first_offset),
    .last_offset(clear_last_offset),
    .clear_start(bank_clear_start),
    .clear_first(bank_clear_first),
    .clear_last(bank_clear_last)
  );

  // connect the registers and the APB slave
  cmb_register_file u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_request(apb_request),
    .apb_core_closed(apb_core_closed),
    .core_open(core_open),
    .apb_word(apb_word),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .window_write(window_write),
    .window_index(window_index),
    .window_field(window_field),
    .window_data(window_data),
    .window_read_data(window_read_data),
    .host_discard(host_discard),
    .port_allow(port_allow),
    .weights(weights),
    .bank_busy(bank_busy),
    .epoch(epoch),
    .flush_busy(flush_busy),
    .outstanding(outstanding),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_isolated(count_isolated),
    .count_denied(count_denied),
    .first_valid(first_valid),
    .first_kind(first_kind),
    .first_source(first_source),
    .first_address(first_address),
    .clear_corrected(clear_corrected),
    .clear_uncorrectable(clear_uncorrectable),
    .clear_isolated(clear_isolated),
    .clear_denied(clear_denied),
    .clear_first(clear_first),
    .inject_first(inject_first),
    .inject_second(inject_second),
    .inject_two(inject_two),
    .inject_arm(inject_arm),
    .clear_first_offset(clear_first_offset),
    .clear_last_offset(clear_last_offset),
    .clear_start(clear_start)
  );

  cmb_apb_slave u_apb (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .core_open(core_open),
    .core_closed(apb_core_closed),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(apb_request),
    .word(apb_word),
    .write(apb_write),
    .wdata(apb_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  // tie the top's own chains, which are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // place the banks
  cmb_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][0][0]),
    .req0_ready(bank_request_ready[0][0]),
    .req0_write(half_request[0][0].write),
    .req0_word(half_request[0][0].word),
    .req0_wdata(half_request[0][0].wdata),
    .req0_be(half_request[0][0].be),
    .req0_tag(half_request[0][0].tag),
    .req0_func(half_request[0][0].func),
    .req0_private(half_request[0][0].private_mark),
    .req0_epoch(half_request[0][0].epoch),
    .req1_valid(lane_valid[1][0][0]),
    .req1_ready(bank_request_ready[0][1]),
    .req1_write(half_request[1][0].write),
    .req1_word(half_request[1][0].word),
    .req1_wdata(half_request[1][0].wdata),
    .req1_be(half_request[1][0].be),
    .req1_tag(half_request[1][0].tag),
    .req1_func(half_request[1][0].func),
    .req1_private(half_request[1][0].private_mark),
    .req1_epoch(half_request[1][0].epoch),
    .req2_valid(lane_valid[2][0][0]),
    .req2_ready(bank_request_ready[0][2]),
    .req2_write(half_request[2][0].write),
    .req2_word(half_request[2][0].word),
    .req2_wdata(half_request[2][0].wdata),
    .req2_be(half_request[2][0].be),
    .req2_tag(half_request[2][0].tag),
    .req2_func(half_request[2][0].func),
    .req2_private(half_request[2][0].private_mark),
    .req2_epoch(half_request[2][0].epoch),
    .rsp_read(bank_rsp_read[0]),
    .rsp_grant(bank_rsp_grant[0]),
    .rsp_data(bank_response[0].data),
    .rsp_tag(bank_response[0].tag),
    .rsp_status(bank_response[0].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[0]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[0]),
    .cfg_clear_first(bank_clear_first[0]),
    .cfg_clear_last(bank_clear_last[0]),
    .cfg_busy(bank_busy[0]),
    .epoch_zero(bank_epoch_zero[0]),
    .epoch_retired(bank_epoch_retired[0]),
    .err_valid(bank_error[0]),
    .err_kind(bank_error_kind[0]),
    .err_source(bank_error_source[0]),
    .err_word(bank_error_word[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][0][1]),
    .req0_ready(bank_request_ready[1][0]),
    .req0_write(half_request[0][0].write),
    .req0_word(half_request[0][0].word),
    .req0_wdata(half_request[0][0].wdata),
    .req0_be(half_request[0][0].be),
    .req0_tag(half_request[0][0].tag),
    .req0_func(half_request[0][0].func),
    .req0_private(half_request[0][0].private_mark),
    .req0_epoch(half_request[0][0].epoch),
    .req1_valid(lane_valid[1][0][1]),
    .req1_ready(bank_request_ready[1][1]),
    .req1_write(half_request[1][0].write),
    .req1_word(half_request[1][0].word),
    .req1_wdata(half_request[1][0].wdata),
    .req1_be(half_request[1][0].be),
    .req1_tag(half_request[1][0].tag),
    .req1_func(half_request[1][0].func),
    .req1_private(half_request[1][0].private_mark),
    .req1_epoch(half_request[1][0].epoch),
    .req2_valid(lane_valid[2][0][1]),
    .req2_ready(bank_request_ready[1][2]),
    .req2_write(half_request[2][0].write),
    .req2_word(half_request[2][0].word),
    .req2_wdata(half_request[2][0].wdata),
    .req2_be(half_request[2][0].be),
    .req2_tag(half_request[2][0].tag),
    .req2_func(half_request[2][0].func),
    .req2_private(half_request[2][0].private_mark),
    .req2_epoch(half_request[2][0].epoch),
    .rsp_read(bank_rsp_read[1]),
    .rsp_grant(bank_rsp_grant[1]),
    .rsp_data(bank_response[1].data),
    .rsp_tag(bank_response[1].tag),
    .rsp_status(bank_response[1].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[1]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[1]),
    .cfg_clear_first(bank_clear_first[1]),
    .cfg_clear_last(bank_clear_last[1]),
    .cfg_busy(bank_busy[1]),
    .epoch_zero(bank_epoch_zero[1]),
    .epoch_retired(bank_epoch_retired[1]),
    .err_valid(bank_error[1]),
    .err_kind(bank_error_kind[1]),
    .err_source(bank_error_source[1]),
    .err_word(bank_error_word[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][0][2]),
    .req0_ready(bank_request_ready[2][0]),
    .req0_write(half_request[0][0].write),
    .req0_word(half_request[0][0].word),
    .req0_wdata(half_request[0][0].wdata),
    .req0_be(half_request[0][0].be),
    .req0_tag(half_request[0][0].tag),
    .req0_func(half_request[0][0].func),
    .req0_private(half_request[0][0].private_mark),
    .req0_epoch(half_request[0][0].epoch),
    .req1_valid(lane_valid[1][0][2]),
    .req1_ready(bank_request_ready[2][1]),
    .req1_write(half_request[1][0].write),
    .req1_word(half_request[1][0].word),
    .req1_wdata(half_request[1][0].wdata),
    .req1_be(half_request[1][0].be),
    .req1_tag(half_request[1][0].tag),
    .req1_func(half_request[1][0].func),
    .req1_private(half_request[1][0].private_mark),
    .req1_epoch(half_request[1][0].epoch),
    .req2_valid(lane_valid[2][0][2]),
    .req2_ready(bank_request_ready[2][2]),
    .req2_write(half_request[2][0].write),
    .req2_word(half_request[2][0].word),
    .req2_wdata(half_request[2][0].wdata),
    .req2_be(half_request[2][0].be),
    .req2_tag(half_request[2][0].tag),
    .req2_func(half_request[2][0].func),
    .req2_private(half_request[2][0].private_mark),
    .req2_epoch(half_request[2][0].epoch),
    .rsp_read(bank_rsp_read[2]),
    .rsp_grant(bank_rsp_grant[2]),
    .rsp_data(bank_response[2].data),
    .rsp_tag(bank_response[2].tag),
    .rsp_status(bank_response[2].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[2]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[2]),
    .cfg_clear_first(bank_clear_first[2]),
    .cfg_clear_last(bank_clear_last[2]),
    .cfg_busy(bank_busy[2]),
    .epoch_zero(bank_epoch_zero[2]),
    .epoch_retired(bank_epoch_retired[2]),
    .err_valid(bank_error[2]),
    .err_kind(bank_error_kind[2]),
    .err_source(bank_error_source[2]),
    .err_word(bank_error_word[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][0][3]),
    .req0_ready(bank_request_ready[3][0]),
    .req0_write(half_request[0][0].write),
    .req0_word(half_request[0][0].word),
    .req0_wdata(half_request[0][0].wdata),
    .req0_be(half_request[0][0].be),
    .req0_tag(half_request[0][0].tag),
    .req0_func(half_request[0][0].func),
    .req0_private(half_request[0][0].private_mark),
    .req0_epoch(half_request[0][0].epoch),
    .req1_valid(lane_valid[1][0][3]),
    .req1_ready(bank_request_ready[3][1]),
    .req1_write(half_request[1][0].write),
    .req1_word(half_request[1][0].word),
    .req1_wdata(half_request[1][0].wdata),
    .req1_be(half_request[1][0].be),
    .req1_tag(half_request[1][0].tag),
    .req1_func(half_request[1][0].func),
    .req1_private(half_request[1][0].private_mark),
    .req1_epoch(half_request[1][0].epoch),
    .req2_valid(lane_valid[2][0][3]),
    .req2_ready(bank_request_ready[3][2]),
    .req2_write(half_request[2][0].write),
    .req2_word(half_request[2][0].word),
    .req2_wdata(half_request[2][0].wdata),
    .req2_be(half_request[2][0].be),
    .req2_tag(half_request[2][0].tag),
    .req2_func(half_request[2][0].func),
    .req2_private(half_request[2][0].private_mark),
    .req2_epoch(half_request[2][0].epoch),
    .rsp_read(bank_rsp_read[3]),
    .rsp_grant(bank_rsp_grant[3]),
    .rsp_data(bank_response[3].data),
    .rsp_tag(bank_response[3].tag),
    .rsp_status(bank_response[3].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[3]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[3]),
    .cfg_clear_first(bank_clear_first[3]),
    .cfg_clear_last(bank_clear_last[3]),
    .cfg_busy(bank_busy[3]),
    .epoch_zero(bank_epoch_zero[3]),
    .epoch_retired(bank_epoch_retired[3]),
    .err_valid(bank_error[3]),
    .err_kind(bank_error_kind[3]),
    .err_source(bank_error_source[3]),
    .err_word(bank_error_word[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][1][0]),
    .req0_ready(bank_request_ready[4][0]),
    .req0_write(half_request[0][1].write),
    .req0_word(half_request[0][1].word),
    .req0_wdata(half_request[0][1].wdata),
    .req0_be(half_request[0][1].be),
    .req0_tag(half_request[0][1].tag),
    .req0_func(half_request[0][1].func),
    .req0_private(half_request[0][1].private_mark),
    .req0_epoch(half_request[0][1].epoch),
    .req1_valid(lane_valid[1][1][0]),
    .req1_ready(bank_request_ready[4][1]),
    .req1_write(half_request[1][1].write),
    .req1_word(half_request[1][1].word),
    .req1_wdata(half_request[1][1].wdata),
    .req1_be(half_request[1][1].be),
    .req1_tag(half_request[1][1].tag),
    .req1_func(half_request[1][1].func),
    .req1_private(half_request[1][1].private_mark),
    .req1_epoch(half_request[1][1].epoch),
    .req2_valid(lane_valid[2][1][0]),
    .req2_ready(bank_request_ready[4][2]),
    .req2_write(half_request[2][1].write),
    .req2_word(half_request[2][1].word),
    .req2_wdata(half_request[2][1].wdata),
    .req2_be(half_request[2][1].be),
    .req2_tag(half_request[2][1].tag),
    .req2_func(half_request[2][1].func),
    .req2_private(half_request[2][1].private_mark),
    .req2_epoch(half_request[2][1].epoch),
    .rsp_read(bank_rsp_read[4]),
    .rsp_grant(bank_rsp_grant[4]),
    .rsp_data(bank_response[4].data),
    .rsp_tag(bank_response[4].tag),
    .rsp_status(bank_response[4].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[4]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[4]),
    .cfg_clear_first(bank_clear_first[4]),
    .cfg_clear_last(bank_clear_last[4]),
    .cfg_busy(bank_busy[4]),
    .epoch_zero(bank_epoch_zero[4]),
    .epoch_retired(bank_epoch_retired[4]),
    .err_valid(bank_error[4]),
    .err_kind(bank_error_kind[4]),
    .err_source(bank_error_source[4]),
    .err_word(bank_error_word[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][1][1]),
    .req0_ready(bank_request_ready[5][0]),
    .req0_write(half_request[0][1].write),
    .req0_word(half_request[0][1].word),
    .req0_wdata(half_request[0][1].wdata),
    .req0_be(half_request[0][1].be),
    .req0_tag(half_request[0][1].tag),
    .req0_func(half_request[0][1].func),
    .req0_private(half_request[0][1].private_mark),
    .req0_epoch(half_request[0][1].epoch),
    .req1_valid(lane_valid[1][1][1]),
    .req1_ready(bank_request_ready[5][1]),
    .req1_write(half_request[1][1].write),
    .req1_word(half_request[1][1].word),
    .req1_wdata(half_request[1][1].wdata),
    .req1_be(half_request[1][1].be),
    .req1_tag(half_request[1][1].tag),
    .req1_func(half_request[1][1].func),
    .req1_private(half_request[1][1].private_mark),
    .req1_epoch(half_request[1][1].epoch),
    .req2_valid(lane_valid[2][1][1]),
    .req2_ready(bank_request_ready[5][2]),
    .req2_write(half_request[2][1].write),
    .req2_word(half_request[2][1].word),
    .req2_wdata(half_request[2][1].wdata),
    .req2_be(half_request[2][1].be),
    .req2_tag(half_request[2][1].tag),
    .req2_func(half_request[2][1].func),
    .req2_private(half_request[2][1].private_mark),
    .req2_epoch(half_request[2][1].epoch),
    .rsp_read(bank_rsp_read[5]),
    .rsp_grant(bank_rsp_grant[5]),
    .rsp_data(bank_response[5].data),
    .rsp_tag(bank_response[5].tag),
    .rsp_status(bank_response[5].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[5]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[5]),
    .cfg_clear_first(bank_clear_first[5]),
    .cfg_clear_last(bank_clear_last[5]),
    .cfg_busy(bank_busy[5]),
    .epoch_zero(bank_epoch_zero[5]),
    .epoch_retired(bank_epoch_retired[5]),
    .err_valid(bank_error[5]),
    .err_kind(bank_error_kind[5]),
    .err_source(bank_error_source[5]),
    .err_word(bank_error_word[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][1][2]),
    .req0_ready(bank_request_ready[6][0]),
    .req0_write(half_request[0][1].write),
    .req0_word(half_request[0][1].word),
    .req0_wdata(half_request[0][1].wdata),
    .req0_be(half_request[0][1].be),
    .req0_tag(half_request[0][1].tag),
    .req0_func(half_request[0][1].func),
    .req0_private(half_request[0][1].private_mark),
    .req0_epoch(half_request[0][1].epoch),
    .req1_valid(lane_valid[1][1][2]),
    .req1_ready(bank_request_ready[6][1]),
    .req1_write(half_request[1][1].write),
    .req1_word(half_request[1][1].word),
    .req1_wdata(half_request[1][1].wdata),
    .req1_be(half_request[1][1].be),
    .req1_tag(half_request[1][1].tag),
    .req1_func(half_request[1][1].func),
    .req1_private(half_request[1][1].private_mark),
    .req1_epoch(half_request[1][1].epoch),
    .req2_valid(lane_valid[2][1][2]),
    .req2_ready(bank_request_ready[6][2]),
    .req2_write(half_request[2][1].write),
    .req2_word(half_request[2][1].word),
    .req2_wdata(half_request[2][1].wdata),
    .req2_be(half_request[2][1].be),
    .req2_tag(half_request[2][1].tag),
    .req2_func(half_request[2][1].func),
    .req2_private(half_request[2][1].private_mark),
    .req2_epoch(half_request[2][1].epoch),
    .rsp_read(bank_rsp_read[6]),
    .rsp_grant(bank_rsp_grant[6]),
    .rsp_data(bank_response[6].data),
    .rsp_tag(bank_response[6].tag),
    .rsp_status(bank_response[6].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[6]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[6]),
    .cfg_clear_first(bank_clear_first[6]),
    .cfg_clear_last(bank_clear_last[6]),
    .cfg_busy(bank_busy[6]),
    .epoch_zero(bank_epoch_zero[6]),
    .epoch_retired(bank_epoch_retired[6]),
    .err_valid(bank_error[6]),
    .err_kind(bank_error_kind[6]),
    .err_source(bank_error_source[6]),
    .err_word(bank_error_word[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cmb_bank u_bank7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req0_valid(lane_valid[0][1][3]),
    .req0_ready(bank_request_ready[7][0]),
    .req0_write(half_request[0][1].write),
    .req0_word(half_request[0][1].word),
    .req0_wdata(half_request[0][1].wdata),
    .req0_be(half_request[0][1].be),
    .req0_tag(half_request[0][1].tag),
    .req0_func(half_request[0][1].func),
    .req0_private(half_request[0][1].private_mark),
    .req0_epoch(half_request[0][1].epoch),
    .req1_valid(lane_valid[1][1][3]),
    .req1_ready(bank_request_ready[7][1]),
    .req1_write(half_request[1][1].write),
    .req1_word(half_request[1][1].word),
    .req1_wdata(half_request[1][1].wdata),
    .req1_be(half_request[1][1].be),
    .req1_tag(half_request[1][1].tag),
    .req1_func(half_request[1][1].func),
    .req1_private(half_request[1][1].private_mark),
    .req1_epoch(half_request[1][1].epoch),
    .req2_valid(lane_valid[2][1][3]),
    .req2_ready(bank_request_ready[7][2]),
    .req2_write(half_request[2][1].write),
    .req2_word(half_request[2][1].word),
    .req2_wdata(half_request[2][1].wdata),
    .req2_be(half_request[2][1].be),
    .req2_tag(half_request[2][1].tag),
    .req2_func(half_request[2][1].func),
    .req2_private(half_request[2][1].private_mark),
    .req2_epoch(half_request[2][1].epoch),
    .rsp_read(bank_rsp_read[7]),
    .rsp_grant(bank_rsp_grant[7]),
    .rsp_data(bank_response[7].data),
    .rsp_tag(bank_response[7].tag),
    .rsp_status(bank_response[7].status),
    .cfg_weight0(weights[3:0]),
    .cfg_weight1(weights[7:4]),
    .cfg_weight2(weights[11:8]),
    .cfg_inject_arm(inject_arm[7]),
    .cfg_inject_first(inject_first),
    .cfg_inject_second(inject_second),
    .cfg_inject_two(inject_two),
    .cfg_clear_start(bank_clear_start[7]),
    .cfg_clear_first(bank_clear_first[7]),
    .cfg_clear_last(bank_clear_last[7]),
    .cfg_busy(bank_busy[7]),
    .epoch_zero(bank_epoch_zero[7]),
    .epoch_retired(bank_epoch_retired[7]),
    .err_valid(bank_error[7]),
    .err_kind(bank_error_kind[7]),
    .err_source(bank_error_source[7]),
    .err_word(bank_error_word[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

endmodule
