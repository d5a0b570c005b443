// Core-domain register file
module cmb_register_file
  import cmb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_request,
  input  logic apb_core_closed,
  output logic core_open,
  input  logic [9:0] apb_word,
  input  logic apb_write,
  input  logic [31:0] apb_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic [1:0] window_write,
  output logic [2:0] window_index,
  output logic [1:0] window_field,
  output logic [31:0] window_data,
  input  logic [1:0][31:0] window_read_data,
  output logic [1:0] host_discard,
  output logic [SOURCES-1:0] port_allow,
  output logic [11:0] weights,
  input  logic [BANKS-1:0] bank_busy,
  input  logic [1:0] epoch,
  input  logic [1:0] flush_busy,
  input  logic [1:0][15:0] outstanding,
  input  logic [31:0] count_corrected,
  input  logic [31:0] count_uncorrectable,
  input  logic [31:0] count_isolated,
  input  logic [31:0] count_denied,
  input  logic first_valid,
  input  logic [2:0] first_kind,
  input  logic [1:0] first_source,
  input  logic [31:0] first_address,
  output logic clear_corrected,
  output logic clear_uncorrectable,
  output logic clear_isolated,
  output logic clear_denied,
  output logic clear_first,
  output logic [7:0] inject_first,
  output logic [7:0] inject_second,
  output logic inject_two,
  output logic [BANKS-1:0] inject_arm,
  output logic [11:0] clear_first_offset,
  output logic [11:0] clear_last_offset,
  output logic clear_start
);

  // register word addresses (byte offset / 4)
  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] WEIGHTS = 10'h002;
  localparam logic [9:0] OUTSTANDING0 = 10'h003;
  localparam logic [9:0] OUTSTANDING1 = 10'h004;
  localparam logic [9:0] COUNT_CORRECTED = 10'h008;
  localparam logic [9:0] COUNT_UNCORRECTABLE = 10'h009;
  localparam logic [9:0] COUNT_ISOLATED = 10'h00a;
  localparam logic [9:0] COUNT_DENIED = 10'h00b;
  localparam logic [9:0] FIRST_ERROR_ADDRESS = 10'h00c;
  localparam logic [9:0] FIRST_ERROR_INFO = 10'h00d;
  localparam logic [9:0] INJECT = 10'h010;
  localparam logic [9:0] CLEAR_FIRST = 10'h014;
  localparam logic [9:0] CLEAR_LAST = 10'h015;
  localparam logic [9:0] CLEAR_START = 10'h016;
  localparam logic [4:0] HOST0_WINDOWS = 5'b00010;
  localparam logic [4:0] HOST1_WINDOWS = 5'b00100;

  logic request_synced;
  logic request_seen;
  logic closed_seen;
  logic access_valid;
  logic access_write;
  logic [9:0] access_word;
  logic [31:0] access_data;
  logic store;
  logic [1:0] host_enable;
  logic [2:0] inject_bank;
  logic [BANKS-1:0] busy;
  logic sweep_done;
  logic [31:0] read_value;

  // synchronize the request
  cmb_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_request),
    .q(request_synced)
  );

  // synchronize the APB side's view of this domain
  cmb_sync u_echo_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_core_closed),
    .q(closed_seen)
  );

  // Stay closed after a reset until the APB side has seen it and dropped its
  // request. A reset too short for apb_pclk to sample would otherwise let a
  // transfer that began before it be performed after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_open <= 1'b0;
    end else if (closed_seen && !request_synced) begin
      core_open <= 1'b1;
    end
  end

  // Capture the held transfer when the request rises, and answer one cycle
  // later with the read data in a register of this domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= request_synced && !request_seen && core_open;
      if (access_valid) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_synced && !request_seen) begin
      access_word <= apb_word;
      access_write <= apb_write;
      access_data <= apb_wdata;
    end
  end

  // decode the write strobes
  assign store = access_valid && access_write;
  assign window_write[0] = store && access_word[9:5] == HOST0_WINDOWS;
  assign window_write[1] = store && access_word[9:5] == HOST1_WINDOWS;
  assign window_index = access_word[4:2];
  assign window_field = access_word[1:0];
  assign window_data = access_data;
  assign clear_corrected = store && access_word == COUNT_CORRECTED;
  assign clear_uncorrectable = store && access_word == COUNT_UNCORRECTABLE;
  assign clear_isolated = store && access_word == COUNT_ISOLATED;
  assign clear_denied = store && access_word == COUNT_DENIED;
  assign clear_first = store && access_word == FIRST_ERROR_INFO && access_data[0];
  assign clear_start = store && access_word == CLEAR_START && access_data[0];

  // write the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_enable <= 2'b11;
      host_discard <= 2'b00;
      weights <= '0;
      inject_first <= '0;
      inject_second <= '0;
      inject_two <= 1'b0;
      inject_bank <= '0;
      inject_arm <= '0;
      clear_first_offset <= '0;
      clear_last_offset <= '0;
    end else begin
      inject_arm <= '0;
      if (store) begin
        case (access_word)
          CONTROL: begin
            host_enable <= access_data[1:0];
            host_discard <= access_data[3:2];
          end
          WEIGHTS: weights <= access_data[11:0];
          INJECT: begin
            inject_first <= access_data[7:0];
            inject_second <= access_data[15:8];
            inject_two <= access_data[16];
            inject_bank <= access_data[26:24];
            inject_arm <= BANKS'(access_data[31]) << access_data[26:24];
          end
          CLEAR_FIRST: clear_first_offset <= access_data[15:4];
          CLEAR_LAST: clear_last_offset <= access_data[15:4];
          default: ;
        endcase
      end
    end
  end

  // Sample the banks' busy flags. The sweep is done once every bank has
  // shown idle after reset. The sample resets high to cover the first
  // cycle, before the banks' own flags reach this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '1;
      sweep_done <= 1'b0;
      port_allow <= '0;
    end else begin
      busy <= bank_busy;
      sweep_done <= sweep_done || busy == '0;
      port_allow <= {sweep_done, host_enable & {2{sweep_done}}};
    end
  end

  // select the read data
  always_comb begin
    read_value = '0;
    case (access_word)
      STATUS: read_value = {26'b0, flush_busy, epoch, busy != '0, sweep_done};
      CONTROL: read_value = {28'b0, host_discard, host_enable};
      WEIGHTS: read_value = {20'b0, weights};
      OUTSTANDING0: read_value = {16'b0, outstanding[0]};
      OUTSTANDING1: read_value = {16'b0, outstanding[1]};
      COUNT_CORRECTED: read_value = count_corrected;
      COUNT_UNCORRECTABLE: read_value = count_uncorrectable;
      COUNT_ISOLATED: read_value = count_isolated;
      COUNT_DENIED: read_value = count_denied;
      FIRST_ERROR_ADDRESS: read_value = first_address;
      FIRST_ERROR_INFO: read_value = {26'b0, first_source, first_kind, first_valid};
      INJECT: read_value = {5'b0, inject_bank, 7'b0, inject_two, inject_second, inject_first};
      CLEAR_FIRST: read_value = {16'b0, clear_first_offset, 4'b0};
      CLEAR_LAST: read_value = {16'b0, clear_last_offset, 4'b0};
      default: begin
        if (access_word[9:5] == HOST0_WINDOWS) begin
          read_value = window_read_data[0];
        end else if (access_word[9:5] == HOST1_WINDOWS) begin
          read_value = window_read_data[1];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      core_rdata <= read_value;
    end
  end

endmodule
