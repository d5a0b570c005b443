// Error counters and first-error capture
module cmb_error_log
  import cmb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] bank_error,
  input  logic [BANKS-1:0][1:0] bank_kind,
  input  logic [BANKS-1:0][1:0] bank_source,
  input  logic [BANKS-1:0][8:0] bank_word,
  input  logic [1:0] deny_valid,
  input  logic [1:0] deny_write,
  input  logic [1:0][31:0] deny_address,
  input  logic clear_corrected,
  input  logic clear_uncorrectable,
  input  logic clear_isolated,
  input  logic clear_denied,
  input  logic clear_first,
  output logic [31:0] count_corrected,
  output logic [31:0] count_uncorrectable,
  output logic [31:0] count_isolated,
  output logic [31:0] count_denied,
  output logic first_valid,
  output logic [2:0] first_kind,
  output logic [1:0] first_source,
  output logic [31:0] first_address
);

  logic [3:0] new_corrected;
  logic [3:0] new_uncorrectable;
  logic [3:0] new_isolated;
  logic [1:0] new_denied;
  logic event_found;
  logic [2:0] event_kind;
  logic [1:0] event_source;
  logic [31:0] event_address;

  // Add a count of at most 15 to a 32-bit counter that sticks at its
  // maximum. The upper bits take the low nibble's carry through a
  // precomputed increment, which keeps the adder short.
  function automatic logic [31:0] saturate(input logic [31:0] count, input logic [3:0] increment);
    logic [4:0] low;
    logic [27:0] high;
    low = {1'b0, count[3:0]} + {1'b0, increment};
    high = low[4] ? count[31:4] + 1'b1 : count[31:4];
    return low[4] && count[31:4] == '1 ? '1 : {high, low[3:0]};
  endfunction

  // count the events of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_corrected <= '0;
      new_uncorrectable <= '0;
      new_isolated <= '0;
      new_denied <= '0;
    end else begin
      logic [3:0] corrected;
      logic [3:0] uncorrectable;
      logic [3:0] isolated;
      corrected = '0;
      uncorrectable = '0;
      isolated = '0;
      for (int b = 0; b < BANKS; b++) begin
        corrected = corrected + 4'(bank_error[b] && bank_kind[b] == ERR_CORRECTED);
        uncorrectable = uncorrectable + 4'(bank_error[b] && bank_kind[b] == ERR_UNCORRECTABLE);
        isolated = isolated + 4'(bank_error[b] && bank_kind[b][1]);
      end
      new_corrected <= corrected;
      new_uncorrectable <= uncorrectable;
      new_isolated <= isolated;
      new_denied <= 2'(deny_valid[0]) + 2'(deny_valid[1]);
    end
  end

  // accumulate with saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected <= '0;
      count_uncorrectable <= '0;
      count_isolated <= '0;
      count_denied <= '0;
    end else begin
      count_corrected <= clear_corrected ? '0 : saturate(count_corrected, new_corrected);
      count_uncorrectable <= clear_uncorrectable ? '0 : saturate(count_uncorrectable, new_uncorrectable);
      count_isolated <= clear_isolated ? '0 : saturate(count_isolated, new_isolated);
      count_denied <= clear_denied ? '0 : saturate(count_denied, {2'b0, new_denied});
    end
  end

  // Take the lowest-numbered bank first, then host 0's and host 1's
  // denials, when several errors arrive in one cycle.
  always_comb begin
    event_found = 1'b0;
    event_kind = '0;
    event_source = '0;
    event_address = '0;
    for (int h = 1; h >= 0; h--) begin
      if (deny_valid[h]) begin
        event_found = 1'b1;
        event_kind = deny_write[h] ? 3'd5 : 3'd4;
        event_source = 2'(h);
        event_address = deny_address[h];
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_error[b]) begin
        event_found = 1'b1;
        event_kind = {1'b0, bank_kind[b]};
        event_source = bank_source[b];
        event_address = {16'b0, bank_word[b], 3'(b), 4'b0};
      end
    end
  end

  // capture the first error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_kind <= '0;
      first_source <= '0;
      first_address <= '0;
    end else if (clear_first) begin
      first_valid <= 1'b0;
    end else if (!first_valid && event_found) begin
      first_valid <= 1'b1;
      first_kind <= event_kind;
      first_source <= event_source;
      first_address <= event_address;
    end
  end

endmodule
