// The intake registers the broadcast beat and appends its kept lanes, in lane
// order, to the records carried over from earlier beats. Four gathered records
// leave as one block, and a flush marker sends off what is gathered as a partial
// block with the marker attached. When a marker lands behind five to seven
// records, the full block leaves first and the rest follows with the marker in
// the next cycle, while the new beat is carried whole. The carry therefore holds
// up to four records, and never more than one block leaves per cycle.
module sae_intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   in_keep,
  input  logic [255:0] in_data,
  input  logic         flush,

  output logic         block_valid,
  output logic         block_marker,
  output logic [3:0]   block_keep,
  output logic [255:0] block_data,

  output logic         busy
);

  // Input register
  logic [3:0]  beat_keep;
  logic        beat_flush;
  logic [63:0] beat_record [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_keep  <= 4'd0;
      beat_flush <= 1'b0;
    end else begin
      beat_keep  <= in_keep;
      beat_flush <= flush;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_beat
    always_ff @(posedge clk) begin
      if (in_keep[lane]) begin
        beat_record[lane] <= in_data[64*lane +: 64];
      end
    end
  end

  // Carried records
  logic [2:0]  carry_count;
  logic        carry_marker;
  logic [63:0] carry_record [4];

  // Lane ranks in the beat
  logic [1:0] rank [4];
  logic [2:0] beat_count;

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, beat_keep[0]};
  assign rank[2] = {1'b0, beat_keep[0]} + {1'b0, beat_keep[1]};
  assign rank[3] = rank[2] + {1'b0, beat_keep[2]};
  assign beat_count = {1'b0, rank[3]} + {2'b0, beat_keep[3]};

  // Block decision
  logic [3:0] total;
  logic       full_block;
  logic       emit;
  logic [2:0] emit_count;
  logic       emit_marker;

  assign total       = {1'b0, carry_count} + {1'b0, beat_count};
  assign full_block  = !carry_marker && total >= 4'd4;
  assign emit        = carry_marker || full_block || beat_flush;
  assign emit_marker = carry_marker || (beat_flush && total <= 4'd4);

  always_comb begin
    if (carry_marker) begin
      emit_count = carry_count;
    end else if (full_block) begin
      emit_count = 3'd4;
    end else begin
      emit_count = total[2:0];
    end
  end

  // Beat lane placement
  logic [2:0] position [4];
  logic [1:0] block_slot [4];
  logic [1:0] carry_slot [4];
  logic       to_block [4];
  logic       to_carry [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      position[lane]   = carry_count + {1'b0, rank[lane]};
      block_slot[lane] = position[lane][1:0];
      carry_slot[lane] = carry_marker ? rank[lane] : position[lane][1:0];
      to_block[lane]   = beat_keep[lane] && !carry_marker && !position[lane][2];
      if (carry_marker) begin
        to_carry[lane] = beat_keep[lane];
      end else if (full_block) begin
        to_carry[lane] = beat_keep[lane] && position[lane][2];
      end else begin
        to_carry[lane] = beat_keep[lane] && !beat_flush;
      end
    end
  end

  // Slot selects
  logic [3:0]  keep_next;
  logic [63:0] block_next [4];
  logic [63:0] carry_next [4];
  logic [3:0]  carry_load;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      keep_next[slot]  = emit_count > 3'(slot);
      block_next[slot] = (3'(slot) < carry_count) ? carry_record[slot] : 64'd0;
      carry_next[slot] = 64'd0;
      carry_load[slot] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (to_block[lane] && block_slot[lane] == 2'(slot)) begin
          block_next[slot] = block_next[slot] | beat_record[lane];
        end
        if (to_carry[lane] && carry_slot[lane] == 2'(slot)) begin
          carry_next[slot] = carry_next[slot] | beat_record[lane];
          carry_load[slot] = 1'b1;
        end
      end
    end
  end

  // Carry state
  logic [2:0] carry_count_next;
  logic       carry_marker_next;

  always_comb begin
    if (carry_marker) begin
      carry_count_next  = beat_count;
      carry_marker_next = beat_flush;
    end else if (full_block) begin
      carry_count_next  = 3'(total - 4'd4);
      carry_marker_next = beat_flush && total != 4'd4;
    end else if (beat_flush) begin
      carry_count_next  = 3'd0;
      carry_marker_next = 1'b0;
    end else begin
      carry_count_next  = total[2:0];
      carry_marker_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count  <= 3'd0;
      carry_marker <= 1'b0;
      block_valid  <= 1'b0;
      block_marker <= 1'b0;
      block_keep   <= 4'd0;
    end else begin
      carry_count  <= carry_count_next;
      carry_marker <= carry_marker_next;
      block_valid  <= emit;
      block_marker <= emit && emit_marker;
      block_keep   <= emit ? keep_next : 4'd0;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (carry_load[slot]) begin
        carry_record[slot] <= carry_next[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (emit && keep_next[slot]) begin
        block_data[64*slot +: 64] <= block_next[slot];
      end
    end
  end

  // Status
  assign busy = beat_keep != 4'd0 || beat_flush || carry_count != 3'd0 || carry_marker || block_valid;

endmodule
