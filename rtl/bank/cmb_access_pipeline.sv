// Bank access pipeline
module cmb_access_pipeline
  import cmb_pkg::*;
  import cmb_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  request_t head [ARBITER_SOURCES],
  input  logic [ARBITER_SOURCES-1:0] grant,
  output logic [ARBITER_SOURCES-1:0] double_slot,
  output logic reserved,
  input  logic inject_arm,
  input  logic [7:0] inject_first,
  input  logic [7:0] inject_second,
  input  logic inject_two,
  output logic [2:0] rsp_read,
  output logic [2:0] response_push,
  output response_t response,
  output logic retire,
  output logic retire_source,
  output logic retire_counted,
  output logic retire_epoch,
  output logic err_valid,
  output logic [1:0] err_kind,
  output logic [1:0] err_source,
  output logic [8:0] err_word
);

  // SRAM input register, loaded at the grant or the write-back slot
  logic sram_enable;
  logic sram_write;
  logic [8:0] sram_word;
  logic [127:0] sram_data;
  logic [15:0] sram_check;
  logic sram_owner;
  logic sram_private;
  logic sram_inject;

  // rest of the granted access, beside the SRAM inputs
  logic issue_read;
  logic issue_rmw;
  logic issue_full;
  logic issue_retire;
  logic issue_epoch;
  logic issue_inject;
  logic [1:0] issue_source;
  logic [15:0] issue_be;
  logic [FORWARD_DEPTH-1:0] issue_forward;

  // access during the SRAM cycle, and with the read data register
  access_t access_stage;
  access_t decode_stage;
  logic [127:0] read_data;
  logic [15:0] read_check;
  logic read_owner;
  logic read_private;
  logic [127:0] stored_data;
  logic [15:0] stored_check;
  logic stored_owner;
  logic stored_private;

  // merged words, newest first
  merged_t history [FORWARD_DEPTH];

  // ECC injection
  logic inject_armed;
  logic [7:0] inject_first_bit;
  logic [7:0] inject_second_bit;
  logic inject_two_bits;
  logic [CODEWORD_BITS-1:0] flip;

  // Find pending write-backs to each head's word. The write-back of a
  // read-modify-write granted one or two cycles ago has not reached the SRAM
  // before this access reads it.
  logic pending_rmw [3];
  logic [8:0] pending_word [3];
  logic [FORWARD_DEPTH-1:0] pending [ARBITER_SOURCES];
  logic [FORWARD_DEPTH-1:0] forward [ARBITER_SOURCES];
  logic [ARBITER_SOURCES-1:0] hazard;
  logic [ARBITER_SOURCES-1:0] full;

  assign pending_rmw[0] = issue_rmw;
  assign pending_word[0] = sram_word;
  assign pending_rmw[1] = access_stage.rmw;
  assign pending_word[1] = access_stage.word;
  assign pending_rmw[2] = decode_stage.rmw;
  assign pending_word[2] = decode_stage.word;

  for (genvar source = 0; source < ARBITER_SOURCES; source++) begin : g_source
    for (genvar age = 0; age < FORWARD_DEPTH; age++) begin : g_age
      assign pending[source][age] = pending_rmw[age] && (pending_word[age] == head[source].word);
      if (age == 0) begin : g_newest
        assign forward[source][age] = pending[source][age];
      end else begin : g_older
        assign forward[source][age] = pending[source][age] && !(|pending[source][age-1:0]);
      end
    end

    assign hazard[source] = |pending[source];
    assign full[source] = &head[source].be;
    assign double_slot[source] = head[source].write && (!full[source] || hazard[source]);
  end

  // Select the granted head
  request_t chosen;
  logic [1:0] chosen_source;
  logic [FORWARD_DEPTH-1:0] chosen_forward;
  logic chosen_hazard;
  logic chosen_full;
  logic chosen_rmw;
  logic chosen_direct;
  logic from_queue;
  logic from_host;

  always_comb begin
    chosen = '0;
    chosen_source = '0;
    chosen_forward = '0;
    chosen_hazard = 1'b0;
    chosen_full = 1'b0;
    for (int source = 0; source < ARBITER_SOURCES; source++) begin
      chosen |= grant[source] ? head[source] : '0;
      chosen_source |= grant[source] ? 2'(source) : 2'd0;
      chosen_forward |= grant[source] ? forward[source] : '0;
      chosen_hazard |= grant[source] && hazard[source];
      chosen_full |= grant[source] && full[source];
    end
  end

  // A write that finds a pending write-back merges onto it as a
  // read-modify-write, so it can never be overtaken by the older write-back
  assign chosen_rmw = chosen.write && (!chosen_full || chosen_hazard);
  assign chosen_direct = chosen.write && !chosen_rmw;
  assign from_queue = |grant[SOURCE_CLEAR-1:0];
  assign from_host = grant[SOURCE_HOST0] || grant[SOURCE_HOST1];

  // Encode the new bytes and metadata at the grant
  logic [127:0] chosen_mask;
  logic [127:0] chosen_bytes;
  logic [15:0] chosen_check;

  assign chosen_mask = byte_mask(chosen.be);
  assign chosen_bytes = chosen.payload & chosen_mask;

  cmb_ecc_encoder #(
    .MESSAGE_BITS(64)
  ) u_new_lower (
    .message(chosen_bytes[63:0]),
    .check(chosen_check[7:0])
  );

  cmb_ecc_encoder #(
    .MESSAGE_BITS(66)
  ) u_new_upper (
    .message({chosen.marked_private, chosen.func, chosen_bytes[127:64]}),
    .check(chosen_check[15:8])
  );

  // Arm injection for the next full write granted from a queue
  logic inject_taken;

  assign inject_taken = inject_armed && from_queue && chosen.write && chosen_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_first_bit <= inject_first;
      inject_second_bit <= inject_second;
      inject_two_bits <= inject_two;
    end
  end

  // Decode, merge and re-encode
  response_t merge_response;
  merged_t merge_word;
  logic [127:0] merge_data;
  logic [15:0] merge_check;
  logic merge_dropped;
  logic merge_event;
  logic [1:0] merge_kind;

  cmb_word_merge u_merge (
    .access(decode_stage),
    .raw_data(stored_data),
    .raw_check(stored_check),
    .raw_owner(stored_owner),
    .raw_private(stored_private),
    .history(history),
    .response(merge_response),
    .merged(merge_word),
    .write_back_data(merge_data),
    .write_back_check(merge_check),
    .dropped(merge_dropped),
    .event_valid(merge_event),
    .event_kind(merge_kind)
  );

  // Write-back at the reserved slot
  logic write_back_valid;
  logic write_back_enable;
  logic [8:0] write_back_word;
  logic [127:0] write_back_data;
  logic [15:0] write_back_check;
  logic write_back_owner;
  logic write_back_private;
  logic [1:0] write_back_source;
  logic write_back_epoch;
  logic write_back_inject;

  if (WRITE_BACK_DISTANCE == 3) begin : g_write_back_direct
    assign write_back_valid = decode_stage.rmw;
    assign write_back_enable = decode_stage.rmw && !merge_dropped;
    assign write_back_word = decode_stage.word;
    assign write_back_data = merge_data;
    assign write_back_check = merge_check;
    assign write_back_owner = decode_stage.func;
    assign write_back_private = decode_stage.marked_private;
    assign write_back_source = decode_stage.source;
    assign write_back_epoch = decode_stage.epoch;
    assign write_back_inject = decode_stage.inject;
  end else begin : g_write_back_registered
    logic [15:0] encoded;

    // Hold the merged word one cycle and encode it from the history register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_back_valid <= 1'b0;
        write_back_enable <= 1'b0;
      end else begin
        write_back_valid <= decode_stage.rmw;
        write_back_enable <= decode_stage.rmw && !merge_dropped;
      end
    end

    always_ff @(posedge clk) begin
      write_back_word <= decode_stage.word;
      write_back_owner <= decode_stage.func;
      write_back_private <= decode_stage.marked_private;
      write_back_source <= decode_stage.source;
      write_back_epoch <= decode_stage.epoch;
      write_back_inject <= decode_stage.inject;
    end

    cmb_ecc_encoder #(
      .MESSAGE_BITS(64)
    ) u_lower (
      .message(history[0].data[63:0]),
      .check(encoded[7:0])
    );

    cmb_ecc_encoder #(
      .MESSAGE_BITS(66)
    ) u_upper (
      .message({write_back_private, write_back_owner, history[0].data[127:64]}),
      .check(encoded[15:8])
    );

    assign write_back_data = history[0].data;
    assign write_back_check = encoded ^ {history[0].poison[1] ? 8'h03 : 8'h00, history[0].poison[0] ? 8'h03 : 8'h00};
  end

  assign reserved = write_back_valid;

  // Load the SRAM input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_inject <= 1'b0;
      issue_read <= 1'b0;
      issue_rmw <= 1'b0;
      issue_retire <= 1'b0;
    end else if (reserved) begin
      sram_enable <= write_back_enable;
      sram_write <= write_back_enable;
      sram_inject <= write_back_enable && write_back_inject;
      issue_read <= 1'b0;
      issue_rmw <= 1'b0;
      issue_retire <= write_back_source[1] == 1'b0;
    end else begin
      sram_enable <= |grant;
      sram_write <= chosen_direct;
      sram_inject <= inject_taken && chosen_direct;
      issue_read <= (|grant) && !chosen.write;
      issue_rmw <= chosen_rmw;
      issue_retire <= from_host && chosen_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (reserved) begin
      sram_word <= write_back_word;
      sram_data <= write_back_data;
      sram_check <= write_back_check;
      sram_owner <= write_back_owner;
      sram_private <= write_back_private;
      issue_source <= write_back_source;
      issue_epoch <= write_back_epoch;
    end else begin
      sram_word <= chosen.word;
      sram_data <= chosen.payload;
      sram_check <= chosen_check;
      sram_owner <= chosen.func;
      sram_private <= chosen.marked_private;
      issue_source <= chosen_source;
      issue_epoch <= chosen.epoch;
    end
    issue_full <= chosen_full;
    issue_be <= chosen.be;
    issue_forward <= chosen_forward;
    issue_inject <= inject_taken && chosen_rmw;
  end

  // Flip the injected bits on their way into the macros
  for (genvar position = 0; position < CODEWORD_BITS; position++) begin : g_flip
    assign flip[position] = sram_inject
        && ((inject_first_bit == 8'(position)) || (inject_two_bits && (inject_second_bit == 8'(position))));
  end

  cmb_sram u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .word(sram_word),
    .write_data(sram_data ^ flip[127:0]),
    .write_check(sram_check ^ flip[143:128]),
    .write_owner(sram_owner),
    .write_private(sram_private),
    .read_data(read_data),
    .read_check(read_check),
    .read_owner(read_owner),
    .read_private(read_private)
  );

  // Follow the access through the SRAM cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_stage.read <= 1'b0;
      access_stage.rmw <= 1'b0;
      rsp_read <= '0;
    end else begin
      access_stage.read <= issue_read;
      access_stage.rmw <= issue_rmw;
      for (int port = 0; port < 3; port++) begin
        rsp_read[port] <= issue_read && (issue_source == 2'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    access_stage.full <= issue_full;
    access_stage.source <= issue_source;
    access_stage.word <= sram_word;
    access_stage.payload <= sram_data;
    access_stage.be <= issue_be;
    access_stage.func <= sram_owner;
    access_stage.marked_private <= sram_private;
    access_stage.epoch <= issue_epoch;
    access_stage.forward <= issue_forward;
    access_stage.inject <= issue_inject;
    access_stage.new_check <= sram_check;
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_stage.read <= 1'b0;
      decode_stage.rmw <= 1'b0;
    end else begin
      decode_stage.read <= access_stage.read;
      decode_stage.rmw <= access_stage.rmw;
    end
  end

  always_ff @(posedge clk) begin
    decode_stage.full <= access_stage.full;
    decode_stage.source <= access_stage.source;
    decode_stage.word <= access_stage.word;
    decode_stage.payload <= access_stage.payload;
    decode_stage.be <= access_stage.be;
    decode_stage.func <= access_stage.func;
    decode_stage.marked_private <= access_stage.marked_private;
    decode_stage.epoch <= access_stage.epoch;
    decode_stage.forward <= access_stage.forward;
    decode_stage.inject <= access_stage.inject;
    decode_stage.new_check <= access_stage.new_check;
    stored_data <= read_data;
    stored_check <= read_check;
    stored_owner <= read_owner;
    stored_private <= read_private;
  end

  // Keep the merged words of pending write-backs
  always_ff @(posedge clk) begin
    history[0] <= merge_word;
    for (int age = 1; age < FORWARD_DEPTH; age++) begin
      history[age] <= history[age-1];
    end
  end

  // Hand responses to the port queues
  for (genvar port = 0; port < 3; port++) begin : g_push
    assign response_push[port] = decode_stage.read && (decode_stage.source == 2'(port));
  end

  assign response = merge_response;

  // Register the error event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_kind <= '0;
      err_source <= '0;
      err_word <= '0;
    end else begin
      err_valid <= merge_event;
      if (merge_event) begin
        err_kind <= merge_kind;
        err_source <= decode_stage.source;
        err_word <= decode_stage.word;
      end
    end
  end

  // Retire host writes as they are written or dropped
  assign retire = issue_retire;
  assign retire_source = issue_source[0];
  assign retire_counted = !sram_private;
  assign retire_epoch = issue_epoch;

endmodule
