// Four-record merge step of the merger. A sorted leftover of four records and
// the chosen word are merged by a rank network, where a record's position is
// its own index plus the number of records in the other list that sort ahead
// of it, and the leftover goes first on equal keys. The four lowest records
// leave as a beat and the four highest stay, and a flush sends the leftover
// out at the end of a pass.
module sae_merge_rank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic         word_flush,
  input  logic         word_last_pass,
  input  logic         word_b,
  input  logic [3:1]   word_equal,
  input  logic [4:0]   word_pair,
  input  logic [255:0] word_data,
  output logic         beat_valid,
  output logic         beat_last,
  output logic         beat_last_pass,
  output logic [3:1]   beat_equal,
  output logic [3:0][3:0] beat_into_a,
  output logic [3:0][3:0] beat_into_b,
  output logic [4:0]   beat_pair,
  output logic [255:0] beat_data
);

  logic                left_valid;
  logic [4:0]          left_pair;
  logic [3:0][63:0]    left;
  logic [3:0]          left_b;
  logic [3:1]          left_equal;
  logic [3:0][63:0]    word;

  assign word = word_data;

  // Pairs never mix, and a flush or an empty leftover must place the whole
  // leftover first, so these cases force every comparison true.
  logic            force_left;
  logic [3:0][3:0] left_first;
  logic [3:0][3:0] same;

  assign force_left = word_flush || !left_valid || left_pair != word_pair;

  for (genvar i = 0; i < 4; i++) begin : g_left
    for (genvar j = 0; j < 4; j++) begin : g_word
      assign left_first[i][j] = force_left || left[i][63:32] <= word[j][63:32];
      assign same[i][j] = !force_left && left[i][63:32] == word[j][63:32];
    end
  end

  // positions from the thermometer codes
  logic [3:0][7:0] left_at;
  logic [3:0][7:0] word_at;

  for (genvar i = 0; i < 4; i++) begin : g_place
    for (genvar p = 0; p < 8; p++) begin : g_position
      if (p == i) begin : g_low
        assign left_at[i][p] = left_first[i][0];
        assign word_at[i][p] = !left_first[0][i];
      end else if (p == i + 4) begin : g_high
        assign left_at[i][p] = !left_first[i][3];
        assign word_at[i][p] = left_first[3][i];
      end else if (p > i && p < i + 4) begin : g_middle
        assign left_at[i][p] = !left_first[i][p - i - 1] && left_first[i][p - i];
        assign word_at[i][p] = left_first[p - i - 1][i] && !left_first[p - i][i];
      end else begin : g_none
        assign left_at[i][p] = 1'b0;
        assign word_at[i][p] = 1'b0;
      end
    end
  end

  // record select
  logic [7:0][63:0] merged;
  logic [7:0]       merged_b;

  for (genvar p = 0; p < 8; p++) begin : g_merged
    assign merged[p] = ({64{left_at[0][p]}} & left[0])
                     | ({64{left_at[1][p]}} & left[1])
                     | ({64{left_at[2][p]}} & left[2])
                     | ({64{left_at[3][p]}} & left[3])
                     | ({64{word_at[0][p]}} & word[0])
                     | ({64{word_at[1][p]}} & word[1])
                     | ({64{word_at[2][p]}} & word[2])
                     | ({64{word_at[3][p]}} & word[3]);
    assign merged_b[p] = (left_at[0][p] && left_b[0])
                       || (left_at[1][p] && left_b[1])
                       || (left_at[2][p] && left_b[2])
                       || (left_at[3][p] && left_b[3])
                       || (word_b && (word_at[0][p] || word_at[1][p] || word_at[2][p] || word_at[3][p]));
  end

  // Equal neighbours. Two leftover records or two word records keep the flag
  // that they had. A word record can follow a leftover record of equal key,
  // but never the reverse, because the leftover goes first on a tie.
  logic [3:1] equal_beat;
  logic [3:1] equal_left;

  for (genvar p = 1; p < 8; p++) begin : g_equal
    if (p != 4) begin : g_used
      logic [2:0] left_pair_equal;
      logic [2:0] word_pair_equal;
      logic [3:0] mixed_equal;
      logic       flag;

      for (genvar i = 1; i < 4; i++) begin : g_own
        assign left_pair_equal[i - 1] = left_at[i][p] && left_at[i - 1][p - 1] && left_equal[i];
        assign word_pair_equal[i - 1] = word_at[i][p] && word_at[i - 1][p - 1] && word_equal[i];
      end

      for (genvar j = 0; j < 4; j++) begin : g_mixed
        assign mixed_equal[j] = word_at[j][p] && (
                                  (left_at[0][p - 1] && same[0][j])
                                || (left_at[1][p - 1] && same[1][j])
                                || (left_at[2][p - 1] && same[2][j])
                                || (left_at[3][p - 1] && same[3][j]));
      end

      assign flag = left_pair_equal != '0 || word_pair_equal != '0 || mixed_equal != '0;

      if (p < 4) begin : g_beat
        assign equal_beat[p] = flag;
      end else begin : g_left
        assign equal_left[p - 4] = flag;
      end
    end
  end

  // Lanes that share a key with lane i and lie at or below it, split by
  // stream. They are worked out here so that the segment sums that follow
  // start straight from registers.
  logic [3:0][3:0] into_a;
  logic [3:0][3:0] into_b;

  for (genvar i = 0; i < 4; i++) begin : g_into
    for (genvar j = 0; j < 4; j++) begin : g_from
      if (j == i) begin : g_self
        assign into_a[i][j] = !merged_b[j];
        assign into_b[i][j] = merged_b[j];
      end else if (j < i) begin : g_below
        assign into_a[i][j] = &equal_beat[i:j + 1] && !merged_b[j];
        assign into_b[i][j] = &equal_beat[i:j + 1] && merged_b[j];
      end else begin : g_above
        assign into_a[i][j] = 1'b0;
        assign into_b[i][j] = 1'b0;
      end
    end
  end

  // leftover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
    end else if (word_valid) begin
      left_valid <= 1'b1;
    end else if (word_flush) begin
      left_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      left <= merged[7:4];
      left_b <= merged_b[7:4];
      left_equal <= equal_left;
      left_pair <= word_pair;
    end
  end

  // beat
  logic send;

  assign send = (word_valid && left_valid) || word_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      beat_last <= word_flush;
      beat_last_pass <= word_last_pass;
      beat_pair <= left_pair;
      beat_equal <= equal_beat;
      beat_into_a <= into_a;
      beat_into_b <= into_b;
      beat_data <= merged[3:0];
    end
  end

endmodule
