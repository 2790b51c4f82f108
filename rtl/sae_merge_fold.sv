// Folding of equal keys in the merged beats. Inside a beat a key has at most
// one real record from each stream, and its other copies are pads with a zero
// addend, so a segment total is the OR of its stream A addends plus the OR of
// its stream B addends. The last segment of every beat is held back, and its
// total is added into the next beat when that beat opens with the same key
// and pair. After the last beat of a pass the held record is sent alone.
module sae_merge_fold (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  input  logic             beat_last,
  input  logic             beat_last_pass,
  input  logic [3:1]       beat_equal,
  input  logic [3:0][3:0] beat_into_a,
  input  logic [3:0][3:0] beat_into_b,
  input  logic [4:0]       beat_pair,
  input  logic [255:0]     beat_data,
  output logic             slot_beat,
  output logic [3:0]       slot_valid,
  output logic             slot_close,
  output logic             slot_end,
  output logic             slot_last_pass,
  output logic [3:0][63:0] slot_data
);

  logic [3:0][63:0] beat;

  assign beat = beat_data;

  // segment totals
  logic [3:0][31:0] sum;
  logic [2:0]       segment_end;
  logic [3:0]       first_end;

  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
    logic [3:0][31:0] part_a;
    logic [3:0][31:0] part_b;

    for (genvar other = 0; other < 4; other++) begin : g_part
      assign part_a[other] = {32{beat_into_a[lane][other]}} & beat[other][31:0];
      assign part_b[other] = {32{beat_into_b[lane][other]}} & beat[other][31:0];
    end

    assign sum[lane] = (part_a[0] | part_a[1] | part_a[2] | part_a[3]) + (part_b[0] | part_b[1] | part_b[2] | part_b[3]);
  end

  assign segment_end = ~beat_equal;
  assign first_end[0] = !beat_equal[1];
  assign first_end[1] = beat_equal[1] && !beat_equal[2];
  assign first_end[2] = beat_equal[1] && beat_equal[2] && !beat_equal[3];
  assign first_end[3] = beat_equal[1] && beat_equal[2] && beat_equal[3];

  logic             total_valid;
  logic             total_last;
  logic             total_last_pass;
  logic [4:0]       total_pair;
  logic [3:0][31:0] total_key;
  logic [3:0][31:0] total_sum;
  logic [2:0]       total_end;
  logic [3:0]       total_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      total_last <= beat_last;
      total_last_pass <= beat_last_pass;
      total_pair <= beat_pair;
      total_sum <= sum;
      total_end <= segment_end;
      total_first <= first_end;
      total_key <= {beat[3][63:32], beat[2][63:32], beat[1][63:32], beat[0][63:32]};
    end
  end

  // held record
  logic        held_valid;
  logic        held_last_pass;
  logic [4:0]  held_pair;
  logic [31:0] held_key;
  logic [31:0] held_sum;
  logic        closing;

  logic        match;
  logic [31:0] first_sum;
  logic [31:0] fold_sum;

  // This is the only single-cycle loop of the fold. The held sum feeds its
  // own adder, and the key compare runs beside the add.
  assign match = held_valid && held_pair == total_pair && held_key == total_key[0];
  assign first_sum = ({32{total_first[0]}} & total_sum[0])
                   | ({32{total_first[1]}} & total_sum[1])
                   | ({32{total_first[2]}} & total_sum[2])
                   | ({32{total_first[3]}} & total_sum[3]);
  assign fold_sum = held_sum + first_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      closing <= 1'b0;
    end else if (closing) begin
      held_valid <= 1'b0;
      closing <= 1'b0;
    end else if (total_valid) begin
      held_valid <= 1'b1;
      closing <= total_last;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      held_last_pass <= total_last_pass;
      held_pair <= total_pair;
      held_key <= total_key[3];
      held_sum <= total_first[3] && match ? fold_sum : total_sum[3];
    end
  end

  // Slot 0 is the released held record and slots 1 to 3 are lanes 0 to 2.
  // The output compactor takes them in the same cycle.
  always_comb begin
    if (closing) begin
      slot_valid = 4'b0001;
    end else if (total_valid) begin
      slot_valid = {total_end, held_valid && !match};
    end else begin
      slot_valid = 4'b0000;
    end
  end

  assign slot_beat = total_valid && !closing;
  assign slot_close = closing || (total_valid && held_valid && !match && held_pair != total_pair);
  assign slot_end = closing;
  assign slot_last_pass = closing ? held_last_pass : total_last_pass;
  assign slot_data[0] = {held_key, held_sum};

  for (genvar lane = 0; lane < 3; lane++) begin : g_slot
    assign slot_data[lane + 1] = {total_key[lane], total_first[lane] && match ? fold_sum : total_sum[lane]};
  end

endmodule
