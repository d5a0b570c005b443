// Source request queue
module cmb_request_queue
  import cmb_bank_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic sweep,
  input  logic valid,
  output logic ready,
  input  request_t request,
  input  logic pop,
  output logic head_valid,
  output request_t head
);

  logic accept;
  logic [INDEX_BITS-1:0] count;
  logic [INDEX_BITS-1:0] count_popped;

  assign accept = valid && ready;

  cmb_fifo #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(accept),
    .push_data(request),
    .pop(pop),
    .head(head)
  );

  // Offer an entry only if one is free after this edge. The port's valid
  // selects between two precomputed results, to keep the input path short.
  assign count_popped = count - INDEX_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else if (accept) begin
      count <= count_popped + 1'b1;
      ready <= !sweep && (count_popped < INDEX_BITS'(DEPTH - 1));
    end else begin
      count <= count_popped;
      ready <= !sweep && (count_popped < INDEX_BITS'(DEPTH));
    end
  end

  assign head_valid = count != '0;

endmodule
