// Bank partition
module cmb_bank
  import cmb_pkg::*;
  import cmb_bank_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic req0_write,
  input  logic [8:0] req0_word,
  input  logic [127:0] req0_wdata,
  input  logic [15:0] req0_be,
  input  logic [9:0] req0_tag,
  input  logic req0_func,
  input  logic req0_private,
  input  logic req0_epoch,

  input  logic req1_valid,
  output logic req1_ready,
  input  logic req1_write,
  input  logic [8:0] req1_word,
  input  logic [127:0] req1_wdata,
  input  logic [15:0] req1_be,
  input  logic [9:0] req1_tag,
  input  logic req1_func,
  input  logic req1_private,
  input  logic req1_epoch,

  input  logic req2_valid,
  output logic req2_ready,
  input  logic req2_write,
  input  logic [8:0] req2_word,
  input  logic [127:0] req2_wdata,
  input  logic [15:0] req2_be,
  input  logic [9:0] req2_tag,
  input  logic req2_func,
  input  logic req2_private,
  input  logic req2_epoch,

  output logic [2:0] rsp_read,
  input  logic [2:0] rsp_grant,
  output logic [127:0] rsp_data,
  output logic [9:0] rsp_tag,
  output logic [1:0] rsp_status,

  input  logic [3:0] cfg_weight0,
  input  logic [3:0] cfg_weight1,
  input  logic [3:0] cfg_weight2,
  input  logic cfg_inject_arm,
  input  logic [7:0] cfg_inject_first,
  input  logic [7:0] cfg_inject_second,
  input  logic cfg_inject_two,
  input  logic cfg_clear_start,
  input  logic [8:0] cfg_clear_first,
  input  logic [8:0] cfg_clear_last,
  output logic cfg_busy,

  output logic [3:0] epoch_zero,
  output logic [1:0] epoch_retired,

  output logic err_valid,
  output logic [1:0] err_kind,
  output logic [1:0] err_source,
  output logic [8:0] err_word,

  input  logic scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic [2:0] valid;
  logic [2:0] ready;
  request_t request [3];
  request_t head [ARBITER_SOURCES];
  logic [2:0] head_valid;
  logic [ARBITER_SOURCES-1:0] eligible;
  logic [ARBITER_SOURCES-1:0] double_slot;
  logic [ARBITER_SOURCES-1:0] grant;
  logic reserved;
  logic [2:0] read_allowed;
  logic [2:0] response_push;
  response_t response;
  response_t response_head [3];
  logic clear_active;
  logic sweep;
  logic [8:0] clear_word;
  logic retire;
  logic retire_source;
  logic retire_counted;
  logic retire_epoch;

  // Gather the request ports. A read keeps its tag in the payload.
  assign valid = {req2_valid, req1_valid, req0_valid};
  assign req0_ready = ready[0];
  assign req1_ready = ready[1];
  assign req2_ready = ready[2];

  assign request[0] = '{
    write: req0_write,
    word: req0_word,
    payload: {req0_wdata[127:10], req0_write ? req0_wdata[9:0] : req0_tag},
    be: req0_be,
    func: req0_func,
    marked_private: req0_private,
    epoch: req0_epoch
  };

  assign request[1] = '{
    write: req1_write,
    word: req1_word,
    payload: {req1_wdata[127:10], req1_write ? req1_wdata[9:0] : req1_tag},
    be: req1_be,
    func: req1_func,
    marked_private: req1_private,
    epoch: req1_epoch
  };

  assign request[2] = '{
    write: req2_write,
    word: req2_word,
    payload: {req2_wdata[127:10], req2_write ? req2_wdata[9:0] : req2_tag},
    be: req2_be,
    func: req2_func,
    marked_private: req2_private,
    epoch: req2_epoch
  };

  // Queue each source
  for (genvar source = 0; source < 3; source++) begin : g_queue
    cmb_request_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .sweep(sweep),
      .valid(valid[source]),
      .ready(ready[source]),
      .request(request[source]),
      .pop(grant[source]),
      .head_valid(head_valid[source]),
      .head(head[source])
    );

    assign eligible[source] = head_valid[source] && (head[source].write || read_allowed[source]) && !reserved;
  end

  // Offer the next clear write as a fourth source
  cmb_clear_engine u_clear (
    .clk(clk),
    .rst_n(rst_n),
    .start(cfg_clear_start),
    .first(cfg_clear_first),
    .last(cfg_clear_last),
    .granted(grant[SOURCE_CLEAR]),
    .active(clear_active),
    .sweep(sweep),
    .word(clear_word)
  );

  assign head[SOURCE_CLEAR] = '{
    write: 1'b1,
    word: clear_word,
    payload: '0,
    be: '1,
    func: 1'b0,
    marked_private: 1'b0,
    epoch: 1'b0
  };

  assign eligible[SOURCE_CLEAR] = clear_active && !reserved;
  assign cfg_busy = clear_active;

  cmb_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .eligible(eligible),
    .double_slot(double_slot),
    .weight0(cfg_weight0),
    .weight1(cfg_weight1),
    .weight2(cfg_weight2),
    .grant(grant)
  );

  cmb_access_pipeline u_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .head(head),
    .grant(grant),
    .double_slot(double_slot),
    .reserved(reserved),
    .inject_arm(cfg_inject_arm),
    .inject_first(cfg_inject_first),
    .inject_second(cfg_inject_second),
    .inject_two(cfg_inject_two),
    .rsp_read(rsp_read),
    .response_push(response_push),
    .response(response),
    .retire(retire),
    .retire_source(retire_source),
    .retire_counted(retire_counted),
    .retire_epoch(retire_epoch),
    .err_valid(err_valid),
    .err_kind(err_kind),
    .err_source(err_source),
    .err_word(err_word)
  );

  // Hold responses per port until the top grants them
  for (genvar port = 0; port < 3; port++) begin : g_response
    cmb_response_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_granted(grant[port] && !head[port].write),
      .read_allowed(read_allowed[port]),
      .push(response_push[port]),
      .response(response),
      .pop(rsp_grant[port]),
      .head(response_head[port])
    );
  end

  // Load the return register from the granted port, zero without a grant
  response_t returned;

  always_comb begin
    returned = '0;
    for (int port = 0; port < 3; port++) begin
      returned |= rsp_grant[port] ? response_head[port] : '0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= returned.data;
    rsp_tag <= returned.tag;
    rsp_status <= returned.status;
  end

  // Count shared host writes from acceptance
  logic [1:0] accepted;

  assign accepted[0] = req0_valid && ready[0] && req0_write && !req0_private;
  assign accepted[1] = req1_valid && ready[1] && req1_write && !req1_private;

  cmb_epoch_counters u_epoch (
    .clk(clk),
    .rst_n(rst_n),
    .accepted(accepted),
    .accepted_epoch({req1_epoch, req0_epoch}),
    .retire(retire),
    .retire_source(retire_source),
    .retire_counted(retire_counted),
    .retire_epoch(retire_epoch),
    .epoch_zero(epoch_zero),
    .epoch_retired(epoch_retired)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
