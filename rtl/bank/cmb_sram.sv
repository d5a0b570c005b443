// Bank SRAM, two halves of data and check macros
module cmb_sram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [8:0] word,
  input  logic [127:0] write_data,
  input  logic [15:0] write_check,
  input  logic write_owner,
  input  logic write_private,
  output logic [127:0] read_data,
  output logic [15:0] read_check,
  output logic read_owner,
  output logic read_private
);

  logic [127:0] half_data [2];
  logic [31:0] half_meta [2];
  logic [31:0] meta_word;
  logic read_half;

  // Pack check bits, owner and private into the narrow macro
  assign meta_word = {14'b0, write_private, write_owner, write_check};

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic select;

    assign select = enable && (word[8] == 1'(half));

    fakeram_256x128 u_data (
      .rd_out(half_data[half]),
      .addr_in(word[7:0]),
      .we_in(write),
      .wd_in(write_data),
      .clk(clk),
      .ce_in(select)
    );

    fakeram7_256x32 u_meta (
      .rd_out(half_meta[half]),
      .addr_in(word[7:0]),
      .we_in(write),
      .wd_in(meta_word),
      .clk(clk),
      .ce_in(select)
    );
  end

  // Remember which half the last access went to
  always_ff @(posedge clk) begin
    read_half <= word[8];
  end

  assign read_data = read_half ? half_data[1] : half_data[0];
  assign read_check = read_half ? half_meta[1][15:0] : half_meta[0][15:0];
  assign read_owner = read_half ? half_meta[1][16] : half_meta[0][16];
  assign read_private = read_half ? half_meta[1][17] : half_meta[0][17];

endmodule
