// Bitonic sorter for one block of records, one compare-exchange stage per cycle.
// Empty lanes (keep low) sort above every key, so a partial block comes out with
// its records in the low lanes in ascending key order.
module sae_block_sorter #(
  parameter int WIDTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_marker,
  input  logic [WIDTH-1:0]    in_keep,
  input  logic [64*WIDTH-1:0] in_data,

  output logic                out_valid,
  output logic                out_marker,
  output logic [WIDTH-1:0]    out_keep,
  output logic [64*WIDTH-1:0] out_data
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int STAGES = LEVELS * (LEVELS + 1) / 2;

  // Stage registers
  logic             stage_valid  [1:STAGES];
  logic             stage_marker [1:STAGES];
  logic [WIDTH-1:0] stage_keep   [1:STAGES];
  logic [63:0]      stage_record [1:STAGES][WIDTH];

  assign out_valid  = stage_valid[STAGES];
  assign out_marker = stage_marker[STAGES];
  assign out_keep   = stage_keep[STAGES];

  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_out
    assign out_data[64*lane +: 64] = stage_record[STAGES][lane];
  end

  // Network
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar step = level; step >= 1; step--) begin : g_step
      localparam int STAGE = level * (level - 1) / 2 + (level - step);
      localparam int SPAN  = 1 << (step - 1);
      localparam int GROUP = 1 << level;

      logic             source_valid;
      logic             source_marker;
      logic [WIDTH-1:0] source_keep;
      logic [63:0]      source_record [WIDTH];

      if (STAGE == 0) begin : g_first
        assign source_valid  = in_valid;
        assign source_marker = in_marker;
        assign source_keep   = in_keep;
        for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
          assign source_record[lane] = in_data[64*lane +: 64];
        end
      end else begin : g_later
        assign source_valid  = stage_valid[STAGE];
        assign source_marker = stage_marker[STAGE];
        assign source_keep   = stage_keep[STAGE];
        for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
          assign source_record[lane] = stage_record[STAGE][lane];
        end
      end

      logic [WIDTH-1:0] keep_next;
      logic [63:0]      record_next [WIDTH];

      for (genvar lane = 0; lane < WIDTH; lane++) begin : g_pair
        if ((lane & SPAN) == 0) begin : g_exchange
          localparam int  PARTNER    = lane + SPAN;
          localparam bit  DESCENDING = (lane & GROUP) != 0;
          localparam int  FIRST      = DESCENDING ? PARTNER : lane;
          localparam int  SECOND     = DESCENDING ? lane : PARTNER;

          logic        first_keep;
          logic        second_keep;
          logic [31:0] first_key;
          logic [31:0] second_key;
          logic        swap;

          assign first_keep  = source_keep[FIRST];
          assign second_keep = source_keep[SECOND];
          assign first_key   = source_record[FIRST][63:32];
          assign second_key  = source_record[SECOND][63:32];

          // Empty lanes count as above every key
          assign swap = (first_keep && second_keep) ? first_key > second_key : !first_keep && second_keep;

          assign keep_next[lane]      = swap ? source_keep[PARTNER] : source_keep[lane];
          assign keep_next[PARTNER]   = swap ? source_keep[lane] : source_keep[PARTNER];
          assign record_next[lane]    = swap ? source_record[PARTNER] : source_record[lane];
          assign record_next[PARTNER] = swap ? source_record[lane] : source_record[PARTNER];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid[STAGE+1]  <= 1'b0;
          stage_marker[STAGE+1] <= 1'b0;
          stage_keep[STAGE+1]   <= '0;
        end else begin
          stage_valid[STAGE+1]  <= source_valid;
          stage_marker[STAGE+1] <= source_valid && source_marker;
          stage_keep[STAGE+1]   <= source_valid ? keep_next : '0;
        end
      end

      for (genvar lane = 0; lane < WIDTH; lane++) begin : g_hold
        always_ff @(posedge clk) begin
          if (source_valid && keep_next[lane]) begin
            stage_record[STAGE+1][lane] <= record_next[lane];
          end
        end
      end
    end
  end

endmodule
