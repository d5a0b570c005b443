// Four-state reset bench of the partition
`timescale 1ns / 1ps

module fourstate_bank_tb;
  import cmb_pkg::*;

  // The partition's reset is synchronous and its control outputs are
  // registers, so they are judged from the second edge of reset on.
  localparam int RESET_EDGES = 2;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 700;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // idle inputs
  logic req0_valid = 1'b0;
  logic req0_write = 1'b0;
  logic [8:0] req0_word = '0;
  logic [127:0] req0_wdata = '0;
  logic [15:0] req0_be = '0;
  logic [9:0] req0_tag = '0;
  logic req0_func = 1'b0;
  logic req0_private = 1'b0;
  logic req0_epoch = 1'b0;
  logic req1_valid = 1'b0;
  logic req1_write = 1'b0;
  logic [8:0] req1_word = '0;
  logic [127:0] req1_wdata = '0;
  logic [15:0] req1_be = '0;
  logic [9:0] req1_tag = '0;
  logic req1_func = 1'b0;
  logic req1_private = 1'b0;
  logic req1_epoch = 1'b0;
  logic req2_valid = 1'b0;
  logic req2_write = 1'b0;
  logic [8:0] req2_word = '0;
  logic [127:0] req2_wdata = '0;
  logic [15:0] req2_be = '0;
  logic [9:0] req2_tag = '0;
  logic req2_func = 1'b0;
  logic req2_private = 1'b0;
  logic req2_epoch = 1'b0;
  logic [2:0] rsp_grant = '0;
  logic [3:0] cfg_weight0 = '0;
  logic [3:0] cfg_weight1 = '0;
  logic [3:0] cfg_weight2 = '0;
  logic cfg_inject_arm = 1'b0;
  logic [7:0] cfg_inject_first = '0;
  logic [7:0] cfg_inject_second = '0;
  logic cfg_inject_two = 1'b0;
  logic cfg_clear_start = 1'b0;
  logic [8:0] cfg_clear_first = '0;
  logic [8:0] cfg_clear_last = '0;
  logic scan_en = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic req0_ready;
  logic req1_ready;
  logic req2_ready;
  logic [2:0] rsp_read;
  logic [127:0] rsp_data;
  logic [9:0] rsp_tag;
  logic [1:0] rsp_status;
  logic cfg_busy;
  logic [3:0] epoch_zero;
  logic [1:0] epoch_retired;
  logic err_valid;
  logic [1:0] err_kind;
  logic [1:0] err_source;
  logic [8:0] err_word;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  cmb_bank dut (.*);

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

  int reset_edges = 0;
  always @(posedge clk) if (reset_edges < RESET_EDGES && !rst_n) reset_edges++;

  // sample the control outputs
  always @(negedge clk) begin
    if (reset_edges >= RESET_EDGES) begin
      judge("req0_ready", req0_ready);
      judge("req1_ready", req1_ready);
      judge("req2_ready", req2_ready);
      judge("rsp_read", rsp_read);
      judge("rsp_status", rsp_status);
      judge("cfg_busy", cfg_busy);
      judge("epoch_zero", epoch_zero);
      judge("epoch_retired", epoch_retired);
      judge("err_valid", err_valid);
    end
  end

  int failures = 0;
  int busy_cycles = 0;
  always @(posedge clk) if (rst_n && cfg_busy === 1'b1) busy_cycles++;

  initial begin
    $display("FOURSTATE cmb_bank: reset asserted");
    repeat (RESET_CYCLES) @(posedge clk);

    // release reset
    @(negedge clk);
    rst_n = 1'b1;
    $display("FOURSTATE cmb_bank: reset released at %0t, running %0d cycles through the sweep", $time, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    // the sweep must be over and every queue ready
    $display("FOURSTATE cmb_bank: cfg_busy was high for %0d cycles", busy_cycles);
    if (cfg_busy !== 1'b0 || busy_cycles < 512) begin
      $display("FOURSTATE sweep did not run or did not end");
      failures++;
    end
    if (req0_ready !== 1'b1 || req1_ready !== 1'b1 || req2_ready !== 1'b1) begin
      $display("FOURSTATE queues not ready after the sweep: %b %b %b", req0_ready, req1_ready, req2_ready);
      failures++;
    end

    // verdict
    foreach (unknown_by_name[name]) begin
      $display("FOURSTATE %s unknown in %0d samples", name, unknown_by_name[name]);
    end
    if (samples == 0) begin
      failures++;
    end
    if (unknown == 0 && failures == 0) begin
      $display("FOURSTATE PASS cmb_bank: %0d samples, none unknown", samples);
    end else begin
      $display("FOURSTATE FAIL cmb_bank: %0d of %0d samples unknown, %0d other failures", unknown, samples, failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
