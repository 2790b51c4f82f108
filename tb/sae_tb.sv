`timescale 1ns/1ps

// Self-checking top-level testbench of the scatter-add engine
module sae_tb;

  localparam int PORTS = 8;
  localparam int SLOTS = 16;
  localparam int BATCH_RECORDS = 256;
  localparam int SELECT_RESET = 4;
  localparam int CREDIT_ROUND_TRIP = 28;
  localparam int BATCH_CYCLES = 480;

  localparam bit [11:0] SELECT_ADDRESS = 12'h000;
  localparam bit [11:0] FLUSH_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] RECORDS_ADDRESS = 12'h010;
  localparam bit [11:0] REQUESTS_ADDRESS = 12'h014;
  localparam bit [11:0] BATCHES_ADDRESS = 12'h018;
  localparam bit [11:0] STALLS_ADDRESS = 12'h01C;

  // Reset lengths
  localparam real PCLK_PERIOD = 10.0;
  localparam real APB_RESET_NS = 4 * PCLK_PERIOD;

  // Rising clk edges counted from a change of rst_n, as the interface gives them.
  // A value set at edge n is seen here at edge n+1.
  localparam int HOST_READY_LOW_EDGE = 3;
  localparam int PORTS_LOW_EDGE = 4;
  localparam int HOST_READY_RISE_EDGE = 7;
  localparam int RESET_SETTLE = 6;

  // Wait states of an access refused in core reset, and the most that the APB
  // side adds to an access that starts while it leaves its own reset
  localparam int REFUSED_WAITS = 2;
  localparam int APB_RELEASE_WAITS = 2;

  // The controller model's own reset synchronizer, so that credits owed for
  // requests sent before the reset still come back in its first cycles.
  localparam int CONTROLLER_RESET_LAG = 2;

  typedef struct packed {
    bit [27:0] addr;
    bit [15:0] mask;
    bit [511:0] data;
    bit batch_last;
    bit timed;
    int unsigned close_cycle;
  } request_t;

  // Clocks
  real clk_period;
  logic clk;
  logic pclk;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid so that no two edges coincide
  initial begin
    pclk = 0;
    #2.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Ports of the design
  logic rst_n;
  logic presetn;
  logic host_valid;
  logic host_ready;
  logic [3:0] host_keep;
  logic [255:0] host_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_last;
  logic [27:0] req_addr [PORTS];
  logic [15:0] req_mask [PORTS];
  logic [255:0] req_data [PORTS];
  logic [PORTS-1:0] req_credit;

`define SAE_TB_PORT(n) \
    .req``n``_valid (req_valid[n]), \
    .req``n``_last (req_last[n]), \
    .req``n``_addr (req_addr[n]), \
    .req``n``_mask (req_mask[n]), \
    .req``n``_data (req_data[n]), \
    .req``n``_credit (req_credit[n])

  sae dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_keep (host_keep),
    .host_data (host_data),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    `SAE_TB_PORT(0),
    `SAE_TB_PORT(1),
    `SAE_TB_PORT(2),
    `SAE_TB_PORT(3),
    `SAE_TB_PORT(4),
    `SAE_TB_PORT(5),
    `SAE_TB_PORT(6),
    `SAE_TB_PORT(7)
  );

`undef SAE_TB_PORT

  // Errors
  int errors;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0d ns: %s", $time, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Random numbers
  // A local xorshift generator keeps every run the same in any simulator.
  bit [31:0] random_state;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] data;
    for (int i = 0; i < 8; i++) data[32*i +: 32] = random_word();
    return data;
  endfunction

  // Scoreboard state
  int unsigned cycle;
  int reset_edges;
  int release_edges;
  bit core_known;
  int select_value;
  bit [31:0] open_sum [PORTS][bit [31:0]];
  int open_count [PORTS];
  request_t expected [PORTS][$];
  request_t from_file [PORTS][$];
  bit use_file;
  bit [31:0] image_expected [bit [31:0]];
  bit [31:0] image_memory [bit [31:0]];
  int unsigned predicted_requests [PORTS];
  int unsigned observed_requests [PORTS];
  int unsigned predicted_batches;
  int unsigned observed_batches;
  int unsigned records_accepted;
  bit loose;
  bit batches_unknown;
  int unsigned flush_covered [PORTS];

  // Request assembly
  bit in_second [PORTS];
  request_t partial [PORTS];

  // Last beat of each port, which its outputs hold while valid is low
  bit beat_seen [PORTS];
  bit held_last [PORTS];
  bit [27:0] held_addr [PORTS];
  bit [15:0] held_mask [PORTS];
  bit [255:0] held_data [PORTS];

  // Figures
  int unsigned longest_batch;
  bit first_closed [PORTS];
  bit rate_started;
  bit rate_starting;
  int unsigned rate_start_cycle;
  int unsigned rate_start_records;
  int unsigned last_accept_cycle;
  int unsigned records_at_last_accept;

  // Beats accepted while a SELECT write is open are kept out of the
  // scoreboard until the write has ended, because only its result tells
  // which select steered them.
  bit select_open;
  bit [3:0] deferred_keep [$];
  bit [255:0] deferred_data [$];

  // Controller model
  int unsigned slot_ready [PORTS][$];
  int credit_latency_min;
  int credit_latency_max;
  int stall_per_mille;
  int stall_longest;
  int stall_left [PORTS];
  int slots_peak;
  bit credit_hold;
  bit credit_noise;
  int unsigned last_credit_cycle;

  // Traffic that a core reset cut
  logic [PORTS-1:0] beats_at_reset;
  bit [PORTS-1:0] cut_ports;
  bit credit_in_flight;
  int requests_cut;

  // Reset pulses
  realtime rst_n_fell;
  realtime presetn_fell;
  realtime rst_n_shortest;
  realtime presetn_shortest;
  int rst_n_pulses;
  int presetn_pulses;

  function automatic int tile_of(bit [31:0] key);
    return int'((key >> select_value) & 32'd7);
  endfunction

  function automatic bit [31:0] tile_key(int tile, bit [31:0] line, bit [3:0] word);
    bit [31:0] free;
    bit [31:0] low;
    free = {line[27:0], word};
    low = free & ((32'd1 << select_value) - 1);
    return ((free >> select_value) << (select_value + 3)) | (32'(tile) << select_value) | low;
  endfunction

  function automatic void close_batch(int tile, bit timed);
    request_t request;
    bit have;
    int count;

    if (open_count[tile] == 0) return;

    if (!loose) begin
      have = 0;
      count = 0;
      foreach (open_sum[tile][key]) begin
        if (have && request.addr != key[31:4]) begin
          expected[tile].push_back(request);
          count++;
          have = 0;
        end
        if (!have) begin
          request = '0;
          request.addr = key[31:4];
          have = 1;
        end
        request.mask[key[3:0]] = 1'b1;
        request.data[32*key[3:0] +: 32] = open_sum[tile][key];
      end
      request.batch_last = 1;
      request.timed = timed;
      request.close_cycle = cycle;
      expected[tile].push_back(request);
      predicted_requests[tile] += count + 1;
      predicted_batches++;
    end

    open_sum[tile].delete();
    open_count[tile] = 0;
  endfunction

  function automatic void scoreboard_flush();
    for (int tile = 0; tile < PORTS; tile++) begin
      close_batch(tile, 0);
      flush_covered[tile] = predicted_requests[tile];
    end
  endfunction

  function automatic void add_record(bit [31:0] key, bit [31:0] addend);
    int tile;
    tile = tile_of(key);
    records_accepted++;
    image_expected[key] = image_expected.exists(key) ? image_expected[key] + addend : addend;
    open_sum[tile][key] = open_sum[tile].exists(key) ? open_sum[tile][key] + addend : addend;
    open_count[tile]++;
    if (open_count[tile] == BATCH_RECORDS) begin
      close_batch(tile, 1);
      if (!first_closed[tile]) begin
        first_closed[tile] = 1;
        if (first_closed.and() == 1'b1 && !rate_started) rate_starting = 1;
      end
    end
  endfunction

  function automatic void accept_beat(bit [3:0] keep, bit [255:0] data);
    for (int lane = 0; lane < 4; lane++)
      if (keep[lane]) add_record(data[64*lane+32 +: 32], data[64*lane +: 32]);

    last_accept_cycle = cycle;
    records_at_last_accept = records_accepted;
    if (rate_starting) begin
      rate_starting = 0;
      rate_started = 1;
      rate_start_cycle = cycle;
      rate_start_records = records_accepted;
    end
  endfunction

  function automatic void scoreboard_reset();
    for (int port = 0; port < PORTS; port++) begin
      expected[port].delete();
      open_sum[port].delete();
      open_count[port] = 0;
      in_second[port] = 0;
      slot_ready[port].delete();
      stall_left[port] = 0;
      predicted_requests[port] = 0;
      observed_requests[port] = 0;
      flush_covered[port] = 0;
    end
    image_expected = image_memory;
    predicted_batches = 0;
    observed_batches = 0;
    records_accepted = 0;
    select_value = SELECT_RESET;
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("addr %07h mask %04h data %0128h", request.addr, request.mask, request.data);
  endfunction

  function automatic void compare_request(int port, request_t seen, request_t want, string source);
    if (seen.addr != want.addr || seen.mask != want.mask || seen.data != want.data)
      fail($sformatf("port %0d request %0d differs from the %s\n  seen %s\n  want %s",
                     port, observed_requests[port], source, request_text(seen), request_text(want)));
  endfunction

  function automatic void complete_request(int port, request_t seen);
    request_t want;
    bit [31:0] key;
    bit [31:0] word;

    // Read-add-write into the memory model
    for (int w = 0; w < 16; w++) begin
      word = seen.data[32*w +: 32];
      key = {seen.addr, 4'(w)};
      if (seen.mask[w])
        image_memory[key] = image_memory.exists(key) ? image_memory[key] + word : word;
      else if (word != 0)
        fail($sformatf("port %0d: word %0d is %08h with its mask bit low", port, w, word));
    end

    // Shape rules that hold without a prediction
    if (seen.mask == 0) fail($sformatf("port %0d: request for line %07h with an empty mask", port, seen.addr));
    if (tile_of({seen.addr, 4'h0}) != port)
      fail($sformatf("port %0d: line %07h belongs to tile %0d under SELECT %0d",
                     port, seen.addr, tile_of({seen.addr, 4'h0}), select_value));

    if (!loose) begin
      if (expected[port].size() == 0) begin
        fail($sformatf("port %0d: request with none predicted: %s", port, request_text(seen)));
      end else begin
        want = expected[port].pop_front();
        compare_request(port, seen, want, "scoreboard");
        if (want.batch_last) begin
          observed_batches++;
          if (want.timed && cycle - want.close_cycle > longest_batch) longest_batch = cycle - want.close_cycle;
        end
      end
    end

    if (use_file) begin
      if (from_file[port].size() == 0) fail($sformatf("port %0d: request beyond the expected file", port));
      else compare_request(port, seen, from_file[port].pop_front(), "expected file");
    end

    observed_requests[port]++;
  endfunction

  function automatic void watch_port(int port);
    if (!req_valid[port] && beat_seen[port])
      if (req_last[port] !== held_last[port] || req_addr[port] !== held_addr[port] ||
          req_mask[port] !== held_mask[port] || req_data[port] !== held_data[port])
        fail($sformatf("port %0d: outputs moved while valid was low (addr %07h mask %04h, last beat addr %07h mask %04h)",
                       port, req_addr[port], req_mask[port], held_addr[port], held_mask[port]));

    if (req_valid[port]) begin
      beat_seen[port] = 1;
      held_last[port] = req_last[port];
      held_addr[port] = req_addr[port];
      held_mask[port] = req_mask[port];
      held_data[port] = req_data[port];
      if (!in_second[port]) begin
        if (req_last[port]) fail($sformatf("port %0d: last high on a first beat", port));
        partial[port] = '0;
        partial[port].addr = req_addr[port];
        partial[port].mask = req_mask[port];
        partial[port].data[255:0] = req_data[port];
        in_second[port] = 1;
        take_slot(port);
      end else begin
        in_second[port] = 0;
        if (!req_last[port]) fail($sformatf("port %0d: second beat without last", port));
        if (req_addr[port] != partial[port].addr || req_mask[port] != partial[port].mask)
          fail($sformatf("port %0d: address or mask changed between the beats", port));
        partial[port].data[511:256] = req_data[port];
        complete_request(port, partial[port]);
      end
    end else if (in_second[port]) begin
      fail($sformatf("port %0d: first beat of line %07h without a second", port, partial[port].addr));
      in_second[port] = 0;
    end
  endfunction

  // Controller model: 16 slots a port, drained in order after a latency
  function automatic void take_slot(int port);
    int latency;
    latency = credit_latency_min + random_below(credit_latency_max - credit_latency_min + 1);
    slot_ready[port].push_back(cycle + latency - 1);
    if (slot_ready[port].size() > SLOTS)
      fail($sformatf("port %0d: %0d requests outstanding, the controller has 16 slots", port, slot_ready[port].size()));
    if (slot_ready[port].size() > slots_peak) slots_peak = slot_ready[port].size();
  endfunction

  function automatic bit drain_slot(int port);
    if (credit_hold) return 0;
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 0;
    end
    if (stall_per_mille > 0 && random_below(1000) < stall_per_mille) begin
      stall_left[port] = 1 + random_below(stall_longest);
      return 0;
    end
    if (slot_ready[port].size() != 0 && slot_ready[port][0] <= cycle) begin
      void'(slot_ready[port].pop_front());
      return 1;
    end
    return 0;
  endfunction

  // Monitor
  always @(posedge clk) begin
    logic [PORTS-1:0] credit_next;

    cycle++;

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges <= HOST_READY_RISE_EDGE + 1) release_edges++;
    end

    // Ports in and after a core reset. These hold from any start state, since
    // the synchronizers are flushed by the third edge.
    if (reset_edges > HOST_READY_LOW_EDGE && host_ready !== 1'b0)
      fail($sformatf("host_ready high at edge %0d of a core reset", reset_edges - 1));
    if (reset_edges > PORTS_LOW_EDGE && (req_valid !== '0 || req_last !== '0))
      fail($sformatf("request valid %b last %b at edge %0d of a core reset", req_valid, req_last, reset_edges - 1));
    if (core_known && rst_n) begin
      if (release_edges <= HOST_READY_RISE_EDGE && host_ready !== 1'b0)
        fail($sformatf("host_ready high at edge %0d after rst_n rose, before edge %0d", release_edges - 1, HOST_READY_RISE_EDGE));
      if (release_edges == HOST_READY_RISE_EDGE + 1 && host_ready !== 1'b1)
        fail($sformatf("host_ready not high at edge %0d after rst_n rose", HOST_READY_RISE_EDGE));
    end

    // Request beats and credits in flight when rst_n falls. A request is cut
    // when the last beat that a port shows before it goes quiet is a first beat.
    if (reset_edges == 1) begin
      beats_at_reset = req_valid;
      for (int port = 0; port < PORTS; port++) cut_ports[port] = in_second[port];
    end
    if (reset_edges >= 1 && reset_edges <= PORTS_LOW_EDGE)
      for (int port = 0; port < PORTS; port++)
        if (req_valid[port]) cut_ports[port] = !req_last[port];
    // A pulse sent up to two cycles before the fall is still on its way to the
    // tile's counter, and so are the ones that the controller sends while its
    // own reset lags.
    if (reset_edges == 3) credit_in_flight = cycle - last_credit_cycle <= 5;

    if (reset_edges == RESET_SETTLE) begin
      scoreboard_reset();
      requests_cut += $countones(cut_ports);
      core_known = 1;
    end

    if (core_known && host_valid && host_ready) begin
      if (select_open) begin
        deferred_keep.push_back(host_keep);
        deferred_data.push_back(host_data);
      end else begin
        accept_beat(host_keep, host_data);
      end
    end

    // Request beats during rst_n are not judged, because a reset may cut a
    // request, and nothing is judged before the first core reset has acted.
    for (int port = 0; port < PORTS; port++)
      if (rst_n && core_known) begin
        watch_port(port);
      end else begin
        in_second[port] = 0;
        beat_seen[port] = 0;
      end

    // Once the controller is in reset, credit pulses are noise that the
    // block must ignore while rst_n is low.
    credit_next = '0;
    if (core_known && (rst_n || reset_edges <= CONTROLLER_RESET_LAG))
      for (int port = 0; port < PORTS; port++) credit_next[port] = drain_slot(port);
    else if (credit_noise && reset_edges >= RESET_SETTLE)
      credit_next = PORTS'(random_word());
    if (credit_next != 0) last_credit_cycle = cycle;
    req_credit <= credit_next;
  end

  // Reset lengths
  function automatic realtime core_reset_ns();
    return 64 * clk_period > APB_RESET_NS ? 64 * clk_period : APB_RESET_NS;
  endfunction

  always @(negedge rst_n) rst_n_fell = $realtime;
  always @(negedge presetn) presetn_fell = $realtime;

  always @(posedge rst_n)
    if ($realtime > 0) begin
      rst_n_pulses++;
      if ($realtime - rst_n_fell < rst_n_shortest) rst_n_shortest = $realtime - rst_n_fell;
      if ($realtime - rst_n_fell < core_reset_ns() - 0.0005)
        fail($sformatf("rst_n was low for %0.3f ns, below its minimum of %0.3f ns", $realtime - rst_n_fell, core_reset_ns()));
    end

  always @(posedge presetn)
    if ($realtime > 0) begin
      presetn_pulses++;
      if ($realtime - presetn_fell < presetn_shortest) presetn_shortest = $realtime - presetn_fell;
      if ($realtime - presetn_fell < APB_RESET_NS - 0.0005)
        fail($sformatf("presetn was low for %0.3f ns, below its minimum of %0.3f ns", $realtime - presetn_fell, APB_RESET_NS));
    end

  // Holds a reset that was asserted at the given time for at least the given
  // length and returns on a falling clk edge, so a reset asserted on a falling
  // edge lasts exactly its minimum.
  task automatic hold_reset(realtime asserted, realtime length);
    do @(negedge clk);
    while ($realtime < asserted + length - 0.0005);
  endtask

  // Host driver
  // Every input changes on a falling edge. Verilator resumes a process that
  // waits on a rising edge, and commits its nonblocking writes, before the
  // clocked blocks of that edge run, so a write at the rising edge would reach
  // the design one cycle early.
  int unsigned beat_wait_limit;

  task automatic host_beat(bit [3:0] keep, bit [255:0] data);
    int unsigned waited;
    @(negedge clk);
    host_valid <= 1'b1;
    host_keep <= keep;
    host_data <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > beat_wait_limit) begin
        fail($sformatf("host_ready stayed low for %0d cycles", waited));
        $finish;
      end
    end while (!host_ready);
  endtask

  task automatic host_idle(int cycles);
    @(negedge clk);
    host_valid <= 1'b0;
    host_keep <= 4'(random_word());
    host_data <= random_data();
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit [255:0] beat_data(bit [31:0] keys [4], bit [31:0] addends [4]);
    bit [255:0] data;
    for (int lane = 0; lane < 4; lane++) data[64*lane +: 64] = {keys[lane], addends[lane]};
    return data;
  endfunction

  // APB master
  realtime apb_done_time;
  int apb_done_waits;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit completed);
    int waits;
    completed = 0;
    error = 0;
    rdata = 0;
    waits = 0;

    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;

    @(negedge pclk);
    if (presetn) begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready) begin
          completed = 1;
          error = apb_pslverr;
          rdata = apb_prdata;
          apb_done_time = $realtime;
          apb_done_waits = waits;
          break;
        end
        waits++;
        if (waits > 300) begin
          fail($sformatf("apb: no pready after %0d cycles at address %03h", waits, address));
          break;
        end
      end
    end

    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'(random_word());
    apb_pwdata <= random_word();

    // The acknowledge comes back through two pclk flops after the core has
    // acted, and the core acts no earlier than the edge that launches the
    // access, so pready cannot be seen before the third edge of the access phase.
    if (completed && waits < 2)
      fail($sformatf("apb: pready after %0d wait cycles at address %03h, faster than the crossing and back", waits, address));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error, string what);
    bit [31:0] rdata;
    bit error;
    bit completed;
    apb_transfer(1, address, data, rdata, error, completed);
    if (!completed) fail($sformatf("apb write %s: dropped", what));
    else if (error != expect_error) fail($sformatf("apb write %s: pslverr %0d, expected %0d", what, error, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error, input string what);
    bit error;
    bit completed;
    apb_transfer(0, address, 0, data, error, completed);
    if (!completed) fail($sformatf("apb read %s: dropped", what));
    else if (error != expect_error) fail($sformatf("apb read %s: pslverr %0d, expected %0d", what, error, expect_error));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    apb_read(address, data, 0, what);
    if ((data & mask) != (value & mask))
      fail($sformatf("apb read %s: %08h, expected %08h under mask %08h", what, data, value, mask));
  endtask

  task automatic write_select(int value);
    apb_write(SELECT_ADDRESS, 32'(value), 0, "SELECT");
    select_value = value;
    apb_expect(SELECT_ADDRESS, 32'h1F, 32'(value), "SELECT after its write");
  endtask

  // Flush and drain
  // The host stays idle while the write crosses, so the marker lands exactly
  // after the beats seen so far. The prediction is made before the write,
  // because a small batch can reach its port before pready returns.
  task automatic flush_engine();
    @(negedge clk);
    host_valid <= 1'b0;
    @(negedge clk);
    scoreboard_flush();
    apb_write(FLUSH_ADDRESS, 1, 0, "FLUSH");
  endtask

  // While a flush runs, STATUS must not show idle for a tile that still owes
  // requests of the flush, nor show the flush as finished.
  function automatic void check_flush_status(bit [31:0] status);
    for (int port = 0; port < PORTS; port++) begin
      if (observed_requests[port] >= flush_covered[port]) continue;
      if (status[0] || status[8 + port] || !status[1])
        fail($sformatf("STATUS %08h while port %0d has sent %0d of the %0d requests that the flush covers",
                       status, port, observed_requests[port], flush_covered[port]));
    end
  endfunction

  task automatic wait_flush(output int reads);
    bit [31:0] data;
    bit [31:0] status;
    reads = 0;
    forever begin
      apb_read(FLUSH_ADDRESS, data, 0, "FLUSH");
      reads++;
      if (!data[0]) break;
      if (reads > 400) begin
        fail("flush did not complete");
        $finish;
      end
      apb_read(STATUS_ADDRESS, status, 0, "STATUS");
      if (!loose) check_flush_status(status);
    end

    if (!loose)
      for (int port = 0; port < PORTS; port++)
        if (observed_requests[port] < flush_covered[port])
          fail($sformatf("FLUSH read 0 while port %0d had sent %0d of the %0d requests that the flush covers",
                         port, observed_requests[port], flush_covered[port]));
  endtask

  task automatic flush_and_wait();
    int reads;
    flush_engine();
    wait_flush(reads);
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(STATUS_ADDRESS, status, 0, "STATUS");
      reads++;
      if (reads > 400) begin
        fail($sformatf("STATUS never showed idle: %08h", status));
        break;
      end
    end while (!status[0]);
    if (status[1]) fail($sformatf("STATUS %08h shows a flush in progress while idle", status));
    if (status[15:8] != 8'hFF) fail($sformatf("STATUS %08h: idle, but not every tile is", status));
  endtask

  // Final checks
  task automatic check_image();
    int shown;
    shown = 0;
    foreach (image_expected[key]) begin
      if (!image_memory.exists(key)) begin
        if (shown++ < 5) fail($sformatf("word %08h received records but no request touched it", key));
      end else if (image_memory[key] != image_expected[key]) begin
        if (shown++ < 5) fail($sformatf("word %08h holds %08h, expected %08h", key, image_memory[key], image_expected[key]));
      end
    end
    foreach (image_memory[key])
      if (!image_expected.exists(key))
        if (shown++ < 5) fail($sformatf("a request touched word %08h, which no record addressed", key));
  endtask

  task automatic check_counters(output bit [31:0] stalls);
    int unsigned requests;
    requests = 0;
    for (int port = 0; port < PORTS; port++) requests += observed_requests[port];
    apb_expect(RECORDS_ADDRESS, '1, records_accepted, "RECORDS");
    apb_expect(REQUESTS_ADDRESS, '1, requests, "REQUESTS");
    if (!batches_unknown) apb_expect(BATCHES_ADDRESS, '1, observed_batches, "BATCHES");
    apb_read(STALLS_ADDRESS, stalls, 0, "STALLS");
  endtask

  task automatic check_drained();
    for (int port = 0; port < PORTS; port++) begin
      if (expected[port].size() != 0)
        fail($sformatf("port %0d: %0d predicted requests never came, first %s", port, expected[port].size(),
                       request_text(expected[port][0])));
      if (use_file && from_file[port].size() != 0)
        fail($sformatf("port %0d: %0d requests of the expected file never came", port, from_file[port].size()));
    end
  endtask

  function automatic int unsigned records_per_kcycle();
    if (!rate_started || last_accept_cycle <= rate_start_cycle) return 0;
    return (records_at_last_accept - rate_start_records) * 1000 / (last_accept_cycle - rate_start_cycle);
  endfunction

  `include "sae_tb_tests.svh"

  // Start
  int unsigned watchdog_ns;
  int expect_stalls;

  initial begin
    bit [31:0] stalls;

    errors = 0;
    cycle = 0;
    reset_edges = 0;
    select_value = SELECT_RESET;
    use_file = 0;
    loose = 0;
    batches_unknown = 0;
    longest_batch = 0;
    rate_started = 0;
    rate_starting = 0;
    rate_start_cycle = 0;
    rate_start_records = 0;
    last_accept_cycle = 0;
    records_at_last_accept = 0;
    predicted_batches = 0;
    observed_batches = 0;
    records_accepted = 0;
    slots_peak = 0;
    credit_latency_min = 4;
    credit_latency_max = 12;
    stall_per_mille = 0;
    stall_longest = 1;
    beat_wait_limit = 20000;
    expect_stalls = -1;
    release_edges = 0;
    core_known = 0;
    credit_hold = 0;
    credit_noise = 0;
    last_credit_cycle = 0;
    beats_at_reset = '0;
    cut_ports = '0;
    credit_in_flight = 0;
    requests_cut = 0;
    rst_n_fell = 0;
    presetn_fell = 0;
    rst_n_shortest = 1.0e9;
    presetn_shortest = 1.0e9;
    rst_n_pulses = 0;
    presetn_pulses = 0;
    background_run = 0;
    background_active = 0;
    select_open = 0;
    apb_done_time = 0;
    apb_done_waits = 0;
    for (int port = 0; port < PORTS; port++) begin
      first_closed[port] = 0;
      open_count[port] = 0;
      in_second[port] = 0;
      beat_seen[port] = 0;
      stall_left[port] = 0;
      predicted_requests[port] = 0;
      observed_requests[port] = 0;
      flush_covered[port] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    rst_n = test_name == "resets";
    presetn = test_name == "resets";
    host_valid = 1'b0;
    host_keep = '0;
    host_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    req_credit = '0;

    random_state = 32'h2545F491;
    foreach (test_name[i]) random_state = random_state * 33 + 32'(test_name[i]);
    if (random_state == 0) random_state = 1;

    // Power-up with both resets together for exactly the minimum of rst_n. The
    // design's own checks stay off until the resets have reached every register,
    // because the top's reset synchronizers start in a random state and can
    // release a tile for a cycle.
    $assertoff(0, dut);
    if (test_name == "resets") begin
      power_up_each_alone();
    end else begin
      repeat (RESET_SETTLE + 10) @(posedge clk);
      $asserton(0, dut);
      hold_reset(0, core_reset_ns());
      rst_n <= 1'b1;
      presetn <= 1'b1;
    end
    repeat (20) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "quarter": run_quarter();
      "uniform": run_uniform();
      "resets": run_resets();
      "flush": run_flush();
      "directed": run_replay("directed");
      "stream_order": run_replay("stream_order");
      "credits": run_credits();
      "apb": run_apb();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain, then compare the memory image and the counters
    host_idle(1);
    flush_and_wait();
    wait_idle();
    check_drained();
    check_image();
    check_counters(stalls);
    if (expect_stalls == 0 && stalls != 0) fail($sformatf("STALLS is %0d, but credits never ran short", stalls));
    if (expect_stalls == 1 && stalls == 0) fail("STALLS is 0, but the controller held credits back");

    report_figures(stalls);
    $display("resets: rst_n %0d pulses, shortest %0.3f ns; presetn %0d pulses, shortest %0.3f ns; %0d requests cut",
             rst_n_pulses, rst_n_shortest, presetn_pulses, presetn_shortest, requests_cut);
    $display("records %0d, requests %0d, batches %0d, peak slots %0d, cycles %0d",
             records_accepted, observed_requests.sum(), observed_batches, slots_peak, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 150000;
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0d ns", $time);
    $finish;
  end

endmodule
