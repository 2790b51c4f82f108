// Test sequences of sae_tb, one task for each +test= value

  function automatic void set_credits(int latency_min, int latency_max, int stall_chance, int stall_max);
    credit_latency_min = latency_min;
    credit_latency_max = latency_max;
    stall_per_mille = stall_chance;
    stall_longest = stall_max;
  endfunction

  function automatic void shuffle_tiles(ref int order [PORTS]);
    int pick;
    int keep;
    for (int i = 0; i < PORTS; i++) order[i] = i;
    for (int i = PORTS - 1; i > 0; i--) begin
      pick = random_below(i + 1);
      keep = order[i];
      order[i] = order[pick];
      order[pick] = keep;
    end
  endfunction

  // Beat shapes
  task automatic dense_beat(int lines, bit [31:0] line_base);
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = tile_key(random_below(PORTS), line_base + random_below(lines), 4'(random_below(16)));
      addends[lane] = random_word();
    end
    host_beat(4'hF, beat_data(keys, addends));
  endtask

  task automatic tile_beat(int tile, int lines, bit [31:0] line_base);
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = tile_key(tile, line_base + random_below(lines), 4'(random_below(16)));
      addends[lane] = random_word();
    end
    host_beat(4'hF, beat_data(keys, addends));
  endtask

  task automatic partial_tile_beat(int tile, int lines, bit [31:0] line_base);
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    bit [3:0] keep;
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = tile_key(tile, line_base + random_below(lines), 4'(random_below(16)));
      addends[lane] = random_word();
    end
    keep = 4'(1 + random_below(14));
    host_beat(keep, beat_data(keys, addends));
  endtask

  task automatic sparse_beat(int lines, bit [31:0] line_base);
    bit [255:0] data;
    data = random_data();
    for (int lane = 0; lane < 4; lane++)
      data[64*lane+32 +: 32] = tile_key(random_below(PORTS), line_base + random_below(lines), 4'(random_below(16)));
    host_beat(4'(random_word()), data);
    if (random_below(4) == 0) host_idle(1 + random_below(6));
  endtask

  // Sustained workload
  // Credits return at the contract's worst case, 28 cycles after the first beat.
  // SELECT keeps its reset value 4, so a record's tile is key[6:4]. Each pair of
  // beats splits the eight tiles into two random groups of four, so every beat
  // addresses four different tiles and every tile gets two records in four beats.
  task automatic run_workload();
    bit [31:0] line_base [PORTS];
    int order [PORTS];
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    int tile;

    set_credits(CREDIT_ROUND_TRIP, CREDIT_ROUND_TRIP, 0, 1);
    for (int i = 0; i < PORTS; i++) line_base[i] = random_word() & 32'h00FF_FF00;

    for (int pair = 0; pair < 2048; pair++) begin
      shuffle_tiles(order);
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 4; lane++) begin
          tile = order[4*half + lane];
          keys[lane] = tile_key(tile, line_base[tile] + random_below(32), 4'(random_below(16)));
          addends[lane] = random_word();
        end
        host_beat(4'hF, beat_data(keys, addends));
      end
    end
  endtask

  // Quarter load, then idle
  task automatic run_quarter();
    bit [255:0] data;
    int lane;
    int unsigned start_cycle;

    set_credits(CREDIT_ROUND_TRIP, CREDIT_ROUND_TRIP, 0, 1);
    $display("FIGURE quarter_start_ns %0d", int'($realtime));
    start_cycle = cycle;

    for (int beat = 0; beat < 8192; beat++) begin
      data = random_data();
      lane = random_below(4);
      host_beat(4'(1 << lane), data);
    end
    host_idle(1);
    $display("FIGURE quarter_end_ns %0d", int'($realtime));
    $display("FIGURE quarter_records_per_kcycle %0d", 8192 * 1000 / (cycle - start_cycle));

    flush_and_wait();
    wait_idle();

    // Clock running, no traffic and no APB access
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    host_idle(3000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
  endtask

  // Uniform addresses at full rate
  task automatic run_uniform();
    set_credits(CREDIT_ROUND_TRIP, CREDIT_ROUND_TRIP, 0, 1);
    for (int beat = 0; beat < 4096; beat++) host_beat(4'hF, random_data());
  endtask

  // Resets
  bit background_run;
  bit background_active;

  task automatic host_background();
    background_active = 1;
    while (background_run) begin
      if (random_below(8) == 0) sparse_beat(64, 32'h3000);
      else dense_beat(64, 32'h3000);
    end
    @(negedge clk);
    host_valid <= 1'b0;
    background_active = 0;
  endtask

  // Power-up of +test=resets from whatever state the design starts in: first
  // presetn alone with the core never reset, then rst_n alone, each for
  // exactly its minimum. rst_n alone must clear both halves of the crossing.
  task automatic power_up_each_alone();
    bit [31:0] data;
    realtime asserted;

    @(negedge clk);
    presetn <= 1'b0;
    asserted = $realtime;
    hold_reset(asserted, APB_RESET_NS);
    presetn <= 1'b1;

    // An undecoded address fails whatever the core registers hold
    apb_read(12'h00C, data, 1, "undecoded address after an APB reset alone");

    @(negedge clk);
    rst_n <= 1'b0;
    asserted = $realtime;
    repeat (RESET_SETTLE + 10) @(posedge clk);
    $asserton(0, dut);
    hold_reset(asserted, core_reset_ns());
    rst_n <= 1'b1;
  endtask

  // REQUESTS is read before and after the first snapshot, which RECORDS takes
  task automatic check_reset_values(string when);
    apb_expect(SELECT_ADDRESS, '1, SELECT_RESET, {"SELECT ", when});
    apb_expect(FLUSH_ADDRESS, '1, 0, {"FLUSH ", when});
    apb_expect(STATUS_ADDRESS, '1, 32'h0000FF01, {"STATUS ", when});
    apb_expect(REQUESTS_ADDRESS, '1, 0, {"REQUESTS ", when});
    apb_expect(RECORDS_ADDRESS, '1, 0, {"RECORDS ", when});
    apb_expect(REQUESTS_ADDRESS, '1, 0, {"REQUESTS ", when});
    apb_expect(BATCHES_ADDRESS, '1, 0, {"BATCHES ", when});
    apb_expect(STALLS_ADDRESS, '1, 0, {"STALLS ", when});
  endtask

  // Each tile gets a flushed batch of about 64 lines, and host beats keep
  // coming behind it. Returns once six ports send and a credit is on its way.
  task automatic load_ports(bit [31:0] line_base);
    int waited;

    for (int beat = 0; beat < 16; beat++)
      for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 4096, line_base);
    flush_engine();

    background_run = 1;
    fork
      host_background();
    join_none

    waited = 0;
    do begin
      @(posedge clk);
      if (++waited > 3000) begin
        fail("the request ports never got busy");
        break;
      end
    end while ($countones(req_valid) < 6 || req_credit == 0);
  endtask

  // Each reset against busy request ports, with an APB transfer open. Kind 0
  // is rst_n alone, 1 presetn alone and 2 both. Offset moves the reset by one
  // cycle against the two beats of the requests.
  task automatic reset_against_traffic(int kind, int offset);
    bit [31:0] data;
    bit error;
    bit completed;
    int reads;
    realtime asserted;

    load_ports(32'h4000 + 32'h1000 * (2 * kind + offset));

    fork
      apb_transfer(0, kind == 0 ? RECORDS_ADDRESS : STATUS_ADDRESS, 0, data, error, completed);
      begin
        repeat (2) @(negedge pclk);
        repeat (1 + offset) @(negedge clk);
        asserted = $realtime;
        if (kind != 1) begin
          rst_n <= 1'b0;
          credit_noise = 1;
        end
        if (kind != 0) presetn <= 1'b0;
        background_run = 0;
        if (kind == 1) begin
          hold_reset(asserted, APB_RESET_NS);
        end else begin
          // Noise ends eight cycles before the release, so that no pulse is
          // still on its way when the reset ends
          repeat (56) @(posedge clk);
          credit_noise = 0;
          hold_reset(asserted, core_reset_ns());
        end
        rst_n <= 1'b1;
        presetn <= 1'b1;
      end
    join
    wait (!background_active);

    if (kind == 1) begin
      apb_expect(SELECT_ADDRESS, 32'h1F, select_value, "SELECT in the first access after an APB reset in traffic");
      wait_flush(reads);
      return;
    end

    if (kind == 0) check_open_transfer(completed, error, asserted);
    if (beats_at_reset == 0) fail("no request beat was in flight when rst_n fell");
    if (!credit_in_flight) fail("no credit was in flight when rst_n fell");

    // The cut flush and the snapshot are gone
    apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, "SELECT in the first access after a core reset in traffic");
    apb_expect(FLUSH_ADDRESS, 32'h1, 0, "FLUSH after a core reset in traffic");
    apb_expect(REQUESTS_ADDRESS, '1, 0, "REQUESTS after a core reset in traffic");

    check_credits_reset(32'h9000 + 32'h1000 * (2 * kind + offset));
  endtask

  // With credits held back, a batch of more than 16 lines in every tile lets
  // exactly 16 requests out of each port. The rest follow once credits return.
  task automatic check_credits_reset(bit [31:0] line_base);
    int reads;

    credit_hold = 1;
    for (int beat = 0; beat < 8; beat++)
      for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 4096, line_base);
    flush_engine();
    repeat (400) @(posedge clk);

    for (int port = 0; port < PORTS; port++) begin
      if (predicted_requests[port] <= SLOTS)
        fail($sformatf("port %0d: a batch of %0d requests does not reach the credit limit", port, predicted_requests[port]));
      else if (observed_requests[port] != SLOTS)
        fail($sformatf("port %0d: %0d requests left without a credit returned after the core reset, expected %0d",
                       port, observed_requests[port], SLOTS));
    end

    credit_hold = 0;
    wait_flush(reads);
  endtask

  // One SELECT write cut by a reset of the given kind. Counted from the falling
  // pclk edge that starts the setup phase, the reset falls after the given
  // numbers of falling pclk and then clk edges, or 0.1 ns after the rising
  // pclk edge that launches the write.
  task automatic cut_select_write(int kind, int pclk_steps, int clk_steps, bit past_launch,
                                  int value_before, int value_written, output bit performed);
    bit [31:0] data;
    bit [31:0] again;
    bit error;
    bit completed;
    realtime asserted;

    write_select(value_before);

    fork
      apb_transfer(1, SELECT_ADDRESS, 32'(value_written), data, error, completed);
      begin
        @(negedge pclk);
        repeat (pclk_steps) @(negedge pclk);
        if (past_launch) begin
          @(posedge pclk);
          #0.1;
        end
        repeat (clk_steps) @(negedge clk);
        asserted = $realtime;
        if (kind != 1) rst_n <= 1'b0;
        if (kind != 0) presetn <= 1'b0;
        hold_reset(asserted, kind == 1 ? APB_RESET_NS : core_reset_ns());
        rst_n <= 1'b1;
        presetn <= 1'b1;
      end
    join

    performed = 0;
    if (kind == 0) check_open_transfer(completed, error, asserted);

    if (kind == 1) begin
      // Performed before the reset or dropped, and never after it
      if (completed && error) fail("a valid SELECT write ended with pslverr before the APB reset");
      apb_read(SELECT_ADDRESS, data, 0, "SELECT in the first access after an APB reset");
      performed = data[4:0] == value_written;
      if (completed && !error && !performed)
        fail($sformatf("SELECT %0d after an APB reset, the completed write gave %0d", data[4:0], value_written));
      else if (!performed && data[4:0] != value_before)
        fail($sformatf("SELECT %0d after an APB reset, expected %0d or %0d", data[4:0], value_before, value_written));
      select_value = data[4:0];
      repeat (100) @(posedge clk);
      apb_read(SELECT_ADDRESS, again, 0, "SELECT later after an APB reset");
      if (again[4:0] != data[4:0])
        fail($sformatf("SELECT went from %0d to %0d after the APB reset, so the cut write was performed after it", data[4:0], again[4:0]));
    end else begin
      apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, "SELECT in the first access after a core reset");
      repeat (100) @(posedge clk);
      apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, "SELECT later, with no replay of the cut write");
    end
  endtask

  // A transfer set up while rst_n is low, in the first cycles after presetn
  // rises. presetn rises after a falling pclk edge, so the transfer's setup
  // phase ends on the second rising pclk edge after it, and rst_n rises the
  // given time after that edge. Both resets stay low longer than their minimums.
  task automatic setup_in_core_reset(bit write, realtime release_delay);
    bit [31:0] data;
    bit error;
    bit completed;
    bit core_low;
    realtime asserted;
    string access;
    string what;

    if (write) access = "SELECT write";
    else access = "STATUS read";
    what = $sformatf("%s set up in core reset after an APB reset, rst_n rising %0.1f ns after the setup end",
                     access, release_delay);

    // Core reset, with presetn low for its last part
    @(negedge clk);
    rst_n <= 1'b0;
    asserted = $realtime;
    hold_reset(asserted, core_reset_ns() - APB_RESET_NS);
    presetn <= 1'b0;
    asserted = $realtime;
    hold_reset(asserted, APB_RESET_NS);
    @(posedge pclk);
    @(negedge pclk);
    @(negedge clk);
    presetn <= 1'b1;

    // Transfer and core release
    fork
      apb_transfer(write, write ? SELECT_ADDRESS : STATUS_ADDRESS, 20, data, error, completed);
      begin
        @(negedge pclk);
        @(posedge pclk);
        core_low = !rst_n;
        #(release_delay);
        rst_n <= 1'b1;
      end
    join

    if (!completed) fail($sformatf("%s: dropped", what));
    else if (error != core_low)
      fail($sformatf("%s: pslverr %0d with rst_n %0d at the setup end", what, error, !core_low));
    if (completed && core_low && apb_done_waits > REFUSED_WAITS + APB_RELEASE_WAITS)
      fail($sformatf("%s: %0d wait states, expected at most %0d", what, apb_done_waits,
                     REFUSED_WAITS + APB_RELEASE_WAITS));

    apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, {"SELECT after a ", what});
  endtask

  task automatic run_resets();
    bit [31:0] data;
    realtime asserted;
    bit performed;
    int performed_count;
    realtime release_delays [6] = '{0.4, 2.4, 5.0, 9.6, PCLK_PERIOD + 2.4, 2 * PCLK_PERIOD + 2.4};

    check_reset_values("after each reset alone from the start state");

    set_credits(4, 40, 10, 20);
    write_select(9);

    // Mid-traffic
    reset_against_traffic(1, 0);
    for (int offset = 0; offset < 2; offset++) begin
      reset_against_traffic(0, offset);
      reset_against_traffic(2, offset);
    end
    if (requests_cut == 0) fail("no core reset cut a request after its first beat");

    flush_and_wait();
    wait_idle();

    // Accesses while the core is held in reset
    @(negedge clk);
    rst_n <= 1'b0;
    asserted = $realtime;
    repeat (3) @(posedge pclk);
    apb_write(SELECT_ADDRESS, 12, 1, "SELECT during core reset");
    apb_read(STATUS_ADDRESS, data, 1, "STATUS during core reset");
    hold_reset(asserted, core_reset_ns());
    rst_n <= 1'b1;
    apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, "SELECT after a write during core reset");

    // Accesses set up in core reset while the APB side leaves its reset, with
    // rst_n rising across the next pclk cycle and later
    foreach (release_delays[i]) begin
      setup_in_core_reset(1, release_delays[i]);
      setup_in_core_reset(0, release_delays[i]);
    end

    // Each reset asserted in each pclk cycle of one SELECT write; kind 0 is
    // the core reset, 1 the APB reset and 2 both. The core reset also moves
    // through the clk cycles inside the pclk cycle.
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 8; step++)
        cut_select_write(kind, step, kind == 1 ? 0 : (3 * step) % 10, 0, 5 + step, 20 + step, performed);

    // Each reset asserted on each falling clk edge from the third before the
    // rising pclk edge that flips the request toggle to the second after the
    // core performs the write. With the bench's clocks the toggle is sampled
    // 0.2 ns after that pclk edge and the write is performed two clk edges
    // later. Slot 3 falls between the pclk edge and the first clk edge. The
    // presetn sweep must see the write both dropped and performed, or it
    // missed the core's access.
    for (int kind = 0; kind < 3; kind++) begin
      performed_count = 0;
      for (int slot = 0; slot < 8; slot++) begin
        cut_select_write(kind, 0, slot < 3 ? slot + 3 : (slot == 3 ? 0 : slot + 2), slot == 3,
                         5 + slot, 20 + slot, performed);
        performed_count += int'(performed);
      end
      if (kind == 1 && (performed_count == 0 || performed_count == 8))
        fail($sformatf("APB reset sweep over the clk cycles of a write: %0d of 8 writes performed, expected both outcomes",
                       performed_count));
      if (kind == 1) $display("APB reset sweep over clk cycles: %0d of 8 cut writes performed", performed_count);
    end

    if (rst_n_shortest > core_reset_ns() + 0.0005 || presetn_shortest > APB_RESET_NS + 0.0005)
      fail($sformatf("shortest resets %0.3f and %0.3f ns, but each must be applied once at exactly its minimum",
                     rst_n_shortest, presetn_shortest));
  endtask

  // A transfer that is open when rst_n alone falls must end with pslverr. It may
  // still end normally within the three pclk edges that the APB side needs to
  // see the reset.
  task automatic check_open_transfer(bit completed, bit error, realtime asserted);
    if (!completed) fail("a transfer open at a core reset never ended");
    else if (!error && apb_done_time > asserted + 30.0)
      fail($sformatf("a transfer ended normally %0.1f ns after the core reset fell", apb_done_time - asserted));
  endtask

  // Flush edges
  task automatic run_flush();
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    int reads;

    expect_stalls = 0;

    // An empty engine completes the flush at once
    flush_engine();
    wait_flush(reads);
    if (reads > 2) fail($sformatf("a flush of an empty engine took %0d reads of FLUSH", reads));

    // One record
    keys[0] = tile_key(3, 32'h77, 4'd9);
    addends[0] = 32'h1234;
    host_beat(4'b0001, beat_data(keys, addends));
    flush_and_wait();

    // A tile's 256th record, then the marker right behind it
    for (int beat = 0; beat < 64; beat++) tile_beat(2, 16, 32'h500);
    flush_and_wait();

    // Every tile is filled to 252 records, and the eight beats that complete
    // the tiles go out in consecutive cycles while the FLUSH write crosses, so
    // the marker lands between two of them in one of the windows. Where it lands
    // is not known here, so the bench checks the memory image only.
    for (int window = 2; window < 20; window += 6) begin
      loose = 1;
      batches_unknown = 1;
      for (int beat = 0; beat < 63; beat++)
        for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 16, 32'h600);
      host_idle(1);
      fork
        apb_write(FLUSH_ADDRESS, 1, 0, "FLUSH against the 64th block");
        begin
          @(negedge pclk);
          repeat (window) @(posedge clk);
          for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 16, 32'h600);
          host_idle(1);
        end
      join
      wait_flush(reads);
      flush_and_wait();
      check_image();
      leave_loose();
    end

    // Beats accepted while a flush is in progress go to the next batches
    for (int beat = 0; beat < 150; beat++) dense_beat(64, 32'h900);
    flush_engine();
    for (int beat = 0; beat < 150; beat++) dense_beat(64, 32'h900);
    wait_flush(reads);

    // Markers behind finished work in each tile. First a marker closes a
    // partial batch while a full one still merges, so the flush must wait for
    // both. Then two full batches keep the fill buffer closed, and eight words
    // wait ahead of the marker in the fill writer's 16-entry queue. The batch of
    // 15 words moves that queue by 15 places, so that over the two rounds every
    // entry holds a waiting word.
    for (int tile = 0; tile < PORTS; tile++) begin
      for (int beat = 0; beat < 74; beat++) tile_beat(tile, 16, 32'hB00);
      partial_tile_beat(tile, 16, 32'hB00);
      flush_and_wait();

      for (int round = 0; round < 2; round++) begin
        for (int beat = 0; beat < 136; beat++) tile_beat(tile, 16, 32'hB40);
        partial_tile_beat(tile, 16, 32'hB40);
        flush_and_wait();

        if (round == 0) begin
          for (int beat = 0; beat < 14; beat++) tile_beat(tile, 16, 32'hB80);
          partial_tile_beat(tile, 16, 32'hB80);
          flush_and_wait();
        end
      end
    end

    // Batches that close on their 64th word and by a flush in turn, 34 in
    // every tile, each closing while the batch before it still owes its
    // requests. Every marker count is then written while the count of the
    // batch before it is still to be paid, so a write into the wrong batch's
    // count ends a flush early or never.
    for (int round = 0; round < 17; round++) begin
      for (int beat = 0; beat < 64; beat++)
        for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 16, 32'hD00);
      if (round > 0) wait_flush(reads);
      for (int beat = 0; beat < 40; beat++)
        for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 4096, 32'h8000);
      for (int tile = 0; tile < PORTS; tile++) partial_tile_beat(tile, 4096, 32'h8000);
      flush_engine();
    end
    wait_flush(reads);

    // Full batches, each followed by a flush that finds no new record, so
    // that its marker joins the batch that has just closed and still merges.
    // With 33 rounds the marker joins every entry of the counts in every tile.
    for (int round = 0; round < 33; round++) begin
      for (int beat = 0; beat < 64; beat++)
        for (int tile = 0; tile < PORTS; tile++) tile_beat(tile, 16, 32'hE00);
      flush_and_wait();
    end

    // Partial blocks in every tile, then a hot key just short of a batch
    for (int i = 0; i < 40; i++) sparse_beat(8, 32'hA00);
    flush_and_wait();
    keys[0] = tile_key(6, 32'h42, 4'd3);
    for (int lane = 1; lane < 4; lane++) keys[lane] = keys[0];
    for (int beat = 0; beat < 63; beat++) begin
      for (int lane = 0; lane < 4; lane++) addends[lane] = random_word();
      host_beat(4'hF, beat_data(keys, addends));
    end
    host_beat(4'b0111, beat_data(keys, addends));
    flush_and_wait();
  endtask

  function automatic void leave_loose();
    for (int port = 0; port < PORTS; port++) begin
      expected[port].delete();
      open_sum[port].delete();
      open_count[port] = 0;
      predicted_requests[port] = observed_requests[port];
    end
    loose = 0;
  endfunction

  // Directed cases written by the reference model
  task automatic run_replay(string name);
    string path;
    string verb;
    string rest;
    int file;
    int port;
    int value;
    bit [31:0] fields [9];
    bit [31:0] word;
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    request_t request;

    set_credits(4, 12, 0, 1);
    expect_stalls = 0;

    path = {"tests/cases/", name, ".expect"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%s", verb) == 1) begin
      if (verb != "req") begin
        fail($sformatf("%s: unknown line '%s'", path, verb));
        break;
      end
      request = '0;
      void'($fscanf(file, "%d %h %h", port, fields[0], fields[1]));
      request.addr = fields[0][27:0];
      request.mask = fields[1][15:0];
      for (int w = 0; w < 16; w++) begin
        void'($fscanf(file, "%h", word));
        request.data[32*w +: 32] = word;
      end
      from_file[port].push_back(request);
    end
    $fclose(file);
    use_file = 1;

    path = {"tests/cases/", name, ".case"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%s", verb) == 1) begin
      if (verb[0] == "#") begin
        void'($fgets(rest, file));
      end else if (verb == "beat") begin
        for (int i = 0; i < 9; i++) void'($fscanf(file, "%h", fields[i]));
        for (int lane = 0; lane < 4; lane++) begin
          keys[lane] = fields[1 + 2*lane];
          addends[lane] = fields[2 + 2*lane];
        end
        host_beat(4'(fields[0]), beat_data(keys, addends));
      end else if (verb == "empty") begin
        void'($fscanf(file, "%d", value));
        repeat (value) host_beat(4'h0, random_data());
      end else if (verb == "idle") begin
        void'($fscanf(file, "%d", value));
        host_idle(value);
      end else if (verb == "flush") begin
        flush_and_wait();
      end else if (verb == "select") begin
        void'($fscanf(file, "%d", value));
        host_idle(1);
        wait_idle();
        write_select(value);
      end else begin
        fail($sformatf("%s: unknown verb '%s'", path, verb));
        break;
      end
    end
    $fclose(file);
  endtask

  // Slow credits
  task automatic run_credits();
    bit [31:0] keys [4];
    bit [31:0] addends [4];

    set_credits(40, 300, 4, 400);
    expect_stalls = 1;
    for (int segment = 0; segment < 4; segment++) begin
      for (int beat = 0; beat < 300; beat++) begin
        if (random_below(6) == 0) sparse_beat(48, 32'hC00);
        else dense_beat(48, 32'hC00);
      end
      if (segment % 2 == 1) flush_and_wait();
    end

    // A full batch of nearly one line per record fills each port's input
    // queue, and a batch of three words closes behind it. Its last pass then
    // starts with no free place in the queue, and its reads get places one at
    // a time as the credits come back.
    set_credits(200, 300, 0, 1);
    for (int tile = 0; tile < PORTS; tile++)
      for (int beat = 0; beat < 64; beat++) tile_beat(tile, 4096, 32'h10000);
    for (int tile = 0; tile < PORTS; tile++)
      for (int beat = 0; beat < 3; beat++) tile_beat(tile, 4096, 32'h10000);
    flush_and_wait();

    // Again with a batch of four words in rising key order behind the full
    // one. Its first pass ends on stream B, so the last pass gives B the
    // first place, and as the places come back one at a time B gets the next
    // one too. The second B word must then wait for the first A word, whose
    // keys are all lower.
    for (int tile = 0; tile < PORTS; tile++)
      for (int beat = 0; beat < 64; beat++) tile_beat(tile, 4096, 32'h10000);
    for (int tile = 0; tile < PORTS; tile++)
      for (int beat = 0; beat < 4; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          keys[lane] = tile_key(tile, 32'h20000 + 32'(4 * beat + lane), 4'(lane));
          addends[lane] = random_word();
        end
        host_beat(4'hF, beat_data(keys, addends));
      end
    flush_and_wait();
  endtask

  // Registers
  task automatic run_apb();
    bit [31:0] data;
    bit [31:0] stalls;
    bit [31:0] requests_snapshot;
    bit [31:0] batches_snapshot;
    int reads;
    int bad_values [6] = '{0, 1, 2, 3, 30, 31};
    bit [11:0] undecoded [6] = '{12'h00C, 12'h020, 12'h040, 12'h100, 12'h400, 12'hFFC};
    bit [11:0] read_only [5] = '{STATUS_ADDRESS, RECORDS_ADDRESS, REQUESTS_ADDRESS, BATCHES_ADDRESS, STALLS_ADDRESS};

    // Reset values
    apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, "SELECT at reset");
    apb_expect(FLUSH_ADDRESS, 32'h1, 0, "FLUSH at reset");
    wait_idle();

    // SELECT range
    foreach (bad_values[i]) begin
      apb_write(SELECT_ADDRESS, 32'(bad_values[i]), 1, $sformatf("SELECT %0d", bad_values[i]));
      apb_expect(SELECT_ADDRESS, 32'h1F, SELECT_RESET, "SELECT after a refused write");
    end
    write_select(29);
    write_select(4);

    // Undecoded addresses and read-only registers
    foreach (undecoded[i]) begin
      apb_read(undecoded[i], data, 1, $sformatf("undecoded %03h", undecoded[i]));
      apb_write(undecoded[i], random_word(), 1, $sformatf("undecoded %03h", undecoded[i]));
    end
    foreach (read_only[i]) apb_write(read_only[i], random_word(), 1, $sformatf("read-only %03h", read_only[i]));
    apb_expect(SELECT_ADDRESS, 32'h1F, 4, "SELECT after refused writes elsewhere");
    write_select(11);

    // A FLUSH write of 0 flushes nothing
    for (int beat = 0; beat < 20; beat++) sparse_beat(64, 32'h1000);
    host_idle(1);
    apb_write(FLUSH_ADDRESS, 0, 0, "FLUSH 0 with records held");
    host_idle(600);
    apb_expect(STATUS_ADDRESS, 32'h1, 0, "STATUS.idle with records held");

    // SELECT written while busy. The credits turn slow here, so that the
    // flushed batches of about 60 lines each must wait for credits.
    set_credits(150, 250, 0, 1);
    fork
      for (int beat = 0; beat < 500; beat++) dense_beat(64, 32'h1100);
      begin
        repeat (150) @(posedge clk);
        apb_write(SELECT_ADDRESS, 7, 1, "SELECT while busy");
        apb_expect(SELECT_ADDRESS, 32'h1F, 11, "SELECT after a write while busy");
        apb_expect(STATUS_ADDRESS, 32'h1, 0, "STATUS.idle while busy");
      end
    join
    host_idle(1);

    // A second flush while the first is in progress
    flush_engine();
    apb_write(FLUSH_ADDRESS, 1, 1, "FLUSH while a flush is in progress");
    apb_expect(FLUSH_ADDRESS, 32'h1, 1, "FLUSH in progress");
    apb_expect(STATUS_ADDRESS, 32'h3, 32'h2, "STATUS during a flush");
    apb_write(FLUSH_ADDRESS, 0, 0, "FLUSH 0 during a flush");
    wait_flush(reads);
    wait_idle();
    set_credits(4, 12, 0, 1);

    // Counter snapshot: only a read of RECORDS takes a new one
    check_counters(stalls);
    requests_snapshot = observed_requests.sum();
    batches_snapshot = observed_batches;
    if (stalls == 0) fail("STALLS is 0 after the controller held credits back");
    for (int beat = 0; beat < 100; beat++) dense_beat(16, 32'h1200);
    flush_and_wait();
    wait_idle();
    apb_expect(REQUESTS_ADDRESS, '1, requests_snapshot, "REQUESTS from the old snapshot");
    apb_expect(BATCHES_ADDRESS, '1, batches_snapshot, "BATCHES from the old snapshot");
    apb_expect(STALLS_ADDRESS, '1, stalls, "STALLS from the old snapshot");

    select_race();
  endtask

  // SELECT write against one host record
  // The beat is offered 0 to 27 clk cycles after a falling edge of pclk, and the
  // write starts its setup phase on the next one, so the beat steps across the
  // core strobe of the write one cycle at a time. Whatever the write returned,
  // the request must leave the port that the select left in force gives.
  task automatic select_race();
    bit [31:0] keys [4];
    bit [31:0] addends [4];
    bit [31:0] rdata;
    bit error;
    bit completed;
    int new_select;
    string outcome;
    int port;
    int sent;
    int unsigned requests_before [PORTS];
    int refused;
    int performed;

    refused = 0;
    performed = 0;
    for (int offset = 0; offset < 28; offset++) begin
      new_select = select_value == 11 ? 4 : 11;

      // The tile under SELECT 4 (key[6:4]) always differs from the one under SELECT 11 (key[13:11])
      keys = '{default: 0};
      addends = '{default: 0};
      keys[0] = {16'h2000 + 16'(offset), 2'b00, 3'(offset + 3), 4'b0000, 3'(offset), 4'(offset)};
      addends[0] = random_word();

      // Race
      select_open = 1;
      @(negedge pclk);
      fork
        apb_transfer(1, SELECT_ADDRESS, 32'(new_select), rdata, error, completed);
        begin
          repeat (offset) @(posedge clk);
          host_beat(4'b0001, beat_data(keys, addends));
          host_idle(0);
        end
      join
      select_open = 0;

      // Scoreboard under the select in force
      if (!completed) fail($sformatf("SELECT %0d at offset %0d: dropped", new_select, offset));
      if (completed && !error) begin
        select_value = new_select;
        outcome = "OKAY";
        performed++;
      end else begin
        outcome = "with pslverr";
        refused++;
      end
      apb_expect(SELECT_ADDRESS, 32'h1F, 32'(select_value), $sformatf("SELECT after the race at offset %0d", offset));
      while (deferred_keep.size() != 0) accept_beat(deferred_keep.pop_front(), deferred_data.pop_front());

      // Port check
      port = tile_of(keys[0]);
      requests_before = observed_requests;
      flush_and_wait();
      wait_idle();
      for (int p = 0; p < PORTS; p++) begin
        sent = int'(observed_requests[p] - requests_before[p]);
        if (sent != (p == port ? 1 : 0))
          fail($sformatf("SELECT %0d at offset %0d ended %s, so key %08h belongs to port %0d, but port %0d sent %0d requests",
                         new_select, offset, outcome, keys[0], port, p, sent));
      end
    end

    // Both outcomes, or the sweep missed the strobe
    if (refused == 0 || performed == 0)
      fail($sformatf("SELECT race: %0d writes refused and %0d performed, the sweep must see both", refused, performed));
    $display("SELECT race: %0d writes refused, %0d performed", refused, performed);
  endtask

  // Mixed traffic with random selects, credits and flush points
  task automatic run_random();
    int lines;
    int kind;
    int beats;
    int reads;
    int tile;
    bit [31:0] line_base;
    bit [31:0] hot [3];
    bit [31:0] keys [4];
    bit [31:0] addends [4];

    for (int segment = 0; segment < 12; segment++) begin
      if (random_below(3) == 0) begin
        host_idle(1);
        flush_and_wait();
        wait_idle();
        write_select(4 + random_below(26));
      end

      case (random_below(3))
        0: set_credits(2, 10, 0, 1);
        1: set_credits(CREDIT_ROUND_TRIP, CREDIT_ROUND_TRIP, 0, 1);
        default: set_credits(30, 150, 5, 100);
      endcase

      lines = 1 + random_below(64);
      line_base = random_word() & 32'h000F_FF00;
      kind = random_below(4);
      beats = 100 + random_below(300);
      tile = random_below(PORTS);
      for (int i = 0; i < 3; i++) hot[i] = tile_key(random_below(PORTS), line_base + i, 4'(random_below(16)));

      for (int beat = 0; beat < beats; beat++) begin
        case (kind)
          0: dense_beat(lines, line_base);
          1: sparse_beat(lines, line_base);
          2: tile_beat(tile, lines, line_base);
          default: begin
            for (int lane = 0; lane < 4; lane++) begin
              keys[lane] = hot[random_below(3)];
              addends[lane] = random_word();
            end
            host_beat(4'(random_word()), beat_data(keys, addends));
          end
        endcase
      end

      if (random_below(2) == 0) begin
        flush_engine();
        for (int beat = 0; beat < random_below(40); beat++) dense_beat(lines, line_base);
        wait_flush(reads);
      end
    end
  endtask

  // Figures
  task automatic report_figures(bit [31:0] stalls);
    $display("STALLS %0d", stalls);
    case (test_name)
      // batch_cycles is taken at the ports, from the edge that accepts the beat
      // carrying a batch's 256th record to the edge of its last request beat.
      // It includes the front end and any wait for a buffer, so it bounds the
      // batch time from above. Batches closed by a flush are left out.
      "workload": begin
        $display("FIGURE batch_cycles %0d", longest_batch);
        $display("FIGURE records_per_kcycle %0d", records_per_kcycle());
        check_batch_time();
      end
      "uniform": begin
        $display("FIGURE uniform_records_per_kcycle %0d", records_per_kcycle());
        if (records_per_kcycle() < 1500)
          fail($sformatf("uniform rate %0d records per 1,000 cycles, below the 1,500 floor", records_per_kcycle()));
      end
      "stream_order": begin
        $display("FIGURE stream_order_batch_cycles %0d", longest_batch);
        check_batch_time();
      end
      default: ;
    endcase
  endtask

  // Every batch of 256 records must be done within 480 cycles. The figure
  // also holds the front end, so it can only overstate the batch.
  function automatic void check_batch_time();
    if (longest_batch > BATCH_CYCLES)
      fail($sformatf("a full batch took %0d cycles, above %0d", longest_batch, BATCH_CYCLES));
  endfunction
