// Word choice between the two prefetch queues
module sae_merge_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_init,
  input  logic         last_pass,
  input  logic         present_a,
  input  logic         present_b,
  input  logic [261:0] head_a,
  input  logic [261:0] head_b,
  input  logic         exhausted_a,
  input  logic         exhausted_b,
  output logic         pop_a,
  output logic         pop_b,
  output logic         flush,
  output logic         word_valid,
  output logic         word_flush,
  output logic         word_last_pass,
  output logic         word_b,
  output logic [3:1]   word_equal,
  output logic [4:0]   word_pair,
  output logic [255:0] word_data
);

  logic open;
  logic first;

  // first keys, extended by the pair index
  logic [37:0] first_a;
  logic [37:0] first_b;
  logic        a_first;

  assign first_a = {1'b0, head_a[260:256], head_a[63:32]};
  assign first_b = {1'b0, head_b[260:256], head_b[63:32]};
  assign a_first = first_a <= first_b;

  // A stream's next word starts at or above the last key that it gave, or in
  // a later pair once its run has ended. A head at or below that floor may go
  // while the other queue waits for its read, which saves the bubble.
  logic        floor_valid_a;
  logic        floor_valid_b;
  logic [37:0] floor_a;
  logic [37:0] floor_b;
  logic        a_under_b;
  logic        b_under_a;

  assign a_under_b = floor_valid_b && first_a <= floor_b;
  assign b_under_a = floor_valid_a && first_b <= floor_a;

  // Any head may open the pass, since the leftover is still empty.
  assign pop_a = present_a && (first || exhausted_b || (present_b ? a_first : a_under_b));
  assign pop_b = present_b && !pop_a && (first || exhausted_a || (present_a ? !a_first : b_under_a));
  assign flush = open && !first && exhausted_a && exhausted_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      first <= 1'b0;
      floor_valid_a <= 1'b0;
      floor_valid_b <= 1'b0;
      word_valid <= 1'b0;
      word_flush <= 1'b0;
    end else begin
      if (pass_init) begin
        open <= 1'b1;
        first <= 1'b1;
        floor_valid_a <= 1'b0;
        floor_valid_b <= 1'b0;
      end else begin
        if (pop_a || pop_b) begin
          first <= 1'b0;
        end
        if (pop_a) begin
          floor_valid_a <= 1'b1;
        end
        if (pop_b) begin
          floor_valid_b <= 1'b1;
        end
        if (flush) begin
          open <= 1'b0;
        end
      end
      word_valid <= pop_a || pop_b;
      word_flush <= flush;
    end
  end

  // floors from the popped words
  always_ff @(posedge clk) begin
    if (pop_a) begin
      floor_a <= head_a[261] ? {6'(head_a[260:256]) + 6'd1, 32'd0} : {1'b0, head_a[260:256], head_a[255:224]};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_b) begin
      floor_b <= head_b[261] ? {6'(head_b[260:256]) + 6'd1, 32'd0} : {1'b0, head_b[260:256], head_b[255:224]};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_a || pop_b || flush) begin
      word_last_pass <= last_pass;
    end
  end

  // equal neighbours inside a word, which are its pads
  logic [3:1] equal_a;
  logic [3:1] equal_b;

  for (genvar lane = 1; lane < 4; lane++) begin : g_equal
    assign equal_a[lane] = head_a[64*lane+63 -: 32] == head_a[64*lane-1 -: 32];
    assign equal_b[lane] = head_b[64*lane+63 -: 32] == head_b[64*lane-1 -: 32];
  end

  always_ff @(posedge clk) begin
    if (pop_a || pop_b) begin
      word_b <= pop_b;
      word_equal <= pop_a ? equal_a : equal_b;
      word_pair <= pop_a ? head_a[260:256] : head_b[260:256];
      word_data <= pop_a ? head_a[255:0] : head_b[255:0];
    end
  end

endmodule
