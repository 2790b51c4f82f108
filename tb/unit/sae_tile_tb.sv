// Unit testbench of sae_tile with behavioral run buffers, a credit controller and a reference.
`timescale 1ns / 1ps

module sae_tile_tb;

  typedef struct {
    logic [27:0]  addr;
    logic [15:0]  mask;
    logic [511:0] words;
    bit           batch_last;
  } request_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;
  logic [3:0]   in_keep = 4'd0;
  logic [255:0] in_data = '0;
  logic         flush = 1'b0;
  logic         in_room;
  logic         flush_done;
  logic         idle;
  logic         fill_en;
  logic [5:0]   fill_addr;
  logic [255:0] fill_data;
  logic         mrd_en;
  logic [5:0]   mrd_addr;
  logic [255:0] mrd_data;
  logic         mwr_en;
  logic [5:0]   mwr_addr;
  logic [255:0] mwr_data;
  logic [1:0]   role_fill;
  logic [1:0]   role_read;
  logic [1:0]   role_write;
  logic         req_valid;
  logic         req_last;
  logic [27:0]  req_addr;
  logic [15:0]  req_mask;
  logic [255:0] req_data;
  logic         req_credit = 1'b0;
  logic         evt_request;
  logic         evt_batch;
  logic         evt_stall;

  sae_tile dut (.*);

  always #0.5 clk = ~clk;

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Run buffers
  logic [255:0] buffer [3][64];
  logic [255:0] read_out [3];

  assign mrd_data = read_out[role_read];

  always @(posedge clk) begin
    if (rst_n) begin
      if (role_fill == role_read || role_fill == role_write || role_read == role_write
          || role_fill > 2'd2 || role_read > 2'd2 || role_write > 2'd2) begin
        fail($sformatf("roles %0d %0d %0d are no permutation", role_fill, role_read, role_write));
      end
    end
    for (int b = 0; b < 3; b++) begin
      if (fill_en && role_fill == 2'(b)) begin
        buffer[b][fill_addr] <= fill_data;
      end else if (mwr_en && role_write == 2'(b)) begin
        buffer[b][mwr_addr] <= mwr_data;
      end else if (mrd_en && role_read == 2'(b)) begin
        read_out[b] <= buffer[b][mrd_addr];
      end
    end
  end

  // Reference batches of 256 records or up to a marker
  request_t    expected [$];
  logic [63:0] batch_records [$];
  longint      requests_pushed = 0;
  longint      marker_need [$];
  int          markers = 0;

  task automatic close_batch();
    logic [31:0] sums [logic [31:0]];
    logic [31:0] key;
    request_t    request;
    bit          open;
    if (batch_records.size() == 0) begin
      return;
    end
    foreach (batch_records[r]) begin
      key = batch_records[r][63:32];
      if (sums.exists(key)) begin
        sums[key] = sums[key] + batch_records[r][31:0];
      end else begin
        sums[key] = batch_records[r][31:0];
      end
    end
    open = 1'b0;
    void'(sums.first(key));
    do begin
      if (open && key[31:4] != request.addr) begin
        expected.push_back(request);
        requests_pushed++;
        open = 1'b0;
      end
      if (!open) begin
        request.addr = key[31:4];
        request.mask = '0;
        request.words = '0;
        request.batch_last = 1'b0;
        open = 1'b1;
      end
      request.mask[key[3:0]] = 1'b1;
      request.words[32*key[3:0] +: 32] = sums[key];
    end while (sums.next(key) != 0);
    request.batch_last = 1'b1;
    expected.push_back(request);
    requests_pushed++;
    batch_records.delete();
  endtask

  task automatic take_record(input logic [63:0] record);
    batch_records.push_back(record);
    if (batch_records.size() == 256) begin
      close_batch();
    end
  endtask

  task automatic take_marker();
    close_batch();
    marker_need.push_back(requests_pushed);
    markers++;
  endtask

  // Host side, with five beats in flight after in_room falls
  logic [4:0] room_history = '0;
  bit         host_enable = 1'b0;
  int         beat_percent = 50;
  int         beat_period = 0;
  int         keep_mode = 0;
  int         key_mode = 0;
  int         flush_percent = 0;
  logic [27:0] key_base = 28'h0001000;
  longint     last_record_cycle = 0;
  longint     records_sent = 0;

  always @(posedge clk) begin
    room_history <= {room_history[3:0], in_room};
  end

  function automatic logic [31:0] make_key();
    case (key_mode)
      0: return {key_base + 28'($urandom_range(0, 3)), 4'($urandom_range(0, 15))};
      1: return {key_base + 28'($urandom_range(0, 31)), 4'($urandom_range(0, 15))};
      2: return $urandom();
      3: return {key_base, 4'd5};
      default: return {key_base + 28'($urandom_range(0, 255)), 4'($urandom_range(0, 15))};
    endcase
  endfunction

  function automatic logic [3:0] make_keep();
    logic [3:0] keep;
    case (keep_mode)
      0: keep = 4'($urandom());
      1: keep = 4'hf;
      2: keep = 4'd1 << $urandom_range(0, 3);
      3: begin
        keep = 4'd1 << $urandom_range(0, 3);
        keep = keep | (4'd1 << $urandom_range(0, 3));
      end
      default: begin
        keep = 4'b0011 << (2 * $urandom_range(0, 1));
      end
    endcase
    return keep;
  endfunction

  always @(posedge clk) begin
    logic [3:0]   keep;
    logic [255:0] data;
    logic [63:0]  record;
    bit           mark;
    keep = 4'd0;
    mark = 1'b0;
    data = in_data;
    if (rst_n && host_enable && room_history[4]) begin
      if (beat_period > 0 ? cycle % longint'(beat_period) == 0 : $urandom_range(1, 100) <= beat_percent) begin
        keep = make_keep();
      end
      for (int lane = 0; lane < 4; lane++) begin
        record = {make_key(), ($urandom_range(0, 3) == 0) ? 32'($urandom_range(0, 3)) : $urandom()};
        if (keep[lane]) begin
          data[64*lane +: 64] = record;
          take_record(record);
          records_sent++;
          last_record_cycle = cycle;
        end
      end
      if ($urandom_range(1, 1000) <= flush_percent) begin
        mark = 1'b1;
        take_marker();
      end
    end
    in_keep <= keep;
    in_data <= data;
    flush <= mark;
  end

  // Controller model with 16 request slots
  int     credit_latency_min = 1;
  int     credit_latency_max = 2;
  int     slots_used = 0;
  longint credit_due [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      slots_used = 0;
      credit_due.delete();
      req_credit <= 1'b0;
    end else begin
      if (req_valid && !req_last) begin
        if (slots_used == 16) begin
          fail("controller slot overflow");
        end
        slots_used++;
        credit_due.push_back(cycle + longint'($urandom_range(credit_latency_min, credit_latency_max)));
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        void'(credit_due.pop_front());
        slots_used--;
        req_credit <= 1'b1;
      end else begin
        req_credit <= 1'b0;
      end
    end
  end

  // Request and flush checker
  request_t current;
  bit       in_request = 1'b0;
  longint   requests_seen = 0;
  int       flushes_done = 0;
  int       batches_seen = 0;
  int       batches_sent = 0;
  int       stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_request) begin
        if (!(req_valid && req_last)) begin
          fail("second beat missing");
        end else if (req_addr !== current.addr || req_mask !== current.mask || req_data !== current.words[511:256]) begin
          fail($sformatf("line %h second beat differs from the reference", current.addr));
        end
        if (current.batch_last) begin
          batches_sent++;
        end
        in_request = 1'b0;
      end else if (req_valid) begin
        if (req_last) begin
          fail("second beat without a first");
        end else if (expected.size() == 0) begin
          fail($sformatf("request for line %h that the reference does not hold", req_addr));
        end else begin
          current = expected.pop_front();
          requests_seen++;
          in_request = 1'b1;
          if (!evt_request) begin
            fail("evt_request missing on a first beat");
          end
          if (req_addr !== current.addr || req_mask !== current.mask) begin
            fail($sformatf("line %h mask %h, expected line %h mask %h", req_addr, req_mask, current.addr, current.mask));
          end else if (req_data !== current.words[255:0]) begin
            fail($sformatf("line %h first beat data differs from the reference", req_addr));
          end
        end
      end
      if (evt_request && !(req_valid && !req_last)) begin
        fail("evt_request without a first beat");
      end
      if (evt_batch) begin
        batches_seen++;
      end
      if (evt_stall) begin
        stall_cycles++;
      end
      if (flush_done) begin
        flushes_done++;
        if (marker_need.size() == 0) begin
          fail("flush_done without a marker");
        end else if (requests_seen < marker_need.pop_front()) begin
          fail("flush_done before the covered requests were sent");
        end
      end
      if (idle && (batch_records.size() > 0 || expected.size() > 0 || in_request) && cycle > last_record_cycle + 4) begin
        fail("idle while records are held");
      end
      if (scan_out !== 2'b00) begin
        fail("scan_out not tied low");
      end
    end
  end

  // Batch time from the first read of the first pass to the last request beat
  longint first_read [$];
  bit     read_armed = 1'b0;
  longint batch_time_max = 0;
  bit     measuring = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_read.delete();
      read_armed = 1'b0;
    end else begin
      if (dut.merge_start) begin
        read_armed = 1'b1;
      end
      if (read_armed && mrd_en) begin
        first_read.push_back(cycle);
        read_armed = 1'b0;
      end
      if (dut.bf_batch_sent && first_read.size() > 0) begin
        longint time_taken;
        time_taken = cycle - first_read.pop_front() + 1;
        if (measuring && time_taken > batch_time_max) begin
          batch_time_max = time_taken;
        end
      end
    end
  end

  task automatic settle(input int limit);
    int waited;
    host_enable = 1'b0;
    waited = 0;
    while (!(idle && expected.size() == 0 && !in_request && marker_need.size() == 0 && slots_used == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("tile did not settle: %0d requests and %0d markers outstanding, %0d records open, idle %b",
                     expected.size(), marker_need.size(), batch_records.size(), idle));
    end
  endtask

  // Stimulus settings change on the falling edge, away from the driver
  task automatic run_phase(input int cycles, input int beats, input int keep_kind, input int key_kind, input int flushes);
    @(negedge clk);
    beat_percent = beats;
    keep_mode = keep_kind;
    key_mode = key_kind;
    flush_percent = flushes;
    key_base = 28'($urandom_range(0, 1 << 24));
    host_enable = 1'b1;
    repeat (cycles) @(negedge clk);
    host_enable = 1'b0;
    flush_percent = 0;
  endtask

  // Close the open batch with one marker and wait for everything to drain
  task automatic flush_and_settle(input int limit);
    int markers_before;
    markers_before = markers;
    @(negedge clk);
    beat_percent = 0;
    flush_percent = 1000;
    host_enable = 1'b1;
    while (markers == markers_before) begin
      @(negedge clk);
    end
    host_enable = 1'b0;
    flush_percent = 0;
    settle(limit);
  endtask

  // Reset in mid-traffic drops everything in flight
  task automatic reset_in_traffic(input int busy_cycles);
    run_phase(busy_cycles, 80, 0, 1, 10);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (64) @(negedge clk);
    expected.delete();
    batch_records.delete();
    marker_need.delete();
    markers = flushes_done;
    requests_seen = requests_pushed;
    batches_seen = batches_sent;
    in_request = 1'b0;
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Flush on an empty tile completes at once
    flush_and_settle(200);

    // Random traffic with folds and random flushes, fast credits
    run_phase(6000, 60, 0, 0, 20);
    run_phase(6000, 80, 0, 2, 5);
    flush_and_settle(20000);

    // One tile takes every record of every beat
    run_phase(4000, 100, 1, 4, 0);
    flush_and_settle(20000);

    // Hot key, then single records with idle cycles between them
    run_phase(2000, 100, 1, 3, 0);
    run_phase(2000, 10, 2, 1, 30);
    flush_and_settle(20000);

    // Back-to-back markers, then one record and a marker
    flush_and_settle(200);
    flush_and_settle(200);
    run_phase(1, 100, 2, 1, 1000);
    settle(2000);

    // Three markers that close nothing wait on the batch closed just before them
    run_phase(40, 100, 1, 1, 0);
    run_phase(1, 100, 1, 1, 1000);
    run_phase(3, 0, 1, 1, 1000);
    settle(2000);

    // Slow credits
    credit_latency_min = 20;
    credit_latency_max = 150;
    run_phase(6000, 60, 0, 1, 10);
    flush_and_settle(100000);

    // Reset while batches are merging and requests are waiting on credits
    reset_in_traffic(1500);
    run_phase(3000, 60, 0, 1, 10);
    flush_and_settle(100000);
    credit_latency_min = 1;
    credit_latency_max = 2;
    reset_in_traffic(700);
    flush_and_settle(20000);

    // Workload at the worst-case credit round trip (32 cycles at the top's port, 34 here)
    credit_latency_min = 34;
    credit_latency_max = 34;
    measuring = 1'b1;
    beat_period = 4;
    run_phase(8000, 25, 4, 1, 0);
    beat_period = 0;
    measuring = 1'b0;
    flush_and_settle(20000);

    $display("records %0d, requests %0d, batches %0d, markers %0d, flushes done %0d, stall cycles %0d",
             records_sent, requests_seen, batches_seen, markers, flushes_done, stall_cycles);
    $display("workload batch_cycles %0d", batch_time_max);
    if (flushes_done != markers) begin
      fail("flush_done count differs from the markers");
    end
    if (batches_seen != batches_sent) begin
      fail($sformatf("%0d evt_batch pulses for %0d batches", batches_seen, batches_sent));
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
