// Bank partition definitions
package cmb_bank_pkg;

  // response queue per port
  localparam int RESPONSE_DEPTH = 5;

  // Cycles from the grant of a read-modify-write to the slot of its write-back.
  // Set it to 4 to give decode and re-encode a cycle each if the merge cone
  // does not close. Only 3 and 4 are supported.
  localparam int WRITE_BACK_DISTANCE = 3;
  localparam int FORWARD_DEPTH = WRITE_BACK_DISTANCE - 1;

  // queue positions and counts, for up to 7 entries
  localparam int INDEX_BITS = 3;

  // arbitration sources beyond the three request queues
  localparam int SOURCE_CLEAR = 3;
  localparam int ARBITER_SOURCES = 4;

  // ECC lanes
  localparam int CHECK_BITS = 8;
  localparam int CODEWORD_BITS = 144;

  // A read keeps its tag in payload bits 9:0. Writes are posted, so their tag
  // is never needed.
  typedef struct packed {
    logic write;
    logic [8:0] word;
    logic [127:0] payload;
    logic [15:0] be;
    logic func;
    logic marked_private;
    logic epoch;
  } request_t;

  localparam int REQUEST_BITS = 1 + 9 + 128 + 16 + 1 + 1 + 1;

  typedef struct packed {
    logic [127:0] data;
    logic [9:0] tag;
    logic [1:0] status;
  } response_t;

  localparam int RESPONSE_BITS = 128 + 10 + 2;

  // word as a pending write-back leaves it
  typedef struct packed {
    logic [127:0] data;
    logic owner;
    logic marked_private;
    logic [1:0] poison;
  } merged_t;

  typedef struct packed {
    logic read;
    logic rmw;
    logic full;
    logic [1:0] source;
    logic [8:0] word;
    logic [127:0] payload;
    logic [15:0] be;
    logic func;
    logic marked_private;
    logic epoch;
    logic [FORWARD_DEPTH-1:0] forward;
    logic inject;
    logic [15:0] new_check;
  } access_t;

  function automatic int ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total += int'(value[bit_index]);
    end
    return total;
  endfunction

  // H-matrix columns of the message bits: the weight-3 patterns in order, then
  // weight-5 ones. Bits 64 and 65 of the upper lane are owner and private.
  function automatic logic [66*CHECK_BITS-1:0] ecc_columns();
    logic [66*CHECK_BITS-1:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if (ones(8'(value)) == weight && found < 66) begin
          columns[found*CHECK_BITS +: CHECK_BITS] = 8'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [66*CHECK_BITS-1:0] ECC_COLUMNS = ecc_columns();

  function automatic logic [65:0] ecc_row(input int row);
    logic [65:0] mask;
    for (int position = 0; position < 66; position++) begin
      mask[position] = ECC_COLUMNS[position*CHECK_BITS + row];
    end
    return mask;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] be);
    logic [127:0] mask;
    for (int index = 0; index < 16; index++) begin
      mask[index*8 +: 8] = {8{be[index]}};
    end
    return mask;
  endfunction

endpackage
