// Last request stage of one spine half
module cmb_half_stage
  import cmb_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  bank_request_t in_request,
  output logic [3:0] bank_valid,
  input  logic [3:0] bank_ready,
  output bank_request_t out_request,
  output logic marker_left
);

  logic head_valid;
  logic head_ready;
  logic [3:0] bank_select;

  cmb_skid_buffer #(
    .WIDTH($bits(bank_request_t))
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_request),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(out_request)
  );

  // raise one valid per bank
  assign bank_select = 4'b0001 << out_request.bank[1:0];
  assign bank_valid = {4{head_valid && !out_request.marker}} & bank_select;

  // A flush marker leaves as soon as it reaches the head, since every
  // request ahead of it has then entered its bank queue.
  assign head_ready = out_request.marker || (bank_select & bank_ready) != '0;
  assign marker_left = head_valid && out_request.marker;

endmodule
