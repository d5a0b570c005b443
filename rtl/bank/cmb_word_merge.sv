// Decode, merge and re-encode of one access
module cmb_word_merge
  import cmb_pkg::*;
  import cmb_bank_pkg::*;
(
  input  access_t access,
  input  logic [127:0] raw_data,
  input  logic [15:0] raw_check,
  input  logic raw_owner,
  input  logic raw_private,
  input  merged_t history [FORWARD_DEPTH],
  output response_t response,
  output merged_t merged,
  output logic [127:0] write_back_data,
  output logic [15:0] write_back_check,
  output logic dropped,
  output logic event_valid,
  output logic [1:0] event_kind
);

  // Two check bits flipped leave a lane uncorrectable
  localparam logic [CHECK_BITS-1:0] POISON = 8'h03;

  merged_t forward_word;
  logic forwarded;
  logic [CHECK_BITS-1:0] syndrome [2];
  logic [65:0] error_position [2];
  logic [65:0] corrected [2];
  logic [1:0] single_error;
  logic [1:0] uncorrectable;
  logic [127:0] old_data;
  logic old_owner;
  logic old_private;
  logic [1:0] lane_bad;
  logic [1:0] lane_fixed;
  logic foreign;
  logic [1:0] status;
  logic [127:0] mask;
  logic [1:0] poison;
  logic [127:0] kept_data;
  logic [CHECK_BITS-1:0] kept_check [2];
  logic [1:0] keep_correction;
  logic checked;

  // Take the newest pending write-back that matches
  always_comb begin
    forward_word = '0;
    for (int age = 0; age < FORWARD_DEPTH; age++) begin
      forward_word |= access.forward[age] ? history[age] : '0;
    end
  end

  assign forwarded = |access.forward;

  // Decode the word read from the SRAM
  cmb_ecc_decoder #(
    .MESSAGE_BITS(64)
  ) u_lower (
    .message(raw_data[63:0]),
    .check(raw_check[7:0]),
    .syndrome(syndrome[0]),
    .error_position(error_position[0][63:0]),
    .corrected(corrected[0][63:0]),
    .single_error(single_error[0]),
    .uncorrectable(uncorrectable[0])
  );

  assign error_position[0][65:64] = '0;
  assign corrected[0][65:64] = '0;

  cmb_ecc_decoder #(
    .MESSAGE_BITS(66)
  ) u_upper (
    .message({raw_private, raw_owner, raw_data[127:64]}),
    .check(raw_check[15:8]),
    .syndrome(syndrome[1]),
    .error_position(error_position[1]),
    .corrected(corrected[1]),
    .single_error(single_error[1]),
    .uncorrectable(uncorrectable[1])
  );

  // Select the old word
  assign old_data = forwarded ? forward_word.data : {corrected[1][63:0], corrected[0][63:0]};
  assign old_owner = forwarded ? forward_word.owner : corrected[1][64];
  assign old_private = forwarded ? forward_word.marked_private : corrected[1][65];
  assign lane_bad = forwarded ? forward_word.poison : uncorrectable;
  assign lane_fixed = forwarded ? 2'b00 : single_error;

  // Isolation needs readable metadata
  assign foreign = !lane_bad[1] && old_private && (old_owner != access.func);

  // Build the read response
  always_comb begin
    if (foreign) begin
      status = STATUS_ISOLATED;
    end else if (|lane_bad) begin
      status = STATUS_UNCORRECTABLE;
    end else begin
      status = STATUS_OKAY;
    end
  end

  assign response.data = (status == STATUS_OKAY) ? old_data : '0;
  assign response.tag = access.payload[9:0];
  assign response.status = status;

  // Merge the written bytes
  assign mask = byte_mask(access.be);
  assign write_back_data = (access.payload & mask) | (old_data & ~mask);
  assign dropped = access.rmw && !access.full && foreign;
  assign poison = access.full ? 2'b00 : lane_bad;

  // Keep the old word in the history when the write is dropped
  assign merged.data = dropped ? old_data : write_back_data;
  assign merged.owner = dropped ? old_owner : access.func;
  assign merged.marked_private = dropped ? old_private : access.marked_private;
  assign merged.poison = dropped ? lane_bad : poison;

  // Re-encode without waiting for the correction. The code is linear, so the
  // check bits are those of the new bytes (made at the grant), plus those of
  // the kept raw bytes, plus the syndrome if the corrected bit is kept.
  assign kept_data = (forwarded ? forward_word.data : raw_data) & ~mask;

  cmb_ecc_encoder #(
    .MESSAGE_BITS(64)
  ) u_kept_lower (
    .message(kept_data[63:0]),
    .check(kept_check[0])
  );

  cmb_ecc_encoder #(
    .MESSAGE_BITS(64)
  ) u_kept_upper (
    .message(kept_data[127:64]),
    .check(kept_check[1])
  );

  assign keep_correction[0] = !forwarded && |(error_position[0][63:0] & ~mask[63:0]);
  assign keep_correction[1] = !forwarded && |(error_position[1][63:0] & ~mask[127:64]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign write_back_check[lane*CHECK_BITS +: CHECK_BITS] = access.new_check[lane*CHECK_BITS +: CHECK_BITS]
        ^ kept_check[lane]
        ^ (keep_correction[lane] ? syndrome[lane] : '0)
        ^ (poison[lane] ? POISON : '0);
  end

  // Report one error event for a read or a partial write
  assign checked = access.read || (access.rmw && !access.full);
  assign event_valid = checked && (foreign || (|lane_bad) || (|lane_fixed));

  always_comb begin
    if (foreign) begin
      event_kind = access.read ? ERR_ISOLATED_READ : ERR_ISOLATED_WRITE;
    end else if (|lane_bad) begin
      event_kind = ERR_UNCORRECTABLE;
    end else begin
      event_kind = ERR_CORRECTED;
    end
  end

endmodule
