// Packs a block's survivors into the low lanes and pads the lanes above them.
module sae_compactor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_marker,
  input  logic [3:0]   in_last,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic         out_marker,
  output logic         out_word,
  output logic [255:0] out_data
);

  logic [31:0] key    [4];
  logic [31:0] addend [4];
  logic [1:0]  rank   [4];
  logic [2:0]  survivors;
  logic [31:0] pad_key;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      key[lane]    = in_data[64*lane+32 +: 32];
      addend[lane] = in_data[64*lane +: 32];
    end

    rank[0] = 2'd0;
    for (int lane = 1; lane < 4; lane++) begin
      rank[lane] = rank[lane-1] + {1'b0, in_last[lane-1]};
    end
    survivors = {1'b0, rank[3]} + {2'b0, in_last[3]};

    // The highest survivor is the block's largest key
    pad_key = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_last[lane]) begin
        pad_key = key[lane];
      end
    end
  end

  // Slot selects
  logic [63:0] slot_next [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_next[slot] = (3'(slot) >= survivors) ? {pad_key, 32'd0} : 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (in_last[lane] && rank[lane] == 2'(slot)) begin
          slot_next[slot] = slot_next[slot] | {key[lane], addend[lane]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
      out_word   <= 1'b0;
    end else begin
      out_valid  <= in_valid;
      out_marker <= in_valid && in_marker;
      out_word   <= in_valid && in_last != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last != 4'd0) begin
      out_data <= {slot_next[3], slot_next[2], slot_next[1], slot_next[0]};
    end
  end

endmodule
