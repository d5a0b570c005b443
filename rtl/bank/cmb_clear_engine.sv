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
  logic requested;
  logic [8:0] requested_first;
  logic [8:0] requested_last;

  // Register the request at the partition edge. It comes from the top's
  // register file across the die, and the clear starts a cycle later for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else begin
      requested <= start;
    end
  end

  always_ff @(posedge clk) begin
    requested_first <= first;
    requested_last <= last;
  end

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
    end else if (requested) begin
      active <= (requested_first <= requested_last);
      word <= requested_first;
      final_word <= requested_last;
    end
  end

endmodule
