// Return buses combined for one port
module cmb_return_combine
  import cmb_pkg::*;
  import cmb_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] bank_grant,
  input  response_t bank_response [BANKS],
  input  logic local_valid,
  input  logic [9:0] local_tag,
  input  logic [1:0] local_status,
  output logic push_valid,
  output response_t push_response
);

  localparam int HALF = BANKS / 2;

  logic [BANKS-1:0] selected;
  response_t north;
  response_t south;

  // The grant reaches the bank one edge before its return register loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= bank_grant;
    end
  end

  // combine by AND-OR within each half, then across halves
  always_comb begin
    north = '0;
    south = '0;
    for (int b = 0; b < HALF; b++) begin
      north = north | (bank_response[b] & {$bits(response_t){selected[b]}});
      south = south | (bank_response[b + HALF] & {$bits(response_t){selected[b + HALF]}});
    end
  end

  assign push_valid = selected != '0 || local_valid;
  assign push_response = north | south | {128'b0, local_tag, local_status};

endmodule
