// Return allocator
module cmb_return_allocator
  import cmb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0][SOURCES-1:0] read_pulse,
  input  logic [SOURCES-1:0] local_push,
  input  logic [SOURCES-1:0] flush_request,
  input  logic [SOURCES-1:0] popped,
  output logic [BANKS-1:0][SOURCES-1:0] bank_grant,
  output logic [SOURCES-1:0] local_grant,
  output logic [SOURCES-1:0] flush_grant
);

  localparam int OUTPUT_DEPTH = 5;
  localparam int CANDIDATES = BANKS + 2;
  localparam int LOCAL = BANKS;
  localparam int FLUSH = BANKS + 1;

  logic [2:0] response_count [SOURCES][BANKS];
  logic [2:0] local_count [SOURCES];
  logic [2:0] credit [SOURCES];
  logic [SOURCES-1:0] bank_priority [BANKS];
  logic [CANDIDATES-1:0] port_priority [SOURCES];
  logic [SOURCES-1:0] offer [BANKS];
  logic [CANDIDATES-1:0] candidates [SOURCES];
  logic [CANDIDATES-1:0] accept [SOURCES];
  logic [SOURCES-1:0] local_pushed;

  // Pick the first request at or above the priority mask, wrapping around.
  function automatic logic [CANDIDATES-1:0] round_robin(
    input logic [CANDIDATES-1:0] requests,
    input logic [CANDIDATES-1:0] priority_mask
  );
    logic [CANDIDATES-1:0] masked;
    logic [CANDIDATES-1:0] chosen;
    masked = requests & priority_mask;
    chosen = masked != '0 ? masked : requests;
    return chosen & (~chosen + 1'b1);
  endfunction

  // Pick the same way over the three ports of one bank.
  function automatic logic [SOURCES-1:0] round_robin_ports(
    input logic [SOURCES-1:0] requests,
    input logic [SOURCES-1:0] priority_mask
  );
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] chosen;
    masked = requests & priority_mask;
    chosen = masked != '0 ? masked : requests;
    return chosen & (~chosen + 1'b1);
  endfunction

  // Mask the positions after a one-hot grant.
  function automatic logic [CANDIDATES-1:0] after(input logic [CANDIDATES-1:0] grant);
    return ~(grant | (grant - 1'b1));
  endfunction

  // offer each bank to one port
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SOURCES-1:0] wanted;
      for (int p = 0; p < SOURCES; p++) begin
        wanted[p] = response_count[p][b] != '0 && credit[p] != '0;
      end
      offer[b] = round_robin_ports(wanted, bank_priority[b]);
    end
  end

  // accept one offer or local response per port
  always_comb begin
    for (int p = 0; p < SOURCES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        candidates[p][b] = offer[b][p];
      end
      candidates[p][LOCAL] = local_count[p] != '0 && credit[p] != '0;
      candidates[p][FLUSH] = flush_request[p] && !flush_grant[p] && credit[p] != '0;
      accept[p] = round_robin(candidates[p], port_priority[p]);
    end
  end

  // Count a local response one cycle after it is queued, which keeps the
  // window lookup out of the allocator's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pushed <= '0;
    end else begin
      local_pushed <= local_push;
    end
  end

  // update the counts and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < SOURCES; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          response_count[p][b] <= '0;
        end
        local_count[p] <= '0;
        credit[p] <= 3'(OUTPUT_DEPTH);
      end
    end else begin
      for (int p = 0; p < SOURCES; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          response_count[p][b] <= response_count[p][b] + 3'(read_pulse[b][p]) - 3'(accept[p][b]);
        end
        local_count[p] <= local_count[p] + 3'(local_pushed[p]) - 3'(accept[p][LOCAL]);
        credit[p] <= credit[p] + 3'(popped[p]) - 3'(accept[p] != '0);
      end
    end
  end

  // register the grants and priorities
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_grant <= '0;
      local_grant <= '0;
      flush_grant <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_priority[b] <= '1;
      end
      for (int p = 0; p < SOURCES; p++) begin
        port_priority[p] <= '1;
      end
    end else begin
      for (int p = 0; p < SOURCES; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_grant[b][p] <= accept[p][b];
        end
        local_grant[p] <= accept[p][LOCAL];
        flush_grant[p] <= accept[p][FLUSH];
        if (accept[p] != '0) begin
          port_priority[p] <= after(accept[p]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        logic [CANDIDATES-1:0] taken;
        taken = '0;
        for (int p = 0; p < SOURCES; p++) begin
          taken[p] = accept[p][b];
        end
        if (taken != '0) begin
          bank_priority[b] <= SOURCES'(after(taken));
        end
      end
    end
  end

endmodule
