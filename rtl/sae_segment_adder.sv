// Segmented adder for one sorted block of four records. Equal keys sit next to
// each other after sorting, and a two-level prefix sum within each run of equal
// keys leaves the run's total (mod 2^32) on its last record, which is marked as
// the survivor. Each level has one 32-bit add, run beside the key compare and
// picked by a 2:1 select.
module sae_segment_adder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_marker,
  input  logic [3:0]   in_keep,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic         out_marker,
  output logic [3:0]   out_last,
  output logic [255:0] out_data
);

  // Adjacent compare and sum
  logic [31:0] in_key    [4];
  logic [31:0] in_addend [4];
  logic [3:1]  same_next;
  logic [31:0] near_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_key[lane]    = in_data[64*lane+32 +: 32];
      in_addend[lane] = in_data[64*lane +: 32];
    end

    near_next[0] = in_addend[0];
    for (int lane = 1; lane < 4; lane++) begin
      same_next[lane] = in_keep[lane] && in_keep[lane-1] && in_key[lane] == in_key[lane-1];
      near_next[lane] = same_next[lane] ? in_addend[lane] + in_addend[lane-1] : in_addend[lane];
    end
  end

  logic        near_valid;
  logic        near_marker;
  logic [3:0]  near_keep;
  logic [3:1]  near_same;
  logic [31:0] near_key [4];
  logic [31:0] near_sum [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid  <= 1'b0;
      near_marker <= 1'b0;
      near_keep   <= 4'd0;
      near_same   <= 3'd0;
    end else begin
      near_valid  <= in_valid;
      near_marker <= in_valid && in_marker;
      near_keep   <= in_valid ? in_keep : 4'd0;
      near_same   <= in_valid ? same_next : 3'd0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_near
    always_ff @(posedge clk) begin
      if (in_valid && in_keep[lane]) begin
        near_key[lane] <= in_key[lane];
        near_sum[lane] <= near_next[lane];
      end
    end
  end

  // Sum from two lanes down
  logic [31:0] far_next [4];
  logic [3:0]  last_next;

  always_comb begin
    far_next[0] = near_sum[0];
    far_next[1] = near_sum[1];
    for (int lane = 2; lane < 4; lane++) begin
      far_next[lane] = (near_same[lane] && near_same[lane-1]) ? near_sum[lane] + near_sum[lane-2] : near_sum[lane];
    end

    for (int lane = 0; lane < 3; lane++) begin
      last_next[lane] = near_keep[lane] && !near_same[lane+1];
    end
    last_next[3] = near_keep[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
      out_last   <= 4'd0;
    end else begin
      out_valid  <= near_valid;
      out_marker <= near_valid && near_marker;
      out_last   <= near_valid ? last_next : 4'd0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_far
    always_ff @(posedge clk) begin
      if (near_valid && last_next[lane]) begin
        out_data[64*lane +: 64] <= {near_key[lane], far_next[lane]};
      end
    end
  end

endmodule
