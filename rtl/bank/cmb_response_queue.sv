// Port response queue and read credit
module cmb_response_queue
  import cmb_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read_granted,
  output logic read_allowed,
  input  logic push,
  input  response_t response,
  input  logic pop,
  output response_t head
);

  logic [INDEX_BITS-1:0] promised;
  logic [INDEX_BITS-1:0] promised_granted;

  cmb_fifo #(
    .WIDTH(RESPONSE_BITS),
    .DEPTH(RESPONSE_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(response),
    .pop(pop),
    .head(head)
  );

  // Count entries held plus reads granted and not yet stored, so a read is
  // granted only while the queue has a free entry for it. The grant from the
  // top selects between two precomputed results.
  assign promised_granted = promised + INDEX_BITS'(read_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised <= '0;
      read_allowed <= 1'b1;
    end else if (pop) begin
      promised <= promised_granted - 1'b1;
      read_allowed <= promised_granted <= INDEX_BITS'(RESPONSE_DEPTH);
    end else begin
      promised <= promised_granted;
      read_allowed <= promised_granted < INDEX_BITS'(RESPONSE_DEPTH);
    end
  end

endmodule
