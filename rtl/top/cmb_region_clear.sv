// Region clear fan-out
module cmb_region_clear
  import cmb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [11:0] first_offset,
  input  logic [11:0] last_offset,
  output logic [BANKS-1:0] clear_start,
  output logic [BANKS-1:0][8:0] clear_first,
  output logic [BANKS-1:0][8:0] clear_last
);

  logic range_clk;
  logic [BANKS-1:0] nonempty;
  logic [BANKS-1:0][8:0] bank_first;
  logic [BANKS-1:0][8:0] bank_last;

  // Word w of bank b holds buffer word 8w + b. A bank whose range runs off
  // either end of its 512 words gets no start pulse.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [10:0] first_word;
      logic [10:0] last_word;
      first_word = {2'b0, first_offset[11:3]} + 11'(3'(b) < first_offset[2:0]);
      last_word = {2'b0, last_offset[11:3]} - 11'(3'(b) > last_offset[2:0]);
      nonempty[b] = !last_word[10] && first_word <= last_word;
      bank_first[b] = first_word[8:0];
      bank_last[b] = last_word[8:0];
    end
  end

  cmb_clock_gate u_range_gate (
    .clk(clk),
    .enable(start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (!rst_n) begin
      clear_first <= '0;
      clear_last <= '0;
    end else begin
      clear_first <= bank_first;
      clear_last <= bank_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_start <= '0;
    end else begin
      clear_start <= {BANKS{start}} & nonempty;
    end
  end

endmodule
