// Unit testbench for the tile front end

// The model and the checks update in one clocked process, so blocking
// assignments there are intended.
/* verilator lint_off BLKSEQ */

module sae_front_end_tb;

  logic         clk;
  logic         rst_n;
  logic [3:0]   in_keep;
  logic [255:0] in_data;
  logic         flush;
  logic         fill_start;

  logic         in_room;
  logic         fill_en;
  logic [5:0]   fill_addr;
  logic [255:0] fill_data;
  logic         fill_closed;
  logic [6:0]   fill_words;
  logic         fill_flush;
  logic         fill_marker;
  logic         front_idle;

  always #1 clk = ~clk;

  sae_front_end dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_keep     (in_keep),
    .in_data     (in_data),
    .flush       (flush),
    .in_room     (in_room),
    .fill_en     (fill_en),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_closed (fill_closed),
    .fill_words  (fill_words),
    .fill_flush  (fill_flush),
    .fill_marker (fill_marker),
    .front_idle  (front_idle),
    .fill_start  (fill_start)
  );

  // Reference model
  // Expected words are {data, address}, reports {marker, words, flush}
  logic [63:0]  partial [$];
  int           batch_words;
  logic [261:0] expect_words [$];
  logic [8:0]   expect_reports [$];

  // Sorted, folded and padded word of the partial block
  function automatic logic [255:0] fold();
    logic [63:0]  sorted [4];
    logic [63:0]  swap;
    logic [31:0]  keys [4];
    logic [31:0]  sums [4];
    logic [255:0] word;
    int           count;
    int           size;

    size = partial.size();
    for (int i = 0; i < size; i++) begin
      sorted[i] = partial[i];
    end
    for (int i = 1; i < size; i++) begin
      for (int j = i; j > 0; j--) begin
        if (sorted[j-1][63:32] > sorted[j][63:32]) begin
          swap        = sorted[j-1];
          sorted[j-1] = sorted[j];
          sorted[j]   = swap;
        end
      end
    end

    count = 0;
    for (int i = 0; i < size; i++) begin
      if (count > 0 && keys[count-1] == sorted[i][63:32]) begin
        sums[count-1] = sums[count-1] + sorted[i][31:0];
      end else begin
        keys[count] = sorted[i][63:32];
        sums[count] = sorted[i][31:0];
        count++;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (lane < count) begin
        word[64*lane +: 64] = {keys[lane], sums[lane]};
      end else begin
        word[64*lane +: 64] = {keys[count-1], 32'd0};
      end
    end
    return word;
  endfunction

  task automatic model_block();
    expect_words.push_back({fold(), 6'(batch_words)});
    partial.delete();
    batch_words++;
    if (batch_words == 64) begin
      expect_reports.push_back({1'b0, 7'd64, 1'b0});
      batch_words = 0;
    end
  endtask

  task automatic model_record(input logic [63:0] record);
    partial.push_back(record);
    if (partial.size() == 4) begin
      model_block();
    end
  endtask

  task automatic model_marker();
    if (partial.size() != 0) begin
      model_block();
    end
    if (batch_words != 0) begin
      expect_reports.push_back({1'b0, 7'(batch_words), 1'b1});
      batch_words = 0;
    end else begin
      expect_reports.push_back({1'b1, 7'd0, 1'b0});
    end
  endtask

  // Test settings, changed per segment
  int send_percent;
  int keep_mode;
  int key_mode;
  int marker_percent;
  int last_block_percent;
  int delay_mode;

  int errors;
  int cycle;
  int low_cycles;
  int markers_out;
  int start_countdown;
  bit batch_open;
  bit beat_active;
  bit traffic;
  bit drain_marker;
  int records_sent;
  int words_seen;
  int closes_seen;
  int markers_seen;
  int full_closes;
  int last_block_markers;
  int room_drops;
  int last_progress;
  int deepest;

  function automatic logic [31:0] random_key();
    case (key_mode)
      0:       return 32'h0001_0000 + 32'($urandom_range(0, 5));
      1:       return $urandom();
      default: begin
        case ($urandom_range(0, 5))
          0:       return 32'h0000_0000;
          1:       return 32'h0000_0001;
          2:       return 32'h7fff_ffff;
          3:       return 32'h8000_0000;
          4:       return 32'hffff_fffe;
          default: return 32'hffff_ffff;
        endcase
      end
    endcase
  endfunction

  function automatic logic [3:0] random_keep();
    case (keep_mode)
      0:       return 4'hf;
      1:       return 4'($urandom_range(0, 15));
      default: return 4'd1 << $urandom_range(0, 3);
    endcase
  endfunction

  function automatic int start_delay();
    case (delay_mode)
      0:       return $urandom_range(0, 3);
      1:       return $urandom_range(10, 60);
      3:       return 0;
      default: return $urandom_range(100, 400);
    endcase
  endfunction

  function automatic bit word_shape_ok(input logic [255:0] word);
    bit padding;
    padding = 1'b0;
    for (int lane = 1; lane < 4; lane++) begin
      if (word[64*lane+32 +: 32] < word[64*(lane-1)+32 +: 32]) begin
        return 1'b0;
      end
      if (word[64*lane+32 +: 32] == word[64*(lane-1)+32 +: 32]) begin
        if (word[64*lane +: 32] != 32'd0) begin
          return 1'b0;
        end
        padding = 1'b1;
      end else if (padding) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Checks, then the next beat
  int          directed;
  realtime     directed_time;
  int          latency;

  always @(posedge clk) begin
    logic [3:0]   keep;
    logic [255:0] data;
    logic         marker;
    int           beat_records;
    logic [261:0] expected_word;
    logic [8:0]   expected_report;
    logic         unknown;

    if (rst_n) begin
      cycle++;

      // Reduction XOR rather than $isunknown, which Icarus gets wrong on concatenations
      unknown = (^{in_room, fill_en, fill_closed, fill_marker, front_idle}) === 1'bx;
      if (fill_en && (^{fill_addr, fill_data}) === 1'bx) begin
        unknown = 1'b1;
      end
      if (fill_closed && (^{fill_words, fill_flush}) === 1'bx) begin
        unknown = 1'b1;
      end
      if (unknown) begin
        $display("ERROR %0d: unknown value on an output", cycle);
        errors++;
      end

      if (fill_en) begin
        words_seen++;
        last_progress = cycle;
        if (latency < 0) begin
          latency = int'($realtime - directed_time) / 2 - 1;
        end
        if (!batch_open) begin
          $display("ERROR %0d: fill_en while the batch is closed", cycle);
          errors++;
        end
        if (!word_shape_ok(fill_data)) begin
          $display("ERROR %0d: word %h is not sorted and padded", cycle, fill_data);
          errors++;
        end
        if (expect_words.size() == 0) begin
          $display("ERROR %0d: unexpected word %h", cycle, fill_data);
          errors++;
        end else begin
          expected_word = expect_words[0];
          if ({fill_data, fill_addr} !== expected_word) begin
            $display("ERROR %0d: word %0d %h, expected %0d %h", cycle, fill_addr, fill_data,
                     expected_word[5:0], expected_word[261:6]);
            errors++;
          end
          void'(expect_words.pop_front());
        end
      end

      if (fill_closed) begin
        closes_seen++;
        last_progress = cycle;
        if (expect_reports.size() == 0 || expect_reports[0] !== {1'b0, fill_words, fill_flush}) begin
          $display("ERROR %0d: fill_closed words %0d flush %0d not expected", cycle, fill_words, fill_flush);
          errors++;
        end
        if (expect_reports.size() != 0) begin
          void'(expect_reports.pop_front());
        end
        if (fill_flush) begin
          markers_out--;
        end else begin
          full_closes++;
        end
        batch_open = 1'b0;
        start_countdown = start_delay();
      end

      if (fill_marker) begin
        markers_seen++;
        last_progress = cycle;
        expected_report = expect_reports.size() == 0 ? 9'd0 : expect_reports[0];
        if (expected_report !== 9'h100) begin
          $display("ERROR %0d: fill_marker not expected", cycle);
          errors++;
        end
        if (expect_reports.size() != 0) begin
          void'(expect_reports.pop_front());
        end
        markers_out--;
      end

      if (fill_closed && fill_marker) begin
        $display("ERROR %0d: fill_closed and fill_marker together", cycle);
        errors++;
      end

      // Idle must not be reported while anything sent before this cycle is owed
      if (front_idle && !beat_active &&
          (expect_words.size() != 0 || expect_reports.size() != 0 || partial.size() != 0)) begin
        $display("ERROR %0d: front_idle with work outstanding", cycle);
        errors++;
      end

      if (int'(dut.u_fill_writer.used) > deepest) begin
        deepest = int'(dut.u_fill_writer.used);
      end
      if (dut.u_fill_writer.used > 5'd16) begin
        $display("ERROR %0d: word queue overflow", cycle);
        errors++;
      end

      if (cycle - last_progress > 2000 && (expect_words.size() != 0 || expect_reports.size() != 0)) begin
        $display("ERROR %0d: no progress", cycle);
        errors++;
        last_progress = cycle;
      end

      // Records go out for five beats after in_room falls, then stop
      low_cycles = in_room ? 0 : low_cycles + 1;
      if (low_cycles == 1) begin
        room_drops++;
      end

      keep   = 4'd0;
      marker = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        data[64*lane+32 +: 32] = random_key();
        data[64*lane +: 32]    = $urandom();
      end
      if (directed != 0) begin
        keep          = 4'hf;
        data          = {64'h0000_0007_0000_0001, 64'h0000_0003_0000_0002,
                         64'h0000_0007_0000_0003, 64'h0000_0001_0000_0004};
        directed      = 0;
        directed_time = $realtime;
        latency       = -1;
      end else if (traffic && low_cycles <= 4 && $urandom_range(1, 100) <= send_percent) begin
        keep = random_keep();
      end

      beat_records = $countones(keep);
      if (markers_out == 0) begin
        if (drain_marker) begin
          marker       = 1'b1;
          drain_marker = 1'b0;
        end else if (traffic && batch_words == 63 && partial.size() + beat_records >= 4) begin
          marker = $urandom_range(1, 100) <= last_block_percent;
          last_block_markers += int'(marker);
        end else if (traffic) begin
          marker = $urandom_range(1, 1000) <= marker_percent;
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (keep[lane]) begin
          model_record(data[64*lane +: 64]);
          records_sent++;
        end
      end
      if (marker) begin
        model_marker();
        markers_out++;
      end

      in_keep     <= keep;
      in_data     <= keep != 4'd0 ? data : in_data;
      flush       <= marker;
      beat_active = keep != 4'd0 || marker;

      // Next batch after a delay
      fill_start <= start_countdown == 0;
      if (start_countdown == 0) begin
        batch_open = 1'b1;
      end
      if (start_countdown >= 0) begin
        start_countdown--;
      end
    end
  end

  task automatic run_segment(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    int waited;
    traffic = 1'b0;
    waited  = 0;
    while (markers_out != 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    drain_marker = 1'b1;
    while ((drain_marker || beat_active || expect_words.size() != 0 || expect_reports.size() != 0 || !front_idle)
           && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      $display("ERROR %0d: front end did not drain", cycle);
      errors++;
    end
  endtask

  int segments;
  int rate_records;
  int rate_cycles;

  initial begin
    clk                = 1'b0;
    errors             = 0;
    cycle              = 0;
    low_cycles         = 0;
    markers_out        = 0;
    start_countdown    = -1;
    batch_open         = 1'b1;
    traffic            = 1'b0;
    drain_marker       = 1'b0;
    directed           = 0;
    latency            = 0;
    batch_words        = 0;
    records_sent       = 0;
    last_progress      = 0;
    deepest            = 0;
    send_percent       = 0;
    keep_mode          = 0;
    key_mode           = 0;
    marker_percent     = 0;
    last_block_percent = 0;
    delay_mode         = 0;
    in_keep            = 4'd0;
    in_data            = '0;
    flush              = 1'b0;
    fill_start         = 1'b0;
    rst_n              = 1'b0;
    if (!$value$plusargs("segments=%d", segments)) begin
      segments = 120;
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!front_idle || !in_room) begin
      $display("ERROR: not idle with room after reset");
      errors++;
    end

    // Latency of one full block, then flushes on an empty front end and after one record
    directed = 1;
    while (directed != 0 || latency < 0) @(posedge clk);
    $display("latency from in_keep to fill_en: %0d cycles", latency);
    settle();
    drain_marker = 1'b1;
    settle();
    send_percent = 100;
    keep_mode    = 2;
    traffic      = 1'b1;
    @(posedge clk);
    settle();

    // Full rate with fill_start in the cycle after fill_closed. One write slot is
    // lost at every close, so the bound is 4 x 64/65 = 3.94 records per cycle.
    send_percent = 100;
    keep_mode    = 0;
    key_mode     = 1;
    delay_mode   = 3;
    rate_records = records_sent;
    rate_cycles  = cycle;
    traffic      = 1'b1;
    run_segment(2000);
    rate_records = records_sent - rate_records;
    rate_cycles  = cycle - rate_cycles;
    $display("full rate with prompt fill_start: %0d records in %0d cycles", rate_records, rate_cycles);
    if (rate_records * 1000 < rate_cycles * 3930) begin
      $display("ERROR: full-rate intake below 3.93 records per cycle");
      errors++;
    end
    settle();

    // Random segments
    for (int segment = 0; segment < segments; segment++) begin
      send_percent       = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(5, 100);
      keep_mode          = $urandom_range(0, 2);
      key_mode           = $urandom_range(0, 2);
      marker_percent     = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 60);
      last_block_percent = $urandom_range(0, 1) == 0 ? 0 : 60;
      delay_mode         = $urandom_range(0, 2);
      traffic            = 1'b1;
      run_segment($urandom_range(200, 1500));
      if ($urandom_range(0, 3) == 0) begin
        settle();
      end
    end
    settle();

    $display("records %0d, words %0d, closes %0d (full %0d), markers alone %0d, markers with a 64th block %0d, in_room drops %0d, deepest queue %0d",
             records_sent, words_seen, closes_seen, full_closes, markers_seen, last_block_markers, room_drops, deepest);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

endmodule
