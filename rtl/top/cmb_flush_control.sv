// Flush control of one host
module cmb_flush_control
  import cmb_pkg::*;
#(
  parameter logic FUNCTION = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush_start,
  input  logic [9:0] start_tag,
  input  logic [1:0] marker_left,
  input  logic [BANKS-1:0][3:0] epoch_zero,
  input  logic flush_grant,
  output logic epoch,
  output logic busy,
  output logic request,
  output logic [9:0] tag
);

  // The last write ahead of a marker enters its bank queue at least one
  // edge before the marker leaves. The bank's epoch_zero register and the
  // top's sampling register add one edge each, so the sampled report counts
  // that write from one edge after the marker has left.
  localparam logic [1:0] REPORT_LATENCY = 2'd1;

  logic [1:0] left;
  logic [1:0] delay;
  logic closed;
  logic drained;

  assign closed = !epoch;

  always_comb begin
    drained = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      drained = drained && epoch_zero[b][{FUNCTION, closed}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      busy <= 1'b0;
      request <= 1'b0;
      left <= '0;
      delay <= '0;
      tag <= '0;
    end else if (flush_start) begin
      epoch <= !epoch;
      busy <= 1'b1;
      left <= '0;
      delay <= '0;
      tag <= start_tag;
    end else if (busy) begin
      left <= left | marker_left;
      if (left == 2'b11 && delay != REPORT_LATENCY) begin
        delay <= delay + 1'b1;
      end
      if (left == 2'b11 && delay == REPORT_LATENCY && drained) begin
        request <= 1'b1;
      end
      if (flush_grant) begin
        request <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

endmodule
