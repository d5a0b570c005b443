// Two-entry skid buffer
module cmb_skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit LATE_INPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic push;
  logic pop;
  logic main_may_load;
  logic skid_may_load;
  logic main_clk;
  logic skid_clk;

  assign in_ready = !skid_valid;
  assign push = in_valid && !skid_valid;
  assign pop = out_valid && out_ready;

  // Behind a port, clock the data registers by enables that in_valid does
  // not reach, because it arrives late and a clock gate's enable is due well
  // before the registers behind it are clocked. A register clocked without a
  // push takes data that its valid bit marks as unused. Elsewhere the enables
  // wait for a push, so that an idle stage holds still.
  if (LATE_INPUT) begin : gen_late_input
    assign main_may_load = pop || (!skid_valid && !out_valid);
    assign skid_may_load = !skid_valid && out_valid && !pop;
  end else begin : gen_registered_input
    assign main_may_load = skid_valid ? pop : push && (!out_valid || pop);
    assign skid_may_load = push && out_valid && !pop;
  end

  // track the occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (pop) begin
        skid_valid <= 1'b0;
      end
    end else if (!out_valid || pop) begin
      out_valid <= push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the data registers through clock gates, so that they need no
  // enable multiplexers.
  cmb_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_may_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  cmb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_may_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
