// Merger of one tile. A batch of one-word runs is merged pass by pass between
// the source and destination buffers, each pass as one continuous merge of
// the even runs against the odd runs, with equal keys folded on the way. The
// pass that starts with at most two runs feeds the burst former instead of
// the destination buffer, and reads only while the burst former's input
// queue has a place for the word.
module sae_merger #(
  parameter int queue_depth = 4,
  parameter int bf_depth = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         merge_start,
  input  logic [6:0]   merge_words,
  output logic         merge_swap,
  output logic         merge_done,
  output logic         merge_busy,
  output logic         mrd_en,
  output logic [5:0]   mrd_addr,
  input  logic [255:0] mrd_data,
  output logic         mwr_en,
  output logic [5:0]   mwr_addr,
  output logic [255:0] mwr_data,
  output logic         bf_valid,
  output logic [255:0] bf_data,
  output logic [3:0]   bf_keep,
  output logic         bf_end,
  input  logic         bf_pop
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    CLOSE,
    SWAP
  } pass_state_t;

  localparam int PlaceBits = $clog2(bf_depth + 1);

  pass_state_t state;
  logic [6:0]  runs;
  logic        last_pass;
  logic        write_bank;
  logic        pending;
  logic [6:0]  pending_words;
  logic        done_seen;

  logic            pass_init;
  logic            start;
  logic [6:0]      init_runs;
  logic            done_a;
  logic            done_b;
  logic            exhausted_a;
  logic            exhausted_b;
  logic            read_issue;
  logic            flush;
  logic            pass_end;
  logic            place_return;
  logic [PlaceBits-1:0] places;

  // pass control
  assign start = state == IDLE && (merge_start || pending);
  assign pass_init = start || (state == CLOSE && pass_end);
  assign init_runs = start ? (pending ? pending_words : merge_words) : 7'((runs + 7'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_bank <= 1'b0;
      merge_swap <= 1'b0;
      pending <= 1'b0;
    end else begin
      merge_swap <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            write_bank <= 1'b0;
          end
        end
        READ: begin
          if (done_a && done_b) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (flush && last_pass) begin
            state <= IDLE;
          end else if (flush) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (pass_end) begin
            state <= SWAP;
            write_bank <= !write_bank;
            merge_swap <= 1'b1;
          end
        end
        SWAP: begin
          state <= READ;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (start) begin
        pending <= 1'b0;
      end else if (merge_start) begin
        pending <= 1'b1;
      end
    end
  end

  // A start that comes while the last pass still drains waits here.
  always_ff @(posedge clk) begin
    if (merge_start) begin
      pending_words <= merge_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pass <= 1'b0;
    end else if (pass_init) begin
      last_pass <= init_runs <= 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_init) begin
      runs <= init_runs;
    end
  end

  // busy and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      merge_done <= 1'b0;
      merge_busy <= 1'b0;
    end else begin
      done_seen <= state == READ && done_a && done_b && last_pass;
      merge_done <= done_seen;
      if (merge_start) begin
        merge_busy <= 1'b1;
      end else if (merge_done) begin
        merge_busy <= 1'b0;
      end
    end
  end

  // burst-queue places
  logic place_ok;

  assign place_ok = !last_pass || places != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places <= PlaceBits'(bf_depth);
    end else begin
      places <= places - PlaceBits'(read_issue && last_pass) + PlaceBits'(bf_pop) + PlaceBits'(place_return);
    end
  end

  // run table
  logic [3:0][6:0] head_length;
  logic [3:0][4:0] lookup_index;
  logic [3:0][6:0] lookup_length;
  logic            table_write;
  logic [4:0]      table_index;
  logic [6:0]      table_length;

  sae_run_table u_run_table (
    .clk           (clk),
    .write_en      (table_write),
    .write_bank    (write_bank),
    .write_index   (table_index),
    .write_length  (table_length),
    .read_bank     (state == CLOSE ? write_bank : !write_bank),
    .lookup_index  (lookup_index),
    .lookup_length (lookup_length),
    .head_length   (head_length)
  );

  // read scheduler
  logic       pop_a;
  logic       pop_b;
  logic       arrive;
  logic       arrive_b;
  logic [5:0] arrive_tag;

  sae_merge_read #(
    .depth (queue_depth)
  ) u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_init     (pass_init),
    .init_first    (start),
    .init_runs     (init_runs),
    .reading       (state == READ || state == SWAP),
    .place_ok      (place_ok),
    .head_length   (head_length),
    .lookup_index  (lookup_index),
    .lookup_length (lookup_length),
    .pop_a         (pop_a),
    .pop_b         (pop_b),
    .mrd_en        (mrd_en),
    .mrd_addr      (mrd_addr),
    .arrive        (arrive),
    .arrive_b      (arrive_b),
    .arrive_tag    (arrive_tag),
    .read_issue    (read_issue),
    .done_a        (done_a),
    .done_b        (done_b),
    .exhausted_a   (exhausted_a),
    .exhausted_b   (exhausted_b)
  );

  // prefetch queues
  logic         present_a;
  logic         present_b;
  logic [261:0] head_a;
  logic [261:0] head_b;

  sae_merge_queue #(
    .depth (queue_depth)
  ) u_queue_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (arrive && !arrive_b),
    .push_word ({arrive_tag, mrd_data}),
    .pop       (pop_a),
    .present   (present_a),
    .head      (head_a)
  );

  sae_merge_queue #(
    .depth (queue_depth)
  ) u_queue_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (arrive && arrive_b),
    .push_word ({arrive_tag, mrd_data}),
    .pop       (pop_b),
    .present   (present_b),
    .head      (head_b)
  );

  // word choice
  logic         word_valid;
  logic         word_flush;
  logic         word_last_pass;
  logic         word_b;
  logic [3:1]   word_equal;
  logic [4:0]   word_pair;
  logic [255:0] word_data;

  sae_merge_select u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_init      (pass_init),
    .last_pass      (last_pass),
    .present_a      (present_a),
    .present_b      (present_b),
    .head_a         (head_a),
    .head_b         (head_b),
    .exhausted_a    (exhausted_a),
    .exhausted_b    (exhausted_b),
    .pop_a          (pop_a),
    .pop_b          (pop_b),
    .flush          (flush),
    .word_valid     (word_valid),
    .word_flush     (word_flush),
    .word_last_pass (word_last_pass),
    .word_b         (word_b),
    .word_equal     (word_equal),
    .word_pair      (word_pair),
    .word_data      (word_data)
  );

  // merge step
  logic         beat_valid;
  logic         beat_last;
  logic         beat_last_pass;
  logic [3:1]   beat_equal;
  logic [3:0][3:0] beat_into_a;
  logic [3:0][3:0] beat_into_b;
  logic [4:0]   beat_pair;
  logic [255:0] beat_data;

  sae_merge_rank u_rank (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_flush     (word_flush),
    .word_last_pass (word_last_pass),
    .word_b         (word_b),
    .word_equal     (word_equal),
    .word_pair      (word_pair),
    .word_data      (word_data),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .beat_last_pass (beat_last_pass),
    .beat_equal     (beat_equal),
    .beat_into_a    (beat_into_a),
    .beat_into_b    (beat_into_b),
    .beat_pair      (beat_pair),
    .beat_data      (beat_data)
  );

  // folding
  logic             slot_beat;
  logic [3:0]       slot_valid;
  logic             slot_close;
  logic             slot_end;
  logic             slot_last_pass;
  logic [3:0][63:0] slot_data;

  sae_merge_fold u_fold (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .beat_last_pass (beat_last_pass),
    .beat_equal     (beat_equal),
    .beat_into_a    (beat_into_a),
    .beat_into_b    (beat_into_b),
    .beat_pair      (beat_pair),
    .beat_data      (beat_data),
    .slot_beat      (slot_beat),
    .slot_valid     (slot_valid),
    .slot_close     (slot_close),
    .slot_end       (slot_end),
    .slot_last_pass (slot_last_pass),
    .slot_data      (slot_data)
  );

  // output compactor
  logic [255:0] word_out;

  sae_merge_pack u_pack (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_beat      (slot_beat),
    .slot_valid     (slot_valid),
    .slot_close     (slot_close),
    .slot_end       (slot_end),
    .slot_last_pass (slot_last_pass),
    .slot_data      (slot_data),
    .mwr_en         (mwr_en),
    .mwr_addr       (mwr_addr),
    .word_data      (word_out),
    .bf_valid       (bf_valid),
    .bf_keep        (bf_keep),
    .bf_end         (bf_end),
    .pass_end       (pass_end),
    .place_return   (place_return),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_length   (table_length)
  );

  // One register drives both the buffer write and the burst former.
  assign mwr_data = word_out;
  assign bf_data = word_out;

endmodule
