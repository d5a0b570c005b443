// Four-state reset bench of the top level
`timescale 1ns / 1ps

module fourstate_top_tb;
  import cmb_pkg::*;

  // The logic resets from the third synchronizer stage and its registers
  // drive the ports one edge later, so outputs are judged from the fifth edge
  // of reset on.
  localparam int RESET_EDGES = 5;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 900;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // idle inputs
  logic host0_req_valid = 1'b0;
  logic [1:0] host0_req_op = '0;
  logic [31:0] host0_req_addr = '0;
  logic [127:0] host0_req_wdata = '0;
  logic [15:0] host0_req_be = '0;
  logic [9:0] host0_req_tag = '0;
  logic host0_rsp_ready = 1'b1;
  logic host1_req_valid = 1'b0;
  logic [1:0] host1_req_op = '0;
  logic [31:0] host1_req_addr = '0;
  logic [127:0] host1_req_wdata = '0;
  logic [15:0] host1_req_be = '0;
  logic [9:0] host1_req_tag = '0;
  logic host1_rsp_ready = 1'b1;
  logic fetch_req_valid = 1'b0;
  logic [1:0] fetch_req_op = '0;
  logic [15:0] fetch_req_addr = '0;
  logic [127:0] fetch_req_wdata = '0;
  logic [15:0] fetch_req_be = '0;
  logic [9:0] fetch_req_tag = '0;
  logic fetch_req_func = 1'b0;
  logic fetch_req_private = 1'b0;
  logic fetch_rsp_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic host0_req_ready;
  logic host0_rsp_valid;
  logic [127:0] host0_rsp_rdata;
  logic [9:0] host0_rsp_tag;
  logic [1:0] host0_rsp_status;
  logic host1_req_ready;
  logic host1_rsp_valid;
  logic [127:0] host1_rsp_rdata;
  logic [9:0] host1_rsp_tag;
  logic [1:0] host1_rsp_status;
  logic fetch_req_ready;
  logic fetch_rsp_valid;
  logic [127:0] fetch_rsp_rdata;
  logic [9:0] fetch_rsp_tag;
  logic [1:0] fetch_rsp_status;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  cmb_top dut (.*);

  // X and Z counts
  int samples = 0;
  int unknown = 0;
  int unknown_by_name[string];

  function automatic void judge(string name, logic [7:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown <= 12) begin
        $display("FOURSTATE unknown %s = %b at %0t", name, value, $time);
      end
    end
  endfunction

  // count edges of each reset
  int core_edges = 0;
  int apb_edges = 0;
  always @(posedge clk) if (core_edges < RESET_EDGES && !rst_n) core_edges++;
  always @(posedge apb_pclk) if (apb_edges < RESET_EDGES && !apb_presetn) apb_edges++;

  // sample core outputs
  always @(negedge clk) begin
    if (core_edges >= RESET_EDGES) begin
      judge("host0_req_ready", host0_req_ready);
      judge("host0_rsp_valid", host0_rsp_valid);
      judge("host0_rsp_status", host0_rsp_status);
      judge("host1_req_ready", host1_req_ready);
      judge("host1_rsp_valid", host1_rsp_valid);
      judge("host1_rsp_status", host1_rsp_status);
      judge("fetch_req_ready", fetch_req_ready);
      judge("fetch_rsp_valid", fetch_rsp_valid);
      judge("fetch_rsp_status", fetch_rsp_status);
    end
  end

  // sample APB outputs
  always @(negedge apb_pclk) begin
    if (apb_edges >= RESET_EDGES) begin
      judge("apb_pready", apb_pready);
      judge("apb_pslverr", apb_pslverr);
    end
  end

  // read STATUS once through APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [31:0] status;
  logic status_error;
  int failures = 0;

  initial begin
    $display("FOURSTATE cmb_top: both resets asserted");
    repeat (CORE_RESET_CYCLES) @(posedge clk);

    // release both resets
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("FOURSTATE cmb_top: resets released at %0t, running %0d cycles through the sweep", $time, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    // the sweep must be over and every port ready
    if (host0_req_ready !== 1'b1 || host1_req_ready !== 1'b1 || fetch_req_ready !== 1'b1) begin
      $display("FOURSTATE ports not ready after the sweep: %b %b %b", host0_req_ready, host1_req_ready, fetch_req_ready);
      failures++;
    end
    apb_read(12'h000, status, status_error);
    $display("FOURSTATE cmb_top: STATUS = %h, pslverr %b", status, status_error);
    if (status_error !== 1'b0 || status[0] !== 1'b1) begin
      $display("FOURSTATE STATUS read failed or sweep_done low");
      failures++;
    end
    repeat (20) @(posedge clk);

    // verdict
    foreach (unknown_by_name[name]) begin
      $display("FOURSTATE %s unknown in %0d samples", name, unknown_by_name[name]);
    end
    if (samples == 0) begin
      failures++;
    end
    if (unknown == 0 && failures == 0) begin
      $display("FOURSTATE PASS cmb_top: %0d samples, none unknown", samples);
    end else begin
      $display("FOURSTATE FAIL cmb_top: %0d of %0d samples unknown, %0d other failures", unknown, samples, failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
