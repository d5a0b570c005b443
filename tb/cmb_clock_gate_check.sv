// Clock gate edge check
`timescale 1ns/1ps

module cmb_clock_gate_check (
  input logic gated_clk
);

  // Every gated clock must rise with clk, since each gated register is
  // timed as a rising-edge register of clk.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && cmb_tb.clk !== 1'b1) begin
      $error("%m: gated clock rose while clk is low");
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R cmb_clock_gate_check u_clock_gate_check (
  .gated_clk(GCLK)
);
