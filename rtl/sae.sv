// Urtite-SAE top level: feeder, APB registers, eight tiles with their buffers and request ports.
// Everything outside the tiles runs on clk except the APB half of the register crossing on pclk.
// Both resets are synchronized into both clock domains, and the core reset is registered once more
// next to each tile, because it fans out to most of the flops in the block.
module sae (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         host_valid,
    output logic         host_ready,
    input  logic [3:0]   host_keep,
    input  logic [255:0] host_data,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    // Chains 8 and 9 (top flops on clk and pclk) exist only after the flow stitches them.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]   scan_out,
    output logic         req0_valid,
    output logic         req0_last,
    output logic [27:0]  req0_addr,
    output logic [15:0]  req0_mask,
    output logic [255:0] req0_data,
    input  logic         req0_credit,
    output logic         req1_valid,
    output logic         req1_last,
    output logic [27:0]  req1_addr,
    output logic [15:0]  req1_mask,
    output logic [255:0] req1_data,
    input  logic         req1_credit,
    output logic         req2_valid,
    output logic         req2_last,
    output logic [27:0]  req2_addr,
    output logic [15:0]  req2_mask,
    output logic [255:0] req2_data,
    input  logic         req2_credit,
    output logic         req3_valid,
    output logic         req3_last,
    output logic [27:0]  req3_addr,
    output logic [15:0]  req3_mask,
    output logic [255:0] req3_data,
    input  logic         req3_credit,
    output logic         req4_valid,
    output logic         req4_last,
    output logic [27:0]  req4_addr,
    output logic [15:0]  req4_mask,
    output logic [255:0] req4_data,
    input  logic         req4_credit,
    output logic         req5_valid,
    output logic         req5_last,
    output logic [27:0]  req5_addr,
    output logic [15:0]  req5_mask,
    output logic [255:0] req5_data,
    input  logic         req5_credit,
    output logic         req6_valid,
    output logic         req6_last,
    output logic [27:0]  req6_addr,
    output logic [15:0]  req6_mask,
    output logic [255:0] req6_data,
    input  logic         req6_credit,
    output logic         req7_valid,
    output logic         req7_last,
    output logic [27:0]  req7_addr,
    output logic [15:0]  req7_mask,
    output logic [255:0] req7_data,
    input  logic         req7_credit
);

    // Reset synchronizers
    logic core_rst_n;
    logic core_rst_n_pclk;
    logic apb_rst_n;
    logic apb_rst_n_clk;

    sae_sync u_core_reset_sync (
        .clk     (clk),
        .async_in(rst_n),
        .sync_out(core_rst_n)
    );

    sae_sync u_core_reset_sync_pclk (
        .clk     (pclk),
        .async_in(rst_n),
        .sync_out(core_rst_n_pclk)
    );

    sae_sync u_apb_reset_sync (
        .clk     (pclk),
        .async_in(presetn),
        .sync_out(apb_rst_n)
    );

    sae_sync u_apb_reset_sync_clk (
        .clk     (clk),
        .async_in(presetn),
        .sync_out(apb_rst_n_clk)
    );

    // APB crossing and registers
    logic        access;
    logic        access_write;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    logic        access_error;
    logic [4:0]  select;
    logic        flush_start;
    logic [3:0]  accepted_keep;
    logic        feeder_busy;
    logic [7:0]  tile_idle;
    logic [7:0]  tile_flush_done;
    logic [7:0]  evt_request;
    logic [7:0]  evt_batch;
    logic [7:0]  evt_stall;

    sae_apb u_apb (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .core_rst_n_pclk(core_rst_n_pclk),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .apb_rst_n_clk  (apb_rst_n_clk),
        .access         (access),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    sae_apb_regs u_apb_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .access         (access),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .select         (select),
        .flush_start    (flush_start),
        .accepted_keep  (accepted_keep),
        .feeder_busy    (feeder_busy),
        .tile_idle      (tile_idle),
        .tile_flush_done(tile_flush_done),
        .evt_request    (evt_request),
        .evt_batch      (evt_batch),
        .evt_stall      (evt_stall)
    );

    // Feeder and broadcast
    logic [7:0]        tile_rst_n;
    logic [7:0]        tile_room;
    logic [7:0][3:0]   tile_keep;
    logic [7:0][255:0] tile_data;
    logic [7:0]        tile_flush;

    sae_feeder u_feeder (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .tile_rst_n   (tile_rst_n),
        .select       (select),
        .flush_start  (flush_start),
        .host_valid   (host_valid),
        .host_ready   (host_ready),
        .host_keep    (host_keep),
        .host_data    (host_data),
        .tile_room    (tile_room),
        .tile_keep    (tile_keep),
        .tile_data    (tile_data),
        .tile_flush   (tile_flush),
        .accepted_keep(accepted_keep),
        .busy         (feeder_busy)
    );

    // Tiles, buffers and request ports
    logic [7:0]        port_valid;
    logic [7:0]        port_last;
    logic [7:0][27:0]  port_addr;
    logic [7:0][15:0]  port_mask;
    logic [7:0][255:0] port_data;
    logic [7:0]        port_credit;

    assign port_credit = {req7_credit, req6_credit, req5_credit, req4_credit, req3_credit, req2_credit, req1_credit, req0_credit};

    for (genvar t = 0; t < 8; t++) begin : g_sub
        logic         fill_en;
        logic [5:0]   fill_addr;
        logic [255:0] fill_data;
        logic         mrd_en;
        logic [5:0]   mrd_addr;
        logic [255:0] mrd_data;
        logic         mwr_en;
        logic [5:0]   mwr_addr;
        logic [255:0] mwr_data;
        logic [1:0]   role_fill;
        logic [1:0]   role_read;
        logic [1:0]   role_write;
        logic         req_valid;
        logic         req_last;
        logic [27:0]  req_addr;
        logic [15:0]  req_mask;
        logic [255:0] req_data;
        logic         req_credit;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0]   tile_scan_out;
        /* verilator lint_on UNUSEDSIGNAL */

        logic [2:0]        buffer_enable;
        logic [2:0]        buffer_write;
        logic [2:0][5:0]   buffer_address;
        logic [2:0][255:0] buffer_write_data;
        logic [2:0][255:0] buffer_read_data;

        // Local reset copy
        // Marked keep because synthesis would otherwise merge the eight copies into one flop.
        (* keep *)
        always_ff @(posedge clk) begin
            tile_rst_n[t] <= core_rst_n;
        end

        // The flow replaces this chain link when it stitches the real chains.
        sae_tile u_tile (
            .clk        (clk),
            .rst_n      (tile_rst_n[t]),
            .scan_en    (scan_en),
            .scan_in    ({tile_scan_out[0], scan_in[t]}),
            .scan_out   (tile_scan_out),
            .in_keep    (tile_keep[t]),
            .in_data    (tile_data[t]),
            .flush      (tile_flush[t]),
            .in_room    (tile_room[t]),
            .flush_done (tile_flush_done[t]),
            .idle       (tile_idle[t]),
            .fill_en    (fill_en),
            .fill_addr  (fill_addr),
            .fill_data  (fill_data),
            .mrd_en     (mrd_en),
            .mrd_addr   (mrd_addr),
            .mrd_data   (mrd_data),
            .mwr_en     (mwr_en),
            .mwr_addr   (mwr_addr),
            .mwr_data   (mwr_data),
            .role_fill  (role_fill),
            .role_read  (role_read),
            .role_write (role_write),
            .req_valid  (req_valid),
            .req_last   (req_last),
            .req_addr   (req_addr),
            .req_mask   (req_mask),
            .req_data   (req_data),
            .req_credit (req_credit),
            .evt_request(evt_request[t]),
            .evt_batch  (evt_batch[t]),
            .evt_stall  (evt_stall[t])
        );

        sae_sram_mux u_sram_mux (
            .fill_en          (fill_en),
            .fill_addr        (fill_addr),
            .fill_data        (fill_data),
            .mrd_en           (mrd_en),
            .mrd_addr         (mrd_addr),
            .mrd_data         (mrd_data),
            .mwr_en           (mwr_en),
            .mwr_addr         (mwr_addr),
            .mwr_data         (mwr_data),
            .role_fill        (role_fill),
            .role_read        (role_read),
            .role_write       (role_write),
            .buffer_enable    (buffer_enable),
            .buffer_write     (buffer_write),
            .buffer_address   (buffer_address),
            .buffer_write_data(buffer_write_data),
            .buffer_read_data (buffer_read_data)
        );

        sae_sram_64x256 u_sram_0 (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (buffer_enable[0]),
            .write     (buffer_write[0]),
            .address   (buffer_address[0]),
            .write_data(buffer_write_data[0]),
            .read_data (buffer_read_data[0])
        );

        sae_sram_64x256 u_sram_1 (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (buffer_enable[1]),
            .write     (buffer_write[1]),
            .address   (buffer_address[1]),
            .write_data(buffer_write_data[1]),
            .read_data (buffer_read_data[1])
        );

        sae_sram_64x256 u_sram_2 (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (buffer_enable[2]),
            .write     (buffer_write[2]),
            .address   (buffer_address[2]),
            .write_data(buffer_write_data[2]),
            .read_data (buffer_read_data[2])
        );

        sae_req_port u_req_port (
            .clk        (clk),
            .rst_n      (tile_rst_n[t]),
            .req_valid  (req_valid),
            .req_last   (req_last),
            .req_addr   (req_addr),
            .req_mask   (req_mask),
            .req_data   (req_data),
            .req_credit (req_credit),
            .port_valid (port_valid[t]),
            .port_last  (port_last[t]),
            .port_addr  (port_addr[t]),
            .port_mask  (port_mask[t]),
            .port_data  (port_data[t]),
            .port_credit(port_credit[t])
        );
    end

    // Request port outputs
    assign req0_valid = port_valid[0];
    assign req0_last  = port_last[0];
    assign req0_addr  = port_addr[0];
    assign req0_mask  = port_mask[0];
    assign req0_data  = port_data[0];
    assign req1_valid = port_valid[1];
    assign req1_last  = port_last[1];
    assign req1_addr  = port_addr[1];
    assign req1_mask  = port_mask[1];
    assign req1_data  = port_data[1];
    assign req2_valid = port_valid[2];
    assign req2_last  = port_last[2];
    assign req2_addr  = port_addr[2];
    assign req2_mask  = port_mask[2];
    assign req2_data  = port_data[2];
    assign req3_valid = port_valid[3];
    assign req3_last  = port_last[3];
    assign req3_addr  = port_addr[3];
    assign req3_mask  = port_mask[3];
    assign req3_data  = port_data[3];
    assign req4_valid = port_valid[4];
    assign req4_last  = port_last[4];
    assign req4_addr  = port_addr[4];
    assign req4_mask  = port_mask[4];
    assign req4_data  = port_data[4];
    assign req5_valid = port_valid[5];
    assign req5_last  = port_last[5];
    assign req5_addr  = port_addr[5];
    assign req5_mask  = port_mask[5];
    assign req5_data  = port_data[5];
    assign req6_valid = port_valid[6];
    assign req6_last  = port_last[6];
    assign req6_addr  = port_addr[6];
    assign req6_mask  = port_mask[6];
    assign req6_data  = port_data[6];
    assign req7_valid = port_valid[7];
    assign req7_last  = port_last[7];
    assign req7_addr  = port_addr[7];
    assign req7_mask  = port_mask[7];
    assign req7_data  = port_data[7];

    // Scan chains are stitched by the flow, so the RTL leaves the outputs low.
    assign scan_out = 10'd0;

endmodule
