// Maps a tile's fill, merge-read and merge-write ports onto its three buffers
module sae_sram_mux (
    input  logic              fill_en,
    input  logic [5:0]        fill_addr,
    input  logic [255:0]      fill_data,
    input  logic              mrd_en,
    input  logic [5:0]        mrd_addr,
    output logic [255:0]      mrd_data,
    input  logic              mwr_en,
    input  logic [5:0]        mwr_addr,
    input  logic [255:0]      mwr_data,
    input  logic [1:0]        role_fill,
    input  logic [1:0]        role_read,
    input  logic [1:0]        role_write,
    output logic [2:0]        buffer_enable,
    output logic [2:0]        buffer_write,
    output logic [2:0][5:0]   buffer_address,
    output logic [2:0][255:0] buffer_write_data,
    input  logic [2:0][255:0] buffer_read_data
);

    for (genvar b = 0; b < 3; b++) begin : g_buffer
        logic is_fill;
        logic is_read;
        logic is_write;

        assign is_fill  = role_fill == 2'(b);
        assign is_read  = role_read == 2'(b);
        assign is_write = role_write == 2'(b);

        assign buffer_enable[b]     = (fill_en & is_fill) | (mrd_en & is_read) | (mwr_en & is_write);
        assign buffer_write[b]      = (fill_en & is_fill) | (mwr_en & is_write);
        assign buffer_address[b]    = is_fill ? fill_addr : (is_write ? mwr_addr : mrd_addr);
        assign buffer_write_data[b] = is_fill ? fill_data : mwr_data;
    end

    // Unregistered, the tile samples it in the cycle after its read
    always_comb begin
        case (role_read)
            2'd0:    mrd_data = buffer_read_data[0];
            2'd1:    mrd_data = buffer_read_data[1];
            default: mrd_data = buffer_read_data[2];
        endcase
    end

endmodule
