// Reset sweep and region clear
module cmb_clear_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [8:0] first,
  input  logic [8:0] last,
  input  logic granted,
  output logic active,
  output logic sweep,
  output logic [8:0] word
);

  logic [8:0] final_word;
  logic done;

  assign done = granted && (word == final_word);

  // Sweep all 512 words after reset, else clear the requested range. A start
  // while busy is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      sweep <= 1'b1;
      word <= '0;
      final_word <= '1;
    end else if (active) begin
      if (done) begin
        active <= 1'b0;
        sweep <= 1'b0;
      end
      if (granted) begin
        word <= word + 1'b1;
      end
    end else if (start) begin
      active <= (first <= last);
      word <= first;
      final_word <= last;
    end
  end

endmodule
