// Turns the last merge pass into read-add-write requests, one per 64-byte line.
// Words from the merger wait in a queue whose last place is the head register.
// Each cycle the line assembler moves the head's records of the open line into the
// line register, and when a record of another line or the batch end shows up it
// closes the line into the request register, which sends it as two beats on a credit.
module sae_burst_former #(
  parameter int bf_depth = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bf_valid,
  input  logic [255:0] bf_data,
  input  logic [3:0]   bf_keep,
  input  logic         bf_end,
  output logic         bf_pop,

  output logic         req_valid,
  output logic         req_last,
  output logic [27:0]  req_addr,
  output logic [15:0]  req_mask,
  output logic [255:0] req_data,
  input  logic         req_credit,

  output logic         bf_batch_sent,
  output logic         bf_empty,
  output logic         evt_request,
  output logic         evt_stall
);

  localparam int SLOTS = bf_depth - 1;
  localparam int PTR_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(bf_depth);
  localparam logic [4:0] CREDITS = 5'd16;

  // First lane of a group and the lanes that share its line
  function automatic logic [3:0] leading_group(input logic [3:0] left, input logic [3:1] same);
    logic [3:0] first;
    logic [3:0] group;
    first = left & (~left + 4'd1);
    group[0] = first[0];
    for (int i = 1; i < 4; i++) begin
      group[i] = first[i] | (group[i-1] & left[i] & same[i]);
    end
    return group;
  endfunction

  // Queue slots
  logic [255:0]          slot_data [SLOTS];
  logic [3:0]            slot_keep [SLOTS];
  logic                  slot_end  [SLOTS];
  logic [3:1]            slot_same [SLOTS];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] slot_count;

  // Head register
  logic                  head_valid;
  logic [255:0]          head_data;
  logic [3:0]            head_left;
  logic                  head_end;
  logic [3:1]            head_same;

  // Line register
  logic                  line_valid;
  logic                  line_end;
  logic [27:0]           line_addr;
  logic [15:0]           line_mask;
  logic [31:0]           line_data [16];

  // Request register and credits
  logic [255:0]          req_high;
  logic                  req_batch_last;
  logic [4:0]            credits;

  logic                  head_done;
  logic                  slots_empty;
  logic                  bypass;
  logic                  head_load;
  logic                  slot_push;
  logic                  slot_pop;
  logic [255:0]          next_data;
  logic [3:0]            next_keep;
  logic                  next_end;
  logic [3:1]            next_same;
  logic [3:1]            input_same;

  // A word bypasses the slots only into an empty head. Bypassing also into a head
  // that empties in the same cycle would put the whole assembler decision in front
  // of the slot pointers. The restriction costs one cycle when the slots run dry.
  assign slots_empty = slot_count == '0;
  assign bypass = bf_valid && slots_empty && !head_valid;
  assign slot_push = bf_valid && !bypass;
  assign slot_pop = (!head_valid || head_done) && !slots_empty;
  assign head_load = slot_pop || bypass;

  // Neighboring lanes are compared on the way in to keep the compare off the
  // slot read path.
  always_comb begin
    for (int i = 1; i < 4; i++) begin
      input_same[i] = bf_data[64*i+36 +: 28] == bf_data[64*(i-1)+36 +: 28];
    end
  end

  assign next_data = slots_empty ? bf_data : slot_data[read_ptr];
  assign next_keep = slots_empty ? bf_keep : slot_keep[read_ptr];
  assign next_end = slots_empty ? bf_end : slot_end[read_ptr];
  assign next_same = slots_empty ? input_same : slot_same[read_ptr];

  // Slot storage
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_push && write_ptr == PTR_BITS'(s)) begin
        slot_data[s] <= bf_data;
        slot_keep[s] <= bf_keep;
        slot_end[s] <= bf_end;
        slot_same[s] <= input_same;
      end
    end
  end

  // Slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      slot_count <= '0;
    end else begin
      if (slot_push) begin
        write_ptr <= (write_ptr == PTR_BITS'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (slot_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;
      end
      slot_count <= slot_count + COUNT_BITS'(slot_push) - COUNT_BITS'(slot_pop);
    end
  end

  // Lane fields of the head word
  logic [27:0] lane_line [4];
  logic [3:0]  lane_word [4];
  logic [31:0] lane_sum  [4];
  logic [3:0]  lane_on_line;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_line[i] = head_data[64*i+36 +: 28];
      lane_word[i] = head_data[64*i+32 +: 4];
      lane_sum[i] = head_data[64*i +: 32];
      lane_on_line[i] = lane_line[i] == line_addr;
    end
  end

  // Groups of the head word
  logic [3:0] first_lane;
  logic [3:0] group_a;
  logic [3:0] rest_a;
  logic [3:0] group_b;
  logic [3:0] rest_b;

  assign first_lane = head_left & (~head_left + 4'd1);
  assign group_a = leading_group(head_left, head_same);
  assign rest_a = head_left & ~group_a;
  assign group_b = leading_group(rest_a, head_same);
  assign rest_b = rest_a & ~group_b;

  // Words each group writes
  logic [15:0] a_hit;
  logic [15:0] b_hit;
  logic [31:0] a_sum [16];
  logic [31:0] b_sum [16];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      a_hit[w] = 1'b0;
      b_hit[w] = 1'b0;
      a_sum[w] = '0;
      b_sum[w] = '0;
      for (int i = 0; i < 4; i++) begin
        if (group_a[i] && lane_word[i] == 4'(w)) begin
          a_hit[w] = 1'b1;
          a_sum[w] = a_sum[w] | lane_sum[i];
        end
        if (group_b[i] && lane_word[i] == 4'(w)) begin
          b_hit[w] = 1'b1;
          b_sum[w] = b_sum[w] | lane_sum[i];
        end
      end
    end
  end

  // Assembler decision
  logic head_has;
  logic empty_end;
  logic match;
  logic absorb;
  logic close_wanted;
  logic can_send;
  logic advance;
  logic close;
  logic close_last;
  logic start_a;
  logic start_b;
  logic merge;
  logic [3:0] left_next;

  assign head_has = head_valid && head_left != 4'd0;
  assign empty_end = head_valid && head_left == 4'd0;
  assign match = line_valid && !line_end && |(first_lane & lane_on_line);
  assign absorb = head_has && match;
  assign close_wanted = line_valid && (line_end || empty_end || (head_has && (!match || rest_a != 4'd0 || head_end)));
  assign can_send = credits != 5'd0 && !(req_valid && !req_last);
  assign advance = !close_wanted || can_send;
  assign close = close_wanted && can_send;
  assign close_last = line_end || empty_end || (absorb && head_end && rest_a == 4'd0);
  assign start_a = advance && head_has && !absorb;
  assign start_b = close && absorb && rest_a != 4'd0;
  assign merge = advance && absorb && !close;

  always_comb begin
    left_next = head_left;
    if (start_b) begin
      left_next = rest_b;
    end else if (advance && head_has) begin
      left_next = rest_a;
    end
  end

  assign head_done = advance && head_valid && left_next == 4'd0;

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= next_data;
      head_end <= next_end;
      head_same <= next_same;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_left <= next_keep;
    end else if (head_valid && advance) begin
      head_left <= left_next;
    end
  end

  // Line register
  logic [3:0]  start_group;
  logic [3:0]  start_first;
  logic [27:0] start_line;
  logic [15:0] line_hit;

  assign start_group = start_b ? group_b : group_a;
  assign start_first = start_group & (~start_group + 4'd1);
  assign line_hit = start_b ? b_hit : ((start_a || merge) ? a_hit : 16'd0);

  always_comb begin
    start_line = '0;
    for (int i = 0; i < 4; i++) begin
      start_line = start_line | (start_first[i] ? lane_line[i] : 28'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_end <= 1'b0;
    end else if (start_a || start_b) begin
      line_valid <= 1'b1;
      line_end <= head_end && left_next == 4'd0;
    end else if (close) begin
      line_valid <= 1'b0;
      line_end <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_a || start_b) begin
      line_addr <= start_line;
    end
  end

  always_ff @(posedge clk) begin
    if (start_a || start_b) begin
      line_mask <= line_hit;
    end else if (merge) begin
      line_mask <= line_mask | line_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (line_hit[w]) begin
        line_data[w] <= start_b ? b_sum[w] : a_sum[w];
      end
    end
  end

  // Closed line
  logic [15:0]  close_mask;
  logic [511:0] close_words;

  assign close_mask = line_mask | (absorb ? a_hit : 16'd0);

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      if (absorb && a_hit[w]) begin
        close_words[32*w +: 32] = a_sum[w];
      end else if (line_mask[w]) begin
        close_words[32*w +: 32] = line_data[w];
      end else begin
        close_words[32*w +: 32] = 32'd0;
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_last <= 1'b0;
    end else if (close) begin
      req_valid <= 1'b1;
      req_last <= 1'b0;
    end else if (req_valid && !req_last) begin
      req_last <= 1'b1;
    end else begin
      req_valid <= 1'b0;
      req_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      req_addr <= line_addr;
      req_mask <= close_mask;
      req_high <= close_words[511:256];
      req_batch_last <= close_last;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      req_data <= close_words[255:0];
    end else if (req_valid && !req_last) begin
      req_data <= req_high;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 5'(close) + 5'(req_credit);
    end
  end

  // Status and events
  logic slots_empty_next;
  logic head_valid_next;
  logic line_valid_next;
  logic req_valid_next;

  assign slots_empty_next = slot_count + COUNT_BITS'(slot_push) == COUNT_BITS'(slot_pop);
  assign head_valid_next = head_load || (head_valid && !head_done);
  assign line_valid_next = start_a || start_b || (line_valid && !close);
  assign req_valid_next = close || (req_valid && !req_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_pop <= 1'b0;
      bf_batch_sent <= 1'b0;
      bf_empty <= 1'b1;
      evt_request <= 1'b0;
      evt_stall <= 1'b0;
    end else begin
      bf_pop <= head_done;
      bf_batch_sent <= req_valid && !req_last && req_batch_last;
      bf_empty <= slots_empty_next && !head_valid_next && !line_valid_next && !req_valid_next;
      evt_request <= close;
      evt_stall <= close_wanted && credits == 5'd0;
    end
  end

  // Contract checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!bf_valid || 32'(slot_count) + 32'(head_valid) < bf_depth);
      assert (!(req_credit && !close && credits == CREDITS));
      assert (!empty_end || (head_end && line_valid));
      assert (!absorb || (a_hit & line_mask) == 16'd0);
    end
  end

endmodule
