// Unit testbench of the merger
`timescale 1ns / 1ps

module sae_merger_tb;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         merge_start = 1'b0;
  logic [6:0]   merge_words = '0;
  logic         merge_swap;
  logic         merge_done;
  logic         merge_busy;
  logic         mrd_en;
  logic [5:0]   mrd_addr;
  logic [255:0] mrd_data;
  logic         mwr_en;
  logic [5:0]   mwr_addr;
  logic [255:0] mwr_data;
  logic         bf_valid;
  logic [255:0] bf_data;
  logic [3:0]   bf_keep;
  logic         bf_end;
  logic         bf_pop;

  always #0.5 clk = !clk;

  sae_merger dut (.*);

  int cycle;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // memory pair with role swap
  logic [255:0] memory [2][64];
  int           read_role;
  logic [255:0] read_data;
  int           swap_cycle;

  assign mrd_data = read_data;

  always @(negedge clk) if (merge_swap) swap_cycle <= cycle;

  always @(posedge clk) begin
    if (mrd_en) read_data <= memory[read_role][mrd_addr];
    if (mwr_en) memory[1 - read_role][mwr_addr] <= mwr_data;
    if ((mrd_en || mwr_en) && cycle == swap_cycle)
      fail("access in the swap cycle");
    // The old source is filled with junk on a swap, so that a read of a
    // stale word shows up as a wrong record.
    if (merge_swap) begin
      read_role <= 1 - read_role;
      for (int address = 0; address < 64; address++)
        memory[read_role][address] <= {8{$urandom()}};
    end
  end

  // batch generator
  typedef logic [255:0] word_t;
  typedef struct {
    logic [31:0] key;
    logic [31:0] addend;
  } record_t;

  function automatic word_t make_word(logic [31:0] keys[$], logic [31:0] addends[$]);
    word_t word;
    int    count = keys.size();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < count) word[64*lane +: 64] = {keys[lane], addends[lane]};
      else word[64*lane +: 64] = {keys[count - 1], 32'd0};
    end
    return word;
  endfunction

  // Records of a word: distinct sorted keys from [base, base + span).
  function automatic word_t random_word(int base, int span, int real_count);
    logic [31:0] keys[$];
    logic [31:0] addends[$];
    logic [31:0] chosen[$];
    while (chosen.size() < real_count) begin
      logic [31:0] key = 32'(base) + 32'($urandom_range(span - 1));
      bit fresh = 1;
      foreach (chosen[index]) if (chosen[index] == key) fresh = 0;
      if (fresh) chosen.push_back(key);
    end
    chosen.sort();
    foreach (chosen[index]) begin
      keys.push_back(chosen[index]);
      addends.push_back($urandom());
    end
    return make_word(keys, addends);
  endfunction

  // reference: sort and fold
  record_t expected[$][$];

  function automatic void add_reference(word_t words[$]);
    logic [31:0] sums[logic [31:0]];
    record_t     result[$];
    foreach (words[index]) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] key = words[index][64*lane+32 +: 32];
        logic [31:0] addend = words[index][64*lane +: 32];
        if (sums.exists(key)) sums[key] = sums[key] + addend;
        else sums[key] = addend;
      end
    end
    foreach (sums[key]) result.push_back('{key, sums[key]});
    expected.push_back(result);
  endfunction

  // burst former model
  word_t     queue_data[$];
  logic [3:0] queue_keep[$];
  bit        queue_end[$];
  int        pop_period = 1;
  int        pop_percent = 100;
  int        received = 0;
  int        batches_checked = 0;
  logic [31:0] last_key;
  bit        any_key = 0;
  int        end_cycle;

  task automatic check_word(word_t word, logic [3:0] keep, bit last);
    if (expected.size() == 0) begin
      fail("word with no batch expected");
      return;
    end
    if (!(keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}) && !(keep == 4'b0000 && last))
      fail($sformatf("keep %b is not a prefix", keep));
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[lane]) begin
        record_t got = '{word[64*lane+32 +: 32], word[64*lane +: 32]};
        if (any_key && got.key <= last_key) fail($sformatf("key %h after %h", got.key, last_key));
        last_key = got.key;
        any_key = 1;
        if (received >= expected[0].size()) fail($sformatf("extra record %h", got.key));
        else if (got != expected[0][received])
          fail($sformatf("record %0d is %h:%h, expected %h:%h", received, got.key, got.addend,
                         expected[0][received].key, expected[0][received].addend));
        received++;
      end
    end
    if (last) begin
      if (received != expected[0].size())
        fail($sformatf("batch ended after %0d of %0d records", received, expected[0].size()));
      void'(expected.pop_front());
      received = 0;
      any_key = 0;
      batches_checked++;
    end
  endtask

  always @(posedge clk) begin
    if (bf_pop) begin
      check_word(queue_data.pop_front(), queue_keep.pop_front(), queue_end.pop_front());
    end
    if (bf_valid) begin
      queue_data.push_back(bf_data);
      queue_keep.push_back(bf_keep);
      queue_end.push_back(bf_end);
      if (queue_data.size() > 16) fail("burst-queue overflow");
      if (bf_end) end_cycle <= cycle;
    end
    bf_pop <= queue_data.size() > 0 && (cycle % pop_period == 0) && ($urandom_range(99) < pop_percent);
  end

  // pass measurement
  int pass_index;
  int pass_reads[8];
  int first_read[8];
  int last_read[8];
  int last_write[8];
  int swap_at[8];
  int start_cycle;
  int done_cycle;

  always @(posedge clk) begin
    if (merge_start) begin
      pass_index <= 0;
      foreach (pass_reads[index]) pass_reads[index] <= 0;
      start_cycle <= cycle;
    end else begin
      if (mrd_en) begin
        if (pass_reads[pass_index] == 0) first_read[pass_index] <= cycle;
        pass_reads[pass_index] <= pass_reads[pass_index] + 1;
        last_read[pass_index] <= cycle;
      end
      if (mwr_en) last_write[pass_index] <= cycle;
      if (merge_swap) begin
        swap_at[pass_index] <= cycle;
        pass_index <= pass_index + 1;
      end
    end
    if (merge_done) done_cycle <= cycle;
  end

  // one batch, started from idle
  int batch_cycles;

  task automatic run_batch(string name, word_t words[$], bit report);
    int count = words.size();
    int limit;
    foreach (words[address]) memory[read_role][address] = words[address];
    for (int address = 0; address < 64; address++) memory[1 - read_role][address] = {8{$urandom()}};
    add_reference(words);
    @(negedge clk);
    merge_start = 1'b1;
    merge_words = 7'(count);
    @(negedge clk);
    merge_start = 1'b0;
    limit = cycle + 20000;
    while (batches_checked == 0 || expected.size() != 0) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: no end of batch (hang)", name));
        expected.delete();
        break;
      end
    end
    batches_checked = 0;
    repeat (4) @(negedge clk);
    if (merge_busy) fail($sformatf("%s: busy after the batch", name));
    if (dut.places != 16) fail($sformatf("%s: %0d burst-queue places after the batch", name, dut.places));
    batch_cycles = end_cycle - first_read[0] + 1;
    if (report) begin
      $display("BATCH %-14s words %2d passes %0d cycles %0d (start to first read %0d, merge_done at %0d)",
               name, count, pass_index + 1, batch_cycles, first_read[0] - start_cycle, done_cycle - start_cycle);
      for (int pass = 0; pass <= pass_index; pass++) begin
        if (pass < pass_index)
          $display("  pass %0d reads %2d first %3d last %3d last write %3d swap %3d length %0d latency %0d",
                   pass + 1, pass_reads[pass], first_read[pass] - start_cycle, last_read[pass] - start_cycle,
                   last_write[pass] - start_cycle, swap_at[pass] - start_cycle,
                   first_read[pass + 1] - first_read[pass], last_write[pass] - last_read[pass]);
        else
          $display("  pass %0d reads %2d first %3d last %3d last word %3d length %0d latency %0d",
                   pass + 1, pass_reads[pass], first_read[pass] - start_cycle, last_read[pass] - start_cycle,
                   end_cycle - start_cycle, end_cycle - first_read[pass] + 1, end_cycle - last_read[pass]);
      end
    end
  endtask

  // batch shapes
  function automatic void full_random(ref word_t words[$], input int count, int span, bit partial);
    words.delete();
    repeat (count) words.push_back(random_word(0, span, partial ? $urandom_range(4, 1) : 4));
  endfunction

  function automatic void hot_key(ref word_t words[$], input int count);
    words.delete();
    repeat (count) begin
      logic [31:0] keys[$] = '{32'h0000_1234};
      logic [31:0] addends[$] = '{$urandom()};
      words.push_back(make_word(keys, addends));
    end
  endfunction

  function automatic void ascending(ref word_t words[$], input int count, bit descending);
    words.delete();
    for (int index = 0; index < count; index++) begin
      int base = descending ? 4 * (count - 1 - index) : 4 * index;
      logic [31:0] keys[$] = '{32'(base), 32'(base + 1), 32'(base + 2), 32'(base + 3)};
      logic [31:0] addends[$] = '{$urandom(), $urandom(), $urandom(), $urandom()};
      words.push_back(make_word(keys, addends));
    end
  endfunction

  // 128 distinct keys of 8 lines, twice, in shuffled words
  function automatic void twice_128(ref word_t words[$]);
    words.delete();
    repeat (2) begin
      logic [31:0] keys[$];
      for (int key = 0; key < 128; key++) keys.push_back(32'h0004_0000 + 32'(key));
      keys.shuffle();
      for (int index = 0; index < 32; index++) begin
        logic [31:0] chosen[$] = '{keys[4*index], keys[4*index+1], keys[4*index+2], keys[4*index+3]};
        logic [31:0] addends[$] = '{$urandom(), $urandom(), $urandom(), $urandom()};
        chosen.sort();
        words.push_back(make_word(chosen, addends));
      end
    end
  endfunction

  // Words of four consecutive keys, in blocks of consecutive words that are
  // shuffled, so that runs meet in long one-sided stretches.
  function automatic void blocks(ref word_t words[$], input int block);
    int order[$];
    words.delete();
    for (int index = 0; index < 64 / block; index++) order.push_back(index);
    order.shuffle();
    for (int index = 0; index < 64; index++) begin
      int base = 4 * (block * order[index / block] + index % block);
      logic [31:0] keys[$] = '{32'(base), 32'(base + 1), 32'(base + 2), 32'(base + 3)};
      logic [31:0] addends[$] = '{$urandom(), $urandom(), $urandom(), $urandom()};
      words.push_back(make_word(keys, addends));
    end
  endfunction

  int worst_full = 0;

  task automatic timed(string name, word_t words[$]);
    pop_period = 1;
    pop_percent = 100;
    run_batch(name, words, 1);
    if (words.size() == 64 && batch_cycles > worst_full) worst_full = batch_cycles;
  endtask

  task automatic slow(string name, word_t words[$], int period, int percent);
    pop_period = period;
    pop_percent = percent;
    run_batch(name, words, 0);
  endtask

  // back-to-back batches: the next start follows merge_done at once
  task automatic back_to_back(int batches);
    word_t words[$];
    int    limit = cycle + 20000 * batches;
    pop_period = 1;
    pop_percent = 60;
    for (int batch = 0; batch < batches; batch++) begin
      full_random(words, $urandom_range(64, 1), 256, 1);
      foreach (words[address]) memory[read_role][address] = words[address];
      add_reference(words);
      @(negedge clk);
      merge_start = 1'b1;
      merge_words = 7'(words.size());
      @(negedge clk);
      merge_start = 1'b0;
      while (!merge_done && cycle < limit) @(negedge clk);
    end
    while (expected.size() != 0 && cycle < limit) @(negedge clk);
    if (expected.size() != 0) begin
      fail("back-to-back batches did not finish");
      expected.delete();
    end
    batches_checked = 0;
  endtask

  initial begin
    word_t words[$];
    clk = 1'b0;
    bf_pop = 1'b0;
    cycle = 0;
    read_role = 0;
    swap_cycle = -10;
    end_cycle = 0;
    pass_index = 0;
    start_cycle = 0;
    done_cycle = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    full_random(words, 64, 1 << 20, 0);
    timed("random_full", words);
    full_random(words, 64, 300, 1);
    timed("random_fold", words);
    hot_key(words, 64);
    timed("hot_key", words);
    full_random(words, 1, 16, 1);
    timed("one_word", words);
    full_random(words, 3, 64, 1);
    timed("three_words", words);
    full_random(words, 5, 64, 1);
    timed("five_words", words);
    full_random(words, 37, 512, 1);
    timed("37_words", words);
    twice_128(words);
    timed("twice_128", words);
    ascending(words, 64, 0);
    timed("a_below_b", words);
    ascending(words, 64, 1);
    timed("b_below_a", words);

    twice_128(words);
    slow("twice_128_slow", words, 7, 100);
    hot_key(words, 64);
    slow("hot_key_slow", words, 5, 100);
    full_random(words, 64, 1 << 20, 0);
    slow("random_slow", words, 3, 30);
    for (int trial = 0; trial < 200; trial++) begin
      full_random(words, $urandom_range(64, 1), $urandom_range(1, 0) != 0 ? 100 : 4096, 1);
      slow("random_mixed", words, $urandom_range(3, 1), $urandom_range(100, 20));
    end
    for (int trial = 0; trial < 20; trial++) begin
      full_random(words, 64, $urandom_range(1000, 40), 1);
      timed("random_timed", words);
    end
    for (int trial = 0; trial < 30; trial++) begin
      blocks(words, 1 << $urandom_range(5, 0));
      timed("blocks", words);
    end
    back_to_back(30);

    $display("FIGURE worst_full_batch_cycles %0d", worst_full);
    if (worst_full > 460) fail("a full batch took more than 460 cycles");
    if (errors == 0) $display("PASS sae_merger_tb");
    else $display("FAIL sae_merger_tb: %0d errors", errors);
    $finish;
  end

endmodule
