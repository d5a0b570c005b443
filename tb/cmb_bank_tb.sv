// Partition testbench
`timescale 1ns/1ps

module cmb_bank_tb
  import cmb_pkg::*;
;

  localparam int PORTS = 3;
  localparam int WORDS = 512;
  localparam int SWEEP_CYCLES = 512;
  localparam int GRANT_DELAY = 3;
  localparam int WATCHDOG = 20000;
  localparam int RING = 512;

  // response status codes
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_ISOLATED = 2'd2;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd3;

  // error kinds
  localparam logic [1:0] KIND_CORRECTED = 2'd0;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] KIND_ISOLATED_READ = 2'd2;
  localparam logic [1:0] KIND_ISOLATED_WRITE = 2'd3;

  typedef struct packed {
    logic write;
    logic [8:0] word;
    logic [127:0] wdata;
    logic [15:0] be;
    logic [9:0] tag;
    logic func;
    logic private_mark;
  } request_t;

  typedef struct packed {
    logic [9:0] tag;
    logic [1:0] status;
    logic [127:0] data;
  } response_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] source;
    logic [8:0] word;
  } event_t;

  // clock
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic [2:0] req_valid = '0;
  logic [2:0] req_write = '0;
  logic [8:0] req_word [PORTS];
  logic [127:0] req_wdata [PORTS];
  logic [15:0] req_be [PORTS];
  logic [9:0] req_tag [PORTS];
  logic [2:0] req_func = '0;
  logic [2:0] req_private = '0;
  logic [2:0] req_ready;
  logic [2:0] rsp_read;
  logic [2:0] rsp_grant = '0;
  logic [127:0] rsp_data;
  logic [9:0] rsp_tag;
  logic [1:0] rsp_status;
  logic cfg_inject_arm = 1'b0;
  logic [7:0] cfg_inject_first = '0;
  logic [7:0] cfg_inject_second = '0;
  logic cfg_inject_two = 1'b0;
  logic cfg_busy;
  logic [3:0] epoch_zero;
  logic [1:0] epoch_retired;
  logic err_valid;
  logic [1:0] err_kind;
  logic [1:0] err_source;
  logic [8:0] err_word;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  cmb_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_write(req_write[0]),
    .req0_word(req_word[0]),
    .req0_wdata(req_wdata[0]),
    .req0_be(req_be[0]),
    .req0_tag(req_tag[0]),
    .req0_func(req_func[0]),
    .req0_private(req_private[0]),
    .req0_epoch(1'b0),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_write(req_write[1]),
    .req1_word(req_word[1]),
    .req1_wdata(req_wdata[1]),
    .req1_be(req_be[1]),
    .req1_tag(req_tag[1]),
    .req1_func(req_func[1]),
    .req1_private(req_private[1]),
    .req1_epoch(1'b0),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_write(req_write[2]),
    .req2_word(req_word[2]),
    .req2_wdata(req_wdata[2]),
    .req2_be(req_be[2]),
    .req2_tag(req_tag[2]),
    .req2_func(req_func[2]),
    .req2_private(req_private[2]),
    .req2_epoch(1'b0),
    .rsp_read(rsp_read),
    .rsp_grant(rsp_grant),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .cfg_weight0(4'd1),
    .cfg_weight1(4'd1),
    .cfg_weight2(4'd1),
    .cfg_inject_arm(cfg_inject_arm),
    .cfg_inject_first(cfg_inject_first),
    .cfg_inject_second(cfg_inject_second),
    .cfg_inject_two(cfg_inject_two),
    .cfg_clear_start(1'b0),
    .cfg_clear_first(9'd0),
    .cfg_clear_last(9'd0),
    .cfg_busy(cfg_busy),
    .epoch_zero(epoch_zero),
    .epoch_retired(epoch_retired),
    .err_valid(err_valid),
    .err_kind(err_kind),
    .err_source(err_source),
    .err_word(err_word),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // bench state
  int unsigned seed;
  int unsigned random_state;
  int failures = 0;
  int checks = 0;
  longint edge_count = 0;
  logic in_reset = 1'b1;
  logic in_sweep = 1'b1;
  logic presenting [PORTS];
  event_t events [$];

  // Per-port rings: requests not yet accepted, responses expected and the
  // first edge at which each read may be granted.
  request_t pending [PORTS][RING];
  int pending_head [PORTS];
  int pending_count [PORTS];
  response_t expected [PORTS][RING];
  int expected_head [PORTS];
  int expected_count [PORTS];
  longint grant_after [PORTS][RING];
  int grant_head [PORTS];
  int grant_count [PORTS];
  int grant_hold_percent = 0;
  int grant_pointer = 0;
  int granted_port = -1;
  int sampled_grant = -1;
  int first_ready_edge [PORTS];
  int ready_rise_edge [PORTS];
  int accepted_count [PORTS];
  logic [9:0] next_tag [PORTS];

  // pin check state
  logic sweep_held = 1'b0;
  logic report_armed = 1'b0;
  logic reset_edge = 1'b0;
  logic [12:0] last_report;
  int ready_checks = 0;
  int report_checks = 0;

  // reference contents
  logic [127:0] memory [WORDS];
  logic owner [WORDS];
  logic marked [WORDS];
  logic poisoned [WORDS];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic fail(string message);
    failures++;
    $display("[%t] ERROR %s", $realtime, message);
  endtask

  task automatic push_pending(int port, request_t request);
    if (pending_count[port] == RING) begin
      fail($sformatf("port %0d request ring full", port));
      return;
    end
    pending[port][(pending_head[port] + pending_count[port]) % RING] = request;
    pending_count[port]++;
  endtask

  task automatic push_expected(int port, response_t response);
    expected[port][(expected_head[port] + expected_count[port]) % RING] = response;
    expected_count[port]++;
  endtask

  task automatic push_grant(int port, longint edge_number);
    grant_after[port][(grant_head[port] + grant_count[port]) % RING] = edge_number;
    grant_count[port]++;
  endtask

  function automatic logic [127:0] merge_bytes(logic [127:0] old_data, logic [127:0] new_data, logic [15:0] be);
    logic [127:0] merged = old_data;
    for (int lane = 0; lane < 16; lane++) begin
      if (be[lane]) merged[8 * lane +: 8] = new_data[8 * lane +: 8];
    end
    return merged;
  endfunction

  // Check the partition's pins between edges, where each holds what the
  // last edge left. The request ports stay low from the edge after the first
  // reset edge until the edge after cfg_busy falls at the end of the sweep.
  // The error report holds between events and is cleared by the reset.
  task automatic check_pins();
    logic [12:0] report;
    report = {err_kind, err_source, err_word};
    if (sweep_held) begin
      if (req_ready !== 3'b000) fail($sformatf("req_ready %b while the partition is in reset or sweeping", req_ready));
      ready_checks++;
    end
    if (rst_n === 1'b0) begin
      sweep_held = 1'b1;
    end else if (cfg_busy === 1'b0) begin
      sweep_held = 1'b0;
    end
    if (report_armed && !reset_edge && err_valid !== 1'b1) begin
      if (report !== last_report) begin
        fail($sformatf("error report changed from %h to %h without err_valid", last_report, report));
      end
      report_checks++;
    end
    if (report_armed && reset_edge && report !== '0) fail($sformatf("error report %h not cleared by the reset", report));
    report_armed = report_armed || rst_n === 1'b0;
    reset_edge = rst_n !== 1'b1;
    last_report = report;
  endtask

  // Apply a request to the reference contents as the port accepts it. Each
  // phase keeps every word to one port, so port order is the bank's order.
  task automatic accept(int port, request_t request);
    int word = request.word;
    logic other_private = marked[word] && owner[word] != request.func;
    accepted_count[port]++;
    if (request.write) begin
      if (request.be == '1) begin
        memory[word] = request.wdata;
        owner[word] = request.func;
        marked[word] = request.private_mark;
        poisoned[word] = 1'b0;
      end else if (other_private) begin
        events.push_back('{KIND_ISOLATED_WRITE, 2'(port), 9'(word)});
      end else begin
        memory[word] = merge_bytes(memory[word], request.wdata, request.be);
        owner[word] = request.func;
        marked[word] = request.private_mark;
      end
    end else begin
      response_t response;
      response.tag = request.tag;
      if (other_private) begin
        response.status = STATUS_ISOLATED;
        response.data = '0;
        events.push_back('{KIND_ISOLATED_READ, 2'(port), 9'(word)});
      end else if (poisoned[word]) begin
        response.status = STATUS_UNCORRECTABLE;
        response.data = '0;
        events.push_back('{KIND_UNCORRECTABLE, 2'(port), 9'(word)});
      end else begin
        response.status = STATUS_OKAY;
        response.data = memory[word];
      end
      push_expected(port, response);
    end
  endtask

  task automatic queue_request(int port, logic write, int word, logic [127:0] wdata, logic [15:0] be,
                               logic func, logic private_mark);
    request_t request;
    request.write = write;
    request.word = 9'(word);
    request.wdata = wdata;
    request.be = be;
    request.tag = next_tag[port];
    request.func = func;
    request.private_mark = private_mark;
    next_tag[port] = next_tag[port] + 1'b1;
    push_pending(port, request);
  endtask

  task automatic queue_read(int port, int word, logic func);
    queue_request(port, 1'b0, word, '0, '0, func, 1'b0);
  endtask

  task automatic queue_write(int port, int word, logic [127:0] wdata, logic [15:0] be, logic func,
                             logic private_mark);
    queue_request(port, 1'b1, word, wdata, be, func, private_mark);
  endtask

  // drop everything in flight, as a reset does
  task automatic forget_traffic();
    for (int port = 0; port < PORTS; port++) begin
      pending_count[port] = 0;
      expected_count[port] = 0;
      grant_count[port] = 0;
      presenting[port] = 1'b0;
    end
    events.delete();
    granted_port = -1;
  endtask

  // Sweep contents: zero data, owner 0, shared, valid check bits.
  task automatic sweep_reference();
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = '0;
      owner[word] = 1'b0;
      marked[word] = 1'b0;
      poisoned[word] = 1'b0;
    end
  endtask

  // Act as the top around each edge: transfers at the edge, new inputs a
  // quarter cycle later, and samples at the falling edge.
  initial begin : cycle_loop
    for (int port = 0; port < PORTS; port++) begin
      presenting[port] = 1'b0;
      first_ready_edge[port] = -1;
      ready_rise_edge[port] = -1;
      accepted_count[port] = 0;
      next_tag[port] = '0;
      pending_head[port] = 0;
      pending_count[port] = 0;
      expected_head[port] = 0;
      expected_count[port] = 0;
      grant_head[port] = 0;
      grant_count[port] = 0;
      req_word[port] = '0;
      req_wdata[port] = '0;
      req_be[port] = '0;
      req_tag[port] = '0;
    end
    forever begin
      logic [2:0] ready_at_edge;
      ready_at_edge = req_ready;
      @(posedge clk);
      edge_count++;

      // transfers at this edge
      for (int port = 0; port < PORTS; port++) begin
        if (ready_at_edge[port] === 1'b1 && ready_rise_edge[port] < 0) ready_rise_edge[port] = int'(edge_count);
        if (presenting[port] && ready_at_edge[port] === 1'b1) begin
          request_t taken;
          if (in_reset) fail($sformatf("port %0d accepted a request in reset", port));
          if (first_ready_edge[port] < 0) first_ready_edge[port] = int'(edge_count);
          taken = pending[port][pending_head[port]];
          pending_head[port] = (pending_head[port] + 1) % RING;
          pending_count[port]--;
          accept(port, taken);
          presenting[port] = 1'b0;
        end
      end
      sampled_grant = granted_port;
      #(period_ns * 0.25);

      // present the next request of each port
      for (int port = 0; port < PORTS; port++) begin
        if (!presenting[port] && pending_count[port] != 0) presenting[port] = 1'b1;
        req_valid[port] = presenting[port];
        if (presenting[port]) begin
          request_t head;
          head = pending[port][pending_head[port]];
          req_write[port] = head.write;
          req_word[port] = head.word;
          req_wdata[port] = head.wdata;
          req_be[port] = head.be;
          req_tag[port] = head.tag;
          req_func[port] = head.func;
          req_private[port] = head.private_mark;
        end
      end

      // Grant one port whose read has had time to reach its response
      // queue, round robin, sometimes holding grants back to fill the queues.
      granted_port = -1;
      if (next_random() % 100 >= grant_hold_percent) begin
        for (int step = 0; step < PORTS && granted_port < 0; step++) begin
          int port;
          port = (grant_pointer + step) % PORTS;
          if (grant_count[port] != 0 && grant_after[port][grant_head[port]] <= edge_count) begin
            granted_port = port;
            grant_head[port] = (grant_head[port] + 1) % RING;
            grant_count[port]--;
            grant_pointer = (port + 1) % PORTS;
          end
        end
      end
      rsp_grant = granted_port < 0 ? 3'b000 : 3'(1 << granted_port);
      #(period_ns * 0.25);

      // samples after the edge
      check_pins();
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_read[port] === 1'b1) push_grant(port, edge_count + GRANT_DELAY);
      end
      if (err_valid === 1'b1) begin
        if (events.size() == 0) begin
          fail($sformatf("error event kind %0d source %0d word %0d that no access caused", err_kind,
                         err_source, err_word));
        end else begin
          event_t wanted;
          wanted = events.pop_front();
          if (err_kind !== wanted.kind || err_source !== wanted.source || err_word !== wanted.word) begin
            fail($sformatf("error event kind %0d source %0d word %0d, expected kind %0d source %0d word %0d",
                           err_kind, err_source, err_word, wanted.kind, wanted.source, wanted.word));
          end else begin
            checks++;
          end
        end
      end
      if (sampled_grant >= 0) begin
        if (expected_count[sampled_grant] == 0) begin
          fail($sformatf("grant to port %0d returned tag %0d with no read outstanding", sampled_grant, rsp_tag));
        end else begin
          response_t wanted;
          wanted = expected[sampled_grant][expected_head[sampled_grant]];
          expected_head[sampled_grant] = (expected_head[sampled_grant] + 1) % RING;
          expected_count[sampled_grant]--;
          if (rsp_tag !== wanted.tag || rsp_status !== wanted.status || rsp_data !== wanted.data) begin
            fail($sformatf("port %0d response tag %0d status %0d data %032h, expected tag %0d status %0d data %032h",
                           sampled_grant, rsp_tag, rsp_status, rsp_data, wanted.tag, wanted.status,
                           wanted.data));
          end else begin
            checks++;
          end
        end
      end else if (!in_reset && !in_sweep && (rsp_data !== '0 || rsp_tag !== '0 || rsp_status !== '0)) begin
        fail($sformatf("return bus %032h tag %0d status %0d without a grant", rsp_data, rsp_tag, rsp_status));
      end
      if (edge_count > WATCHDOG) begin
        fail($sformatf("watchdog: %0d cycles", edge_count));
        finish_run();
      end
    end
  end

  // sequencer helpers
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.75);
  endtask

  function automatic logic quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (pending_count[port] != 0 || presenting[port] || expected_count[port] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(string what);
    int waited = 0;
    while (!quiet()) begin
      wait_edges(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: traffic did not drain", what));
        finish_run();
      end
    end
    wait_edges(8);
    if (events.size() != 0) fail($sformatf("%s: %0d expected error events not seen", what, events.size()));
    events.delete();
  endtask

  // Reset for the given cycles, with the ports' traffic dropped as the top
  // drops it, and present a read on every port during the sweep. The sweep
  // must hold every port for its 512 words.
  task automatic core_reset(int cycles, string what);
    int held_edges = 0;
    $display("[%t] %s: rst_n low for %0d cycles", $realtime, what, cycles);
    @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    in_reset = 1'b1;
    forget_traffic();
    sweep_reference();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    in_reset = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      first_ready_edge[port] = -1;
      ready_rise_edge[port] = -1;
      accepted_count[port] = 0;
      queue_read(port, 7 + port, port == 1);
    end
    in_sweep = 1'b1;
    while (req_ready !== 3'b111) begin
      @(posedge clk);
      #(period_ns * 0.75);
      held_edges++;
      if (held_edges > SWEEP_CYCLES + 100) begin
        fail($sformatf("%s: ports not ready %0d cycles after the reset", what, held_edges));
        finish_run();
      end
    end
    in_sweep = 1'b0;
    if (held_edges < SWEEP_CYCLES) begin
      fail($sformatf("%s: ports held for %0d cycles, fewer than the %0d words", what, held_edges, SWEEP_CYCLES));
    end else begin
      checks++;
    end
    $display("[%t] %s: ports ready %0d cycles after the release", $realtime, what, held_edges);
    wait_quiet(what);

    // each port's read, presented before it was ready, taken at the first ready edge
    for (int port = 0; port < PORTS; port++) begin
      if (accepted_count[port] == 0 || first_ready_edge[port] != ready_rise_edge[port]) begin
        fail($sformatf("%s: port %0d took its first request at edge %0d, ready first at edge %0d", what,
                       port, first_ready_edge[port], ready_rise_edge[port]));
      end else begin
        checks++;
      end
    end
    $display("[%t] %s: each port took its first request in its first ready cycle", $realtime, what);
  endtask

  task automatic arm_injection(int first, int second, logic two);
    @(posedge clk);
    #(period_ns * 0.25);
    cfg_inject_first = 8'(first);
    cfg_inject_second = 8'(second);
    cfg_inject_two = two;
    cfg_inject_arm = 1'b1;
    @(posedge clk);
    #(period_ns * 0.25);
    cfg_inject_arm = 1'b0;
    wait_edges(2);
  endtask

  task automatic finish_run();
    $display("[%t] partition pins: %0d ready samples in reset or sweep, %0d error report samples between events",
             $realtime, ready_checks, report_checks);
    if (ready_checks < SWEEP_CYCLES || report_checks < 1000) begin
      fail("partition pin checks sampled too little");
    end
    $display("[%t] %0d checks passed, %0d failed", $realtime, checks, failures);
    if (failures == 0 && checks != 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  // script
  initial begin : sequencer
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0) random_state = 1;
    $timeformat(-9, 1, " ns", 10);
    $display("[%t] partition bench: seed %0d, clk period %0.3f ns", $realtime, seed, period_ns);

    // power-up reset
    rst_n = 1'b0;
    wait_edges(4);
    core_reset(6, "power-up reset");

    // Each port writes its own words, merges bytes into some, and reads
    // them all back while grants are held back at random.
    $display("[%t] traffic: full and partial writes, reads with held grants", $realtime);
    grant_hold_percent = 40;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 64; index++) begin
        for (int port = 0; port < PORTS; port++) begin
          int word;
          word = 3 * index + port + 192 * round;
          queue_write(port, word, random_word(), '1, port == 1, 1'b0);
          if (index % 4 == 1) queue_write(port, word, random_word(), 16'(next_random()) | 16'h0001, port == 1, 1'b0);
          if (index % 2 == 0) queue_read(port, word, port == 1);
        end
      end
      for (int index = 0; index < 64; index++) begin
        for (int port = 0; port < PORTS; port++) queue_read(port, 3 * index + port + 192 * round, port == 1);
      end
      wait_quiet("traffic");
    end
    grant_hold_percent = 0;

    // one corrected and one uncorrectable word, by injection
    $display("[%t] errors: injected bits, private words", $realtime);
    arm_injection(5, 0, 1'b0);
    queue_write(0, 400, random_word(), '1, 1'b0, 1'b0);
    wait_quiet("corrected write");
    events.push_back('{KIND_CORRECTED, 2'd0, 9'd400});
    queue_read(0, 400, 1'b0);
    wait_quiet("corrected read");
    arm_injection(3, 9, 1'b1);
    queue_write(1, 401, random_word(), '1, 1'b1, 1'b0);
    wait_quiet("poisoned write");
    poisoned[401] = 1'b1;
    queue_read(1, 401, 1'b1);
    wait_quiet("uncorrectable read");

    // A word private to function 1 reads as isolated to function 0, and a
    // partial write by function 0 is dropped.
    queue_write(1, 402, random_word(), '1, 1'b1, 1'b1);
    wait_quiet("private write");
    queue_read(0, 402, 1'b0);
    wait_quiet("isolated read");
    queue_write(0, 402, random_word(), 16'h00FF, 1'b0, 1'b0);
    wait_quiet("isolated write");
    queue_read(2, 402, 1'b0);
    wait_quiet("isolated fetch read");
    queue_read(1, 402, 1'b1);
    wait_quiet("owner read");

    // A core reset in mid-traffic, with the response queues full, and an
    // access in the first ready cycle after its sweep.
    $display("[%t] reset in traffic", $realtime);
    grant_hold_percent = 90;
    for (int index = 0; index < 40; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (index % 3 == 0) queue_write(port, 3 * index + port, random_word(), '1, port == 1, 1'b0);
        else queue_read(port, 3 * index + port, port == 1);
      end
    end
    wait_edges(30);
    for (int port = 0; port < PORTS; port++) begin
      if (pending_count[port] == 0) fail($sformatf("port %0d drained before the reset", port));
    end
    grant_hold_percent = 0;
    core_reset(3, "reset in traffic");
    queue_read(0, 400, 1'b0);
    queue_read(1, 401, 1'b1);
    queue_read(2, 402, 1'b0);
    wait_quiet("swept words");

    finish_run();
  end

endmodule
