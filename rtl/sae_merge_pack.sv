// Output compactor of the merger. Surviving records are packed behind up to
// three records kept from earlier beats, and every four make a word. A close
// ends the output run after the held record: the word is padded with copies
// of that key and a zero addend, and the run's length goes to the run table.
// In the last pass the words go to the burst former, and bf_keep leaves the
// pad lanes out.
module sae_merge_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_beat,
  input  logic [3:0]       slot_valid,
  input  logic             slot_close,
  input  logic             slot_end,
  input  logic             slot_last_pass,
  input  logic [3:0][63:0] slot_data,
  output logic             mwr_en,
  output logic [5:0]       mwr_addr,
  output logic [255:0]     word_data,
  output logic             bf_valid,
  output logic [3:0]       bf_keep,
  output logic             bf_end,
  output logic             pass_end,
  output logic             place_return,
  output logic             table_write,
  output logic [4:0]       table_index,
  output logic [6:0]       table_length
);

  logic [1:0]       fill;
  logic [2:0][63:0] keep;
  logic [5:0]       write_address;
  logic [4:0]       run_index;
  logic [6:0]       run_words;
  logic             place_held;

  // packing positions
  logic [3:0][2:0] ahead;
  logic [2:0]      count;
  logic [3:0][2:0] target;
  logic [2:0]      total;

  assign ahead[0] = '0;
  assign ahead[1] = 3'(slot_valid[0]);
  assign ahead[2] = 3'(slot_valid[0]) + 3'(slot_valid[1]);
  assign ahead[3] = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]);
  assign count = ahead[3] + 3'(slot_valid[3]);
  assign total = 3'(fill) + count;

  for (genvar slot = 0; slot < 4; slot++) begin : g_target
    assign target[slot] = 3'(fill) + ahead[slot];
  end

  // records behind the kept ones
  logic [6:0][63:0] line;

  for (genvar position = 0; position < 7; position++) begin : g_line
    logic [3:0][63:0] taken;
    logic [63:0]      held;

    for (genvar slot = 0; slot < 4; slot++) begin : g_taken
      assign taken[slot] = {64{slot_valid[slot] && target[slot] == 3'(position)}} & slot_data[slot];
    end

    if (position < 3) begin : g_held
      assign held = {64{2'(position) < fill}} & keep[position];
    end else begin : g_free
      assign held = '0;
    end

    assign line[position] = held | taken[0] | taken[1] | taken[2] | taken[3];
  end

  // word and new kept records
  logic             emit;
  logic [3:0][63:0] word;
  logic [2:0][63:0] kept_next;
  logic [1:0]       fill_next;

  assign emit = slot_close || total >= 3'd4;

  // lane 0 always holds a record
  assign word[0] = line[0];

  for (genvar lane = 1; lane < 4; lane++) begin : g_word
    assign word[lane] = slot_close && 2'(lane) > fill ? {slot_data[0][63:32], 32'd0} : line[lane];
  end

  for (genvar position = 0; position < 3; position++) begin : g_kept
    logic [3:1][63:0] after;

    for (genvar slot = 1; slot < 4; slot++) begin : g_after
      assign after[slot] = {64{slot_valid[slot] && ahead[slot] == 3'(position + 1)}} & slot_data[slot];
    end

    assign kept_next[position] = slot_close ? after[1] | after[2] | after[3] : emit ? line[position + 4] : line[position];
  end

  always_comb begin
    if (slot_close) begin
      fill_next = 2'(count - 3'd1);
    end else if (emit) begin
      fill_next = 2'(total - 3'd4);
    end else begin
      fill_next = 2'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid != '0) begin
      keep <= kept_next;
    end
  end

  // output registers
  logic write;
  logic send;

  assign write = emit && !slot_last_pass;
  assign send = emit && slot_last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mwr_en <= 1'b0;
      bf_valid <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      mwr_en <= write;
      bf_valid <= send;
      pass_end <= slot_end && !slot_last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_data <= word;
      mwr_addr <= write_address;
      bf_keep <= slot_close ? 4'((5'd2 << fill) - 5'd1) : 4'b1111;
      bf_end <= slot_end;
    end
  end

  // run bookkeeping
  assign table_write = slot_close && !slot_last_pass;
  assign table_index = run_index;
  assign table_length = run_words + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      write_address <= '0;
      run_index <= '0;
      run_words <= '0;
    end else begin
      if (slot_valid != '0) begin
        fill <= fill_next;
      end
      if (slot_end) begin
        write_address <= '0;
        run_index <= '0;
      end else begin
        if (write) begin
          write_address <= write_address + 1'b1;
        end
        if (slot_close) begin
          run_index <= run_index + 1'b1;
        end
      end
      if (slot_close) begin
        run_words <= '0;
      end else if (write) begin
        run_words <= run_words + 1'b1;
      end
    end
  end

  // Burst-queue places. Every word read in the last pass took a place, and
  // a beat that completes no word gives its place back. The first such place
  // is held for the final word of the batch.
  logic spare;

  assign spare = slot_beat && slot_last_pass && !emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_held <= 1'b0;
      place_return <= 1'b0;
    end else begin
      place_return <= spare && place_held;
      if (slot_end && slot_last_pass) begin
        place_held <= 1'b0;
      end else if (spare) begin
        place_held <= 1'b1;
      end
    end
  end

endmodule
