// Unit testbench of sae_burst_former against a line-grouping reference.
`timescale 1ns / 1ps

module sae_burst_former_tb;

  typedef struct {
    logic [27:0]  addr;
    logic [15:0]  mask;
    logic [511:0] words;
    bit           batch_last;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [3:0]   keep;
    bit           last;
  } word_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bf_valid = 1'b0;
  logic [255:0] bf_data = '0;
  logic [3:0]   bf_keep = '0;
  logic         bf_end = 1'b0;
  logic         bf_pop;
  logic         req_valid;
  logic         req_last;
  logic [27:0]  req_addr;
  logic [15:0]  req_mask;
  logic [255:0] req_data;
  logic         req_credit = 1'b0;
  logic         bf_batch_sent;
  logic         bf_empty;
  logic         evt_request;
  logic         evt_stall;

  sae_burst_former #(.bf_depth(16)) dut (.*);

  always #0.5 clk = ~clk;

  // Stimulus and expectations
  word_t    words_to_send [$];
  request_t expected [$];
  int       errors = 0;
  int       requests_seen = 0;
  int       batches_seen = 0;
  int       stall_cycles = 0;
  longint   cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // One batch from line addresses and word masks, with random sums
  task automatic add_batch(input logic [27:0] lines [$], input logic [15:0] masks [$], input bit empty_end_word);
    logic [63:0] records [$];
    request_t    request;
    word_t       word;
    for (int n = 0; n < lines.size(); n++) begin
      request.addr = lines[n];
      request.mask = masks[n];
      request.words = '0;
      request.batch_last = (n == lines.size() - 1);
      for (int w = 0; w < 16; w++) begin
        if (masks[n][w]) begin
          logic [31:0] sum;
          sum = ($urandom_range(0, 7) == 0) ? 32'd0 : $urandom();
          request.words[32*w +: 32] = sum;
          records.push_back({lines[n], 4'(w), sum});
        end
      end
      expected.push_back(request);
    end
    for (int r = 0; r < records.size(); r += 4) begin
      word.data = '0;
      word.keep = '0;
      for (int lane = 0; lane < 4 && r + lane < records.size(); lane++) begin
        word.data[64*lane +: 64] = records[r + lane];
        word.keep[lane] = 1'b1;
      end
      word.last = (r + 4 >= records.size()) && !empty_end_word;
      words_to_send.push_back(word);
    end
    if (empty_end_word) begin
      word.data = '0;
      word.keep = '0;
      word.last = 1'b1;
      words_to_send.push_back(word);
    end
  endtask

  // Random batch of ascending lines with random masks
  logic [27:0] previous_line = 28'h123_4567;

  task automatic add_random_batch(input int line_count, input int density);
    logic [27:0] lines [$];
    logic [15:0] masks [$];
    logic [27:0] line;
    logic [15:0] mask;
    line = ($urandom_range(0, 3) == 0) ? previous_line : 28'($urandom_range(0, 1 << 20));
    for (int n = 0; n < line_count; n++) begin
      do begin
        mask = 16'($urandom());
        if (density == 0) begin
          mask = 16'(1) << $urandom_range(0, 15);
        end else if (density == 2) begin
          mask = mask | 16'($urandom());
        end
      end while (mask == 16'd0);
      lines.push_back(line);
      masks.push_back(mask);
      line = line + 28'($urandom_range(1, 40));
    end
    previous_line = lines[lines.size() - 1];
    add_batch(lines, masks, $urandom_range(0, 4) == 0);
  endtask

  // Workload batch of 256 records over 32 lines
  task automatic add_workload_batch();
    logic [27:0] lines [$];
    logic [15:0] masks [$];
    logic [15:0] line_mask [32];
    logic [27:0] base;
    base = 28'($urandom_range(0, 1 << 20)) & ~28'h1f;
    for (int n = 0; n < 32; n++) begin
      line_mask[n] = '0;
    end
    for (int r = 0; r < 256; r++) begin
      logic [4:0] line_index;
      line_index = 5'($urandom_range(0, 31));
      line_mask[line_index][$urandom_range(0, 15)] = 1'b1;
    end
    for (int n = 0; n < 32; n++) begin
      if (line_mask[n] != 16'd0) begin
        lines.push_back(base + 28'(n));
        masks.push_back(line_mask[n]);
      end
    end
    add_batch(lines, masks, 1'b0);
  endtask

  // Merger model counting free places
  int places = 16;
  int send_percent = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      places = 16;
      bf_valid <= 1'b0;
    end else begin
      places = places + (bf_pop ? 1 : 0);
      if (places > 0 && words_to_send.size() > 0 && $urandom_range(1, 100) <= send_percent) begin
        word_t word;
        word = words_to_send.pop_front();
        bf_valid <= 1'b1;
        bf_data <= word.data;
        bf_keep <= word.keep;
        bf_end <= word.last;
        places = places - 1;
      end else begin
        bf_valid <= 1'b0;
        bf_data <= 'x;
        bf_keep <= 'x;
        bf_end <= 1'bx;
      end
    end
  end

  // Controller model with 16 request slots
  int      credit_latency_min = 1;
  int      credit_latency_max = 1;
  int      slots_used = 0;
  longint  credit_due [$];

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

  // Request checker
  request_t current;
  bit       in_request = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (evt_stall) begin
        stall_cycles++;
      end
      if (in_request) begin
        if (!(req_valid && req_last)) begin
          fail("second beat missing");
        end else begin
          if (req_addr !== current.addr || req_mask !== current.mask) begin
            fail("address or mask changed on second beat");
          end
          if (req_data !== current.words[511:256]) begin
            fail($sformatf("line %h words 8-15 %h, expected %h", current.addr, req_data, current.words[511:256]));
          end
          if (bf_batch_sent !== current.batch_last) begin
            fail("bf_batch_sent wrong on second beat");
          end
          if (bf_batch_sent) begin
            batches_seen++;
          end
        end
        in_request = 1'b0;
      end else if (req_valid) begin
        if (req_last) begin
          fail("second beat without a first");
        end else if (expected.size() == 0) begin
          fail($sformatf("unexpected request for line %h", req_addr));
        end else begin
          current = expected.pop_front();
          requests_seen++;
          in_request = 1'b1;
          if (!evt_request) begin
            fail("evt_request missing on first beat");
          end
          if (req_addr !== current.addr || req_mask !== current.mask) begin
            fail($sformatf("line %h mask %h, expected line %h mask %h", req_addr, req_mask, current.addr, current.mask));
          end
          if (req_data !== current.words[255:0]) begin
            fail($sformatf("line %h words 0-7 %h, expected %h", current.addr, req_data, current.words[255:0]));
          end
        end
      end else begin
        if (evt_request) begin
          fail("evt_request without a first beat");
        end
      end
      if (bf_batch_sent && !(req_valid && req_last)) begin
        fail("bf_batch_sent without a second beat");
      end
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || words_to_send.size() > 0 || in_request || !bf_empty) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain timed out with %0d requests outstanding", expected.size()));
    end
    while (slots_used != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (!bf_empty || slots_used != 0) begin
      fail("not empty after drain");
    end
  endtask

  task automatic random_batches(input int count);
    for (int b = 0; b < count; b++) begin
      case ($urandom_range(0, 5))
        0: add_random_batch(1, 0);
        1: add_random_batch($urandom_range(1, 80), 0);
        2: add_random_batch($urandom_range(1, 40), 1);
        3: add_random_batch($urandom_range(1, 20), 2);
        4: add_workload_batch();
        default: add_random_batch($urandom_range(1, 64), $urandom_range(0, 2));
      endcase
    end
  endtask

  // Cycles from the first word of a batch to its last beat
  task automatic measure_workload(output longint cycles);
    longint start;
    int      batches_before;
    batches_before = batches_seen;
    add_workload_batch();
    start = cycle;
    while (batches_seen == batches_before) begin
      @(posedge clk);
    end
    cycles = cycle - start;
  endtask

  initial begin
    longint workload_fast;
    longint workload_worst;
    int     seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // Fast credits, full-rate and gapped merger
    credit_latency_min = 1;
    credit_latency_max = 2;
    send_percent = 100;
    random_batches(40);
    drain(200000);
    send_percent = 40;
    random_batches(40);
    drain(200000);

    // Slow credits
    credit_latency_min = 20;
    credit_latency_max = 150;
    send_percent = 100;
    random_batches(20);
    drain(400000);

    // The 32-cycle round trip at the top's port is 34 cycles here, one register each way
    credit_latency_min = 34;
    credit_latency_max = 34;
    random_batches(40);
    drain(400000);

    // Workload pattern
    credit_latency_min = 2;
    credit_latency_max = 2;
    measure_workload(workload_fast);
    drain(10000);
    credit_latency_min = 34;
    credit_latency_max = 34;
    measure_workload(workload_worst);
    drain(10000);

    $display("requests %0d, batches %0d, stall cycles %0d", requests_seen, batches_seen, stall_cycles);
    $display("workload last pass cycles, fast credits: %0d", workload_fast);
    $display("workload last pass cycles, 32-cycle credits: %0d", workload_worst);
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
