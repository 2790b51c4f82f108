// The feeder takes host beats at the west edge and broadcasts each one to the eight tiles
// through a row register and a per-tile register. Each lane's tile (key[s+2:s]) is decoded from
// the west register, so the row registers already carry a keep mask per tile. The per-tile
// registers load their keep every cycle and their data only for a non-zero keep.
module sae_feeder (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [7:0]          tile_rst_n,
    input  logic [4:0]          select,
    input  logic                flush_start,
    input  logic                host_valid,
    output logic                host_ready,
    input  logic [3:0]          host_keep,
    input  logic [255:0]        host_data,
    input  logic [7:0]          tile_room,
    output logic [7:0][3:0]     tile_keep,
    output logic [7:0][255:0]   tile_data,
    output logic [7:0]          tile_flush,
    output logic [3:0]          accepted_keep,
    output logic                busy
);

    // Ready loop
    logic [7:0] room;
    logic       accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room       <= 8'd0;
            host_ready <= 1'b0;
        end else begin
            room       <= tile_room;
            host_ready <= &room;
        end
    end

    assign accept = host_valid & host_ready;

    // West-edge beat register
    logic [3:0]   beat_keep;
    logic         beat_flush;
    logic [255:0] beat_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_keep  <= 4'd0;
            beat_flush <= 1'b0;
        end else begin
            beat_keep  <= accept ? host_keep : 4'd0;
            beat_flush <= flush_start;
        end
    end

    // Each lane loads only when it is kept, so that a beat with one kept lane moves one lane
    for (genvar i = 0; i < 4; i++) begin : g_beat
        always_ff @(posedge clk) begin
            if (accept && host_keep[i]) begin
                beat_data[64*i +: 64] <= host_data[64*i +: 64];
            end
        end
    end

    assign accepted_keep = beat_keep;

    // Tile of each lane
    logic [3:0][2:0] lane_tile;
    logic [7:0][3:0] mask;

    for (genvar i = 0; i < 4; i++) begin : g_lane
        logic [31:0] key;

        assign key          = beat_data[64*i+32 +: 32];
        assign lane_tile[i] = 3'(key >> select);

        for (genvar t = 0; t < 8; t++) begin : g_tile
            assign mask[t][i] = beat_keep[i] & (lane_tile[i] == 3'(t));
        end
    end

    // Row registers at the west spine
    logic [3:0][1:0][3:0] row_keep;
    logic [3:0]           row_flush;
    logic [3:0][255:0]    row_data;

    for (genvar r = 0; r < 4; r++) begin : g_row
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                row_keep[r]  <= '0;
                row_flush[r] <= 1'b0;
            end else begin
                row_keep[r]  <= {mask[2*r+1], mask[2*r]};
                row_flush[r] <= beat_flush;
            end
        end

        always_ff @(posedge clk) begin
            if (mask[2*r] != 4'd0 || mask[2*r+1] != 4'd0) begin
                row_data[r] <= beat_data;
            end
        end
    end

    // Per-tile registers next to the tiles
    for (genvar t = 0; t < 8; t++) begin : g_tile
        logic [3:0] next_keep;

        assign next_keep = row_keep[t/2][t%2];

        // The keep field loads every cycle, so an empty beat clears it and a record is never repeated
        always_ff @(posedge clk) begin
            if (!tile_rst_n[t]) begin
                tile_keep[t]  <= 4'd0;
                tile_flush[t] <= 1'b0;
            end else begin
                tile_keep[t]  <= next_keep;
                tile_flush[t] <= row_flush[t/2];
            end
        end

        always_ff @(posedge clk) begin
            if (next_keep != 4'd0) begin
                tile_data[t] <= row_data[t/2];
            end
        end
    end

    // Occupancy for STATUS.idle
    // A beat counts as busy for four cycles from the west register, until the tile's own idle flag
    // can show it. This assumes that a tile drops idle at most two cycles after its in_keep.
    logic [2:0] beat_history;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_history <= 3'd0;
        end else begin
            beat_history <= {beat_history[1:0], beat_keep != 4'd0};
        end
    end

    assign busy = beat_keep != 4'd0 || beat_history != 3'd0;

endmodule
