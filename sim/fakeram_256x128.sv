// Behavioural model of the 256x128 SRAM macro
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [127:0] rd_out;
  input  logic [7:0] addr_in;
  input  logic we_in;
  input  logic [127:0] wd_in;
  input  logic clk;
  input  logic ce_in;

  logic [127:0] memory [256];

  // Start from random contents, as the macro does at power-up
  initial begin
    for (int index = 0; index < 256; index++) begin
      memory[index] = {$urandom, $urandom, $urandom, $urandom};
    end
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // Write replaces the word, read returns the word before the write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
