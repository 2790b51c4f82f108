// Unit checks of the top level around the tiles
module sae_top_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // Clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #500 clk = ~clk;

    initial begin
        #1370;
        forever #5000 pclk = ~pclk;
    end

    // Device
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         host_valid = 1'b0;
    logic         host_ready;
    logic [3:0]   host_keep = '0;
    logic [255:0] host_data = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [9:0]   scan_out;

    logic [7:0]        req_valid;
    logic [7:0]        req_last;
    logic [7:0][27:0]  req_addr;
    logic [7:0][15:0]  req_mask;
    logic [7:0][255:0] req_data;
    logic [7:0]        req_credit = '0;

    sae dut (
        .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
        .host_valid(host_valid), .host_ready(host_ready), .host_keep(host_keep), .host_data(host_data),
        .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
        .scan_en(1'b0), .scan_in(10'd0), .scan_out(scan_out),
        .req0_valid(req_valid[0]), .req0_last(req_last[0]), .req0_addr(req_addr[0]), .req0_mask(req_mask[0]),
        .req0_data(req_data[0]), .req0_credit(req_credit[0]),
        .req1_valid(req_valid[1]), .req1_last(req_last[1]), .req1_addr(req_addr[1]), .req1_mask(req_mask[1]),
        .req1_data(req_data[1]), .req1_credit(req_credit[1]),
        .req2_valid(req_valid[2]), .req2_last(req_last[2]), .req2_addr(req_addr[2]), .req2_mask(req_mask[2]),
        .req2_data(req_data[2]), .req2_credit(req_credit[2]),
        .req3_valid(req_valid[3]), .req3_last(req_last[3]), .req3_addr(req_addr[3]), .req3_mask(req_mask[3]),
        .req3_data(req_data[3]), .req3_credit(req_credit[3]),
        .req4_valid(req_valid[4]), .req4_last(req_last[4]), .req4_addr(req_addr[4]), .req4_mask(req_mask[4]),
        .req4_data(req_data[4]), .req4_credit(req_credit[4]),
        .req5_valid(req_valid[5]), .req5_last(req_last[5]), .req5_addr(req_addr[5]), .req5_mask(req_mask[5]),
        .req5_data(req_data[5]), .req5_credit(req_credit[5]),
        .req6_valid(req_valid[6]), .req6_last(req_last[6]), .req6_addr(req_addr[6]), .req6_mask(req_mask[6]),
        .req6_data(req_data[6]), .req6_credit(req_credit[6]),
        .req7_valid(req_valid[7]), .req7_last(req_last[7]), .req7_addr(req_addr[7]), .req7_mask(req_mask[7]),
        .req7_data(req_data[7]), .req7_credit(req_credit[7])
    );

    // Error reporting
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("%0t FAIL %s", $time, message);
        if (errors >= 20) begin
            $display("FAIL sae_top_tb: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    // Register map
    localparam logic [11:0] AddrSelect   = 12'h000;
    localparam logic [11:0] AddrFlush    = 12'h004;
    localparam logic [11:0] AddrStatus   = 12'h008;
    localparam logic [11:0] AddrRecords  = 12'h010;
    localparam logic [11:0] AddrRequests = 12'h014;
    localparam logic [11:0] AddrBatches  = 12'h018;
    localparam logic [11:0] AddrStalls   = 12'h01C;

    // Tile port overrides
    // Only nets of the top are forced, so the checks run with any tile behind them.
    logic [7:0]        room_block = '0;
    logic [7:0]        memory_override = '0;
    logic [7:0]        mem_fill_en = '0;
    logic [7:0][5:0]   mem_fill_addr = '0;
    logic [7:0][255:0] mem_fill_data = '0;
    logic [7:0]        mem_mrd_en = '0;
    logic [7:0][5:0]   mem_mrd_addr = '0;
    logic [7:0]        mem_mwr_en = '0;
    logic [7:0][5:0]   mem_mwr_addr = '0;
    logic [7:0][255:0] mem_mwr_data = '0;
    logic [7:0][1:0]   mem_role_fill = '0;
    logic [7:0][1:0]   mem_role_read = '0;
    logic [7:0][1:0]   mem_role_write = '0;
    logic [7:0][255:0] tile_mrd_data;
    logic [7:0][2:0]   buffer_enable;
    logic [7:0][2:0]   expected_enable;

    for (genvar t = 0; t < 8; t++) begin : g_tile
        always @(room_block[t]) begin
            if (room_block[t]) begin
                force dut.tile_room[t] = 1'b0;
            end else begin
                release dut.tile_room[t];
            end
        end

        always @(memory_override[t]) begin
            if (memory_override[t]) begin
                force dut.g_sub[t].fill_en    = mem_fill_en[t];
                force dut.g_sub[t].fill_addr  = mem_fill_addr[t];
                force dut.g_sub[t].fill_data  = mem_fill_data[t];
                force dut.g_sub[t].mrd_en     = mem_mrd_en[t];
                force dut.g_sub[t].mrd_addr   = mem_mrd_addr[t];
                force dut.g_sub[t].mwr_en     = mem_mwr_en[t];
                force dut.g_sub[t].mwr_addr   = mem_mwr_addr[t];
                force dut.g_sub[t].mwr_data   = mem_mwr_data[t];
                force dut.g_sub[t].role_fill  = mem_role_fill[t];
                force dut.g_sub[t].role_read  = mem_role_read[t];
                force dut.g_sub[t].role_write = mem_role_write[t];
            end else begin
                release dut.g_sub[t].fill_en;
                release dut.g_sub[t].fill_addr;
                release dut.g_sub[t].fill_data;
                release dut.g_sub[t].mrd_en;
                release dut.g_sub[t].mrd_addr;
                release dut.g_sub[t].mwr_en;
                release dut.g_sub[t].mwr_addr;
                release dut.g_sub[t].mwr_data;
                release dut.g_sub[t].role_fill;
                release dut.g_sub[t].role_read;
                release dut.g_sub[t].role_write;
            end
        end

        assign tile_mrd_data[t] = dut.g_sub[t].mrd_data;
        assign buffer_enable[t] = dut.g_sub[t].buffer_enable;

        // A buffer is enabled exactly when one of the tile's ports addresses it
        for (genvar b = 0; b < 3; b++) begin : g_buffer
            assign expected_enable[t][b] = (dut.g_sub[t].fill_en && dut.g_sub[t].role_fill == 2'(b))
                                         || (dut.g_sub[t].mrd_en && dut.g_sub[t].role_read == 2'(b))
                                         || (dut.g_sub[t].mwr_en && dut.g_sub[t].role_write == 2'(b));
        end
    end

    // Gated SRAM clock of tile 5, buffer 1
    int gated_edges = 0;
    int enabled_cycles = 0;

    always @(posedge dut.g_sub[5].u_sram_1.gated_clk) gated_edges++;

    always @(posedge clk) begin
        if (dut.g_sub[5].u_sram_1.enable) begin
            enabled_cycles++;
        end
        if (rst_n && buffer_enable != expected_enable) begin
            fail($sformatf("buffer enables %h, expected %h", buffer_enable, expected_enable));
        end
    end

    // Memory image model
    // Every accepted record is added to the expected image, and every request to the image that
    // the controllers would build. A record lost or repeated shows as a wrong sum.
    logic [4:0]  model_select = 5'd4;
    logic [31:0] expected_sum [logic [31:0]];
    logic [31:0] memory_sum [logic [31:0]];
    int          accepted_records [8];
    int          marker_records [8];
    int          total_records = 0;
    int          total_requests = 0;
    int          total_batches = 0;
    int          total_stalls = 0;

    function automatic int tile_of(input logic [31:0] key);
        return int'((key >> model_select) & 32'd7);
    endfunction

    // The marker enters the feeder with the beat accepted in the same cycle, so each tile must
    // have received exactly the records accepted up to that cycle when the marker reaches it.
    always @(posedge clk) begin
        if (host_valid && host_ready) begin
            for (int i = 0; i < 4; i++) begin
                if (host_keep[i]) begin
                    logic [31:0] key;
                    key = host_data[64*i+32 +: 32];
                    if (!expected_sum.exists(key)) begin
                        expected_sum[key] = 32'd0;
                    end
                    expected_sum[key] += host_data[64*i +: 32];
                    accepted_records[tile_of(key)]++;
                    total_records++;
                end
            end
        end
        if (dut.u_apb_regs.flush_start) begin
            marker_records = accepted_records;
        end
    end

    // Records and markers at the tile inputs
    int tile_received [8];
    int markers_seen = 0;

    always @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            if (rst_n) begin
                for (int i = 0; i < 4; i++) begin
                    tile_received[t] += int'(dut.tile_keep[t][i]);
                end
                if (dut.tile_flush[t]) begin
                    markers_seen++;
                    if (tile_received[t] != marker_records[t]) begin
                        fail($sformatf("tile %0d has %0d records at its flush marker, expected %0d",
                                       t, tile_received[t], marker_records[t]));
                    end
                end
            end
        end
    end

    // Tile events behind the counters
    always @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            total_batches += int'(dut.evt_batch[t]);
            total_stalls  += int'(dut.evt_stall[t]);
        end
    end

    // Request port checker
    logic [7:0]        first_seen = '0;
    logic [7:0][27:0]  first_addr;
    logic [7:0][15:0]  first_mask;
    logic [7:0][255:0] first_data;

    always @(posedge clk) begin
        for (int n = 0; n < 8; n++) begin
            if (!rst_n) begin
                first_seen[n] = 1'b0;
            end else if (req_valid[n] && !req_last[n]) begin
                if (first_seen[n]) begin
                    fail($sformatf("port %0d: two first beats", n));
                end
                first_seen[n] = 1'b1;
                first_addr[n] = req_addr[n];
                first_mask[n] = req_mask[n];
                first_data[n] = req_data[n];
                total_requests++;
            end else if (req_valid[n] && req_last[n]) begin
                if (!first_seen[n]) begin
                    fail($sformatf("port %0d: second beat without a first", n));
                end
                first_seen[n] = 1'b0;
                if (req_addr[n] != first_addr[n] || req_mask[n] != first_mask[n]) begin
                    fail($sformatf("port %0d: address or mask changed between beats", n));
                end
                for (int w = 0; w < 16; w++) begin
                    logic [31:0] key;
                    logic [31:0] word;
                    key  = {first_addr[n], 4'(w)};
                    word = w < 8 ? first_data[n][32*w +: 32] : req_data[n][32*(w-8) +: 32];
                    if (first_mask[n][w]) begin
                        if (tile_of(key) != n) begin
                            fail($sformatf("port %0d: key %h belongs to tile %0d", n, key, tile_of(key)));
                        end
                        if (!memory_sum.exists(key)) begin
                            memory_sum[key] = 32'd0;
                        end
                        memory_sum[key] += word;
                    end else if (word != 32'd0) begin
                        fail($sformatf("port %0d: word %0d is not zero outside the mask", n, w));
                    end
                end
            end else if (first_seen[n]) begin
                fail($sformatf("port %0d: first beat not followed by a second", n));
                first_seen[n] = 1'b0;
            end
        end
    end

    // Controller credit model
    int   cycle = 0;
    int   credit_delay = 20;
    logic [7:0] credit_hold = '0;
    int   credit_due [8][$];

    always @(posedge clk) begin
        cycle++;
        for (int n = 0; n < 8; n++) begin
            if (req_valid[n] && !req_last[n]) begin
                credit_due[n].push_back(cycle + credit_delay);
            end
        end
    end

    always @(negedge clk) begin
        for (int n = 0; n < 8; n++) begin
            req_credit[n] <= 1'b0;
            if (!credit_hold[n] && credit_due[n].size() != 0 && credit_due[n][0] <= cycle) begin
                void'(credit_due[n].pop_front());
                req_credit[n] <= 1'b1;
            end
        end
    end

    // Core reset drops everything in flight, so the models restart when it ends
    always @(posedge rst_n) begin
        for (int t = 0; t < 8; t++) begin
            credit_due[t].delete();
            accepted_records[t] = 0;
            marker_records[t]   = 0;
            tile_received[t]    = 0;
        end
        expected_sum.delete();
        memory_sum.delete();
        first_seen     = '0;
        model_select   = 5'd4;
        total_records  = 0;
        total_requests = 0;
        total_batches  = 0;
        total_stalls   = 0;
    end

    // Reset watch
    // Checked after the synchronizer latency, three clk edges for host_ready and one more for
    // the request ports, which take the reset copy next to their tile.
    int reset_cycles = 0;

    always @(posedge clk) begin
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (reset_cycles >= 4 && host_ready) begin
            fail("host_ready high during core reset");
        end
        if (reset_cycles >= 5 && req_valid != 8'd0) begin
            fail("a request valid is high during core reset");
        end
    end

    // APB master
    // A transfer is abandoned when presetn falls, as the master is reset with it.
    logic [31:0] apb_rdata;
    logic        apb_error;
    logic        apb_dropped;
    time         apb_end_time;

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        int waits = 0;
        apb_dropped = 1'b0;
        apb_error = 1'b0;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        while (!apb_pready) begin
            @(negedge pclk);
            waits++;
            if (!presetn) begin
                apb_dropped = 1'b1;
                break;
            end
            if (waits > 200) begin
                fail($sformatf("APB access to %h never completed", address));
                break;
            end
        end
        apb_rdata    = apb_prdata;
        apb_error    = apb_pslverr;
        apb_end_time = $time;
        apb_psel     = 1'b0;
        apb_penable  = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
        apb_transfer(1'b1, address, data);
        if (apb_error != want_error) begin
            fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, apb_error, want_error));
        end
        if (address == AddrSelect && !apb_error) begin
            model_select = data[4:0];
        end
    endtask

    task automatic apb_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] care);
        apb_transfer(1'b0, address, 32'd0);
        if (apb_error) begin
            fail($sformatf("read of %h: pslverr", address));
        end else if ((apb_rdata & care) != (want & care)) begin
            fail($sformatf("read of %h: %h, expected %h", address, apb_rdata, want));
        end
    endtask

    task automatic apb_read_error(input logic [11:0] address);
        apb_transfer(1'b0, address, 32'd0);
        if (!apb_error) begin
            fail($sformatf("read of %h: no pslverr", address));
        end
    endtask

    // Host driver
    task automatic send_beat(input logic valid, input logic [3:0] keep, input logic [255:0] data);
        @(negedge clk);
        host_valid = valid;
        host_keep  = keep;
        host_data  = data;
        if (valid) begin
            while (!host_ready) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic host_idle();
        @(negedge clk);
        host_valid = 1'b0;
        host_keep  = '0;
    endtask

    task automatic send_random(input int beats);
        for (int b = 0; b < beats; b++) begin
            logic [255:0] data;
            for (int i = 0; i < 4; i++) begin
                data[64*i +: 64] = {$urandom(), $urandom()};
            end
            send_beat($urandom_range(0, 3) != 0, 4'($urandom()), data);
        end
        host_idle();
    endtask

    task automatic send_to_tile(input int tile, input int beats);
        logic [31:0] key;
        logic [255:0] data;
        for (int b = 0; b < beats; b++) begin
            for (int i = 0; i < 4; i++) begin
                key = $urandom();
                key[model_select +: 3] = 3'(tile);
                data[64*i +: 64] = {key, $urandom()};
            end
            send_beat(1'b1, 4'b1111, data);
        end
        host_idle();
    endtask

    task automatic wait_flush();
        int polls = 0;
        apb_transfer(1'b0, AddrFlush, 32'd0);
        while (apb_rdata[0] && polls < 400) begin
            apb_transfer(1'b0, AddrFlush, 32'd0);
            polls++;
        end
        if (apb_rdata[0]) begin
            fail("flush never completed");
        end
    endtask

    // Flush, wait for it to complete, and compare the memory images
    // A flush already started must cover every record sent so far.
    task automatic drain(input logic flush_started);
        if (!flush_started) begin
            apb_write(AddrFlush, 32'd1, 1'b0);
        end
        wait_flush();
        repeat (4) @(posedge clk);
        foreach (expected_sum[key]) begin
            if (!memory_sum.exists(key)) begin
                fail($sformatf("key %h was never requested", key));
            end else if (memory_sum[key] != expected_sum[key]) begin
                fail($sformatf("key %h summed to %h, expected %h", key, memory_sum[key], expected_sum[key]));
            end
        end
        foreach (memory_sum[key]) begin
            if (!expected_sum.exists(key)) begin
                fail($sformatf("key %h was requested but never sent", key));
            end
        end
        expected_sum.delete();
        memory_sum.delete();
    endtask

    // Resets
    task automatic reset_both();
        rst_n   = 1'b0;
        presetn = 1'b0;
        repeat (80) @(posedge clk);
        rst_n   = 1'b1;
        presetn = 1'b1;
        wait (host_ready);
    endtask

    // Tests
    task automatic test_registers();
        apb_read(AddrSelect, 32'd4, '1);
        apb_read(AddrFlush, 32'd0, '1);
        apb_read(AddrStatus, 32'h0000_FF01, '1);
        apb_read(AddrRequests, 32'd0, '1);
        apb_read(AddrBatches, 32'd0, '1);
        apb_read(AddrStalls, 32'd0, '1);
        apb_read(AddrRecords, 32'd0, '1);

        apb_write(AddrSelect, 32'd7, 1'b0);
        apb_read(AddrSelect, 32'd7, '1);
        apb_write(AddrSelect, 32'd29, 1'b0);
        apb_read(AddrSelect, 32'd29, '1);

        apb_write(AddrSelect, 32'd3, 1'b1);
        apb_write(AddrSelect, 32'd30, 1'b1);
        apb_write(AddrSelect, 32'd0, 1'b1);
        apb_write(AddrSelect, 32'h24, 1'b1);
        apb_write(AddrSelect, 32'h1_0005, 1'b1);
        apb_read(AddrSelect, 32'd29, '1);

        apb_write(AddrFlush, 32'd0, 1'b0);
        apb_read(AddrFlush, 32'd0, '1);
        apb_write(AddrStatus, 32'd0, 1'b1);
        apb_write(AddrRecords, 32'd5, 1'b1);
        apb_write(AddrRequests, 32'd5, 1'b1);
        apb_write(AddrBatches, 32'd5, 1'b1);
        apb_write(AddrStalls, 32'd5, 1'b1);
        apb_read(AddrRecords, 32'd0, '1);

        apb_read_error(12'h00C);
        apb_read_error(12'h020);
        apb_read_error(12'h002);
        apb_read_error(12'hFFC);
        apb_write(12'h00C, 32'd1, 1'b1);
        apb_write(12'h100, 32'd1, 1'b1);
        apb_write(AddrSelect, 32'd4, 1'b0);
    endtask

    task automatic test_traffic(input logic [4:0] select, input int beats);
        apb_write(AddrSelect, 32'(select), 1'b0);
        send_random(beats);
        drain(1'b0);
    endtask

    task automatic check_counters();
        apb_read(AddrRecords, 32'(total_records), '1);
        apb_read(AddrRequests, 32'(total_requests), '1);
        apb_read(AddrBatches, 32'(total_batches), '1);
        apb_read(AddrStalls, 32'(total_stalls), '1);
        $display("%0t counters: records %0d, requests %0d, batches %0d, stalls %0d",
                 $time, total_records, total_requests, total_batches, total_stalls);
    endtask

    // Single records separated by empty beats and idle cycles reach their tile exactly once
    task automatic test_single_records();
        for (int n = 0; n < 40; n++) begin
            int lane;
            logic [31:0] key;
            logic [255:0] data;
            lane = $urandom_range(0, 3);
            key  = $urandom();
            for (int i = 0; i < 8; i++) begin
                data[32*i +: 32] = $urandom();
            end
            data[64*lane+32 +: 32] = key;
            send_beat(1'b1, 4'b0001 << lane, data);
            repeat ($urandom_range(0, 3)) begin
                send_beat(1'b1, 4'b0000, ~data);
            end
            repeat ($urandom_range(0, 4)) begin
                send_beat(1'b0, 4'b0000, data);
            end
        end
        host_idle();
        repeat (10) @(posedge clk);
        for (int t = 0; t < 8; t++) begin
            if (tile_received[t] != accepted_records[t]) begin
                fail($sformatf("tile %0d received %0d records, %0d were sent", t, tile_received[t], accepted_records[t]));
            end
        end
        drain(1'b0);
    endtask

    task automatic test_backpressure();
        fork
            send_random(300);
            begin
                repeat (40) @(posedge clk);
                room_block[3] = 1'b1;
                repeat (3) @(posedge clk);
                repeat (50) begin
                    @(posedge clk);
                    if (host_ready) begin
                        fail("host_ready high while a tile has no room");
                    end
                end
                room_block[3] = 1'b0;
            end
        join
        drain(1'b0);
    endtask

    // Requests held back by withheld credits keep a flush in progress
    task automatic test_flush();
        credit_hold[2] = 1'b1;
        fork
            begin
                send_to_tile(2, 12);
                send_random(150);
            end
            begin
                repeat (120) @(posedge clk);
                apb_write(AddrFlush, 32'd1, 1'b0);
            end
        join
        repeat (200) @(posedge clk);
        apb_read(AddrFlush, 32'd1, '1);
        apb_read(AddrStatus, 32'h0000_0002, 32'h0000_0403);
        apb_write(AddrFlush, 32'd1, 1'b1);
        apb_write(AddrSelect, 32'd9, 1'b1);
        apb_read(AddrSelect, 32'(model_select), '1);
        credit_hold[2] = 1'b0;
        wait_flush();
        drain(1'b0);
        apb_read(AddrStatus, 32'h0000_FF01, '1);
        check_counters();
    endtask

    task automatic test_stalls();
        credit_hold = '1;
        send_random(150);
        apb_write(AddrFlush, 32'd1, 1'b0);
        repeat (300) @(posedge clk);
        credit_hold = '0;
        drain(1'b1);
        check_counters();
        if (total_stalls == 0) begin
            fail("no stall while credits were withheld");
        end
    endtask

    task automatic test_memories();
        logic [255:0] model [8][3][64];
        logic [7:0]   written [8][3];
        for (int t = 0; t < 8; t++) begin
            for (int b = 0; b < 3; b++) begin
                written[t][b] = '0;
            end
        end
        memory_override = '1;
        for (int round = 0; round < 24; round++) begin
            int t;
            int permutation;
            int f;
            int r;
            int w;
            int fill_address;
            int write_address;
            int read_address;
            logic reading;
            logic [255:0] fill_word;
            logic [255:0] write_word;
            t             = round % 8;
            permutation   = round % 6;
            f             = permutation / 2;
            r             = (f + 1 + permutation % 2) % 3;
            w             = 3 - f - r;
            fill_address  = $urandom_range(0, 7);
            write_address = $urandom_range(0, 7);
            read_address  = $urandom_range(0, 7);
            reading       = written[t][r][read_address];
            fill_word     = {8{$urandom()}};
            write_word    = {8{$urandom()}};

            @(negedge clk);
            mem_role_fill[t]  = 2'(f);
            mem_role_read[t]  = 2'(r);
            mem_role_write[t] = 2'(w);
            @(negedge clk);
            mem_fill_en[t]   = 1'b1;
            mem_fill_addr[t] = 6'(fill_address);
            mem_fill_data[t] = fill_word;
            mem_mwr_en[t]    = round % 3 != 0;
            mem_mwr_addr[t]  = 6'(write_address);
            mem_mwr_data[t]  = write_word;
            mem_mrd_en[t]    = reading;
            mem_mrd_addr[t]  = 6'(read_address);
            @(negedge clk);
            mem_fill_en[t] = 1'b0;
            mem_mwr_en[t]  = 1'b0;
            mem_mrd_en[t]  = 1'b0;
            if (reading && tile_mrd_data[t] != model[t][r][read_address]) begin
                fail($sformatf("tile %0d buffer %0d word %0d read back wrong", t, r, read_address));
            end
            model[t][f][fill_address] = fill_word;
            written[t][f][fill_address] = 1'b1;
            if (round % 3 != 0) begin
                model[t][w][write_address] = write_word;
                written[t][w][write_address] = 1'b1;
            end
        end

        // Read every written word back through the read port
        for (int t = 0; t < 8; t++) begin
            for (int r = 0; r < 3; r++) begin
                for (int a = 0; a < 8; a++) begin
                    if (written[t][r][a]) begin
                        @(negedge clk);
                        mem_role_read[t]  = 2'(r);
                        mem_role_fill[t]  = 2'((r + 1) % 3);
                        mem_role_write[t] = 2'((r + 2) % 3);
                        mem_mrd_en[t]     = 1'b1;
                        mem_mrd_addr[t]   = 6'(a);
                        @(negedge clk);
                        mem_mrd_en[t] = 1'b0;
                        if (tile_mrd_data[t] != model[t][r][a]) begin
                            fail($sformatf("tile %0d buffer %0d word %0d read back wrong", t, r, a));
                        end
                    end
                end
            end
        end
        @(negedge clk);
        memory_override = '0;
        repeat (4) @(posedge clk);
        if (gated_edges != enabled_cycles) begin
            fail($sformatf("gated SRAM clock rose %0d times for %0d accesses", gated_edges, enabled_cycles));
        end
    endtask

    // Reset in the middle of an APB transfer
    // kind 0 is presetn alone, 1 rst_n alone and 2 both. The reset is asserted delay ps into the
    // transfer and held for its minimum length, and an access follows in the first cycle after it.
    int access_count = 0;
    int outcome_error = 0;
    int outcome_dropped = 0;
    int outcome_performed = 0;

    always @(posedge clk) begin
        if (dut.u_apb.access) begin
            access_count++;
        end
    end

    task automatic test_reset_in_transfer(input int kind, input int delay);
        int accesses_before;
        int accesses_in_transfer;
        time reset_time;
        logic [31:0] select_before;
        logic [31:0] select_value;
        logic ended_with_error;
        logic ended_dropped;
        time end_time;

        apb_transfer(1'b0, AddrSelect, 32'd0);
        select_before = apb_rdata;
        select_value  = select_before == 32'd5 ? 32'd6 : 32'd5;
        accesses_before = access_count;

        fork
            begin
                apb_transfer(1'b1, AddrSelect, select_value);
                ended_with_error = apb_error;
                ended_dropped    = apb_dropped;
                end_time         = apb_end_time;
            end
            begin
                @(negedge pclk);
                #(delay);
                reset_time = $time;
                if (kind != 1) presetn = 1'b0;
                if (kind != 0) rst_n = 1'b0;
                if (kind == 0) begin
                    repeat (4) @(posedge pclk);
                    #10;
                    presetn = 1'b1;
                end else begin
                    repeat (64) @(posedge clk);
                    repeat (4) @(posedge pclk);
                    #10;
                    rst_n   = 1'b1;
                    presetn = 1'b1;
                end
            end
        join

        accesses_in_transfer = access_count - accesses_before;
        outcome_error     += int'(ended_with_error && !ended_dropped);
        outcome_dropped   += int'(ended_dropped);
        outcome_performed += accesses_in_transfer;
        if (accesses_in_transfer > 1) begin
            fail($sformatf("kind %0d delay %0d: access performed %0d times", kind, delay, accesses_in_transfer));
        end

        // How the interrupted transfer ended
        // A transfer that completes within the synchronizer latency of rst_n may still end OKAY.
        if (kind == 1 && end_time > reset_time) begin
            if (!ended_with_error && end_time - reset_time > 30000) begin
                fail($sformatf("kind 1 delay %0d: transfer open at reset ended without pslverr", delay));
            end
            if (!ended_with_error && accesses_in_transfer != 1) begin
                fail($sformatf("kind 1 delay %0d: transfer ended OKAY but was not performed", delay));
            end
        end
        if (kind != 1 && !ended_dropped && end_time > reset_time + 30000) begin
            fail($sformatf("kind %0d delay %0d: transfer survived presetn", kind, delay));
        end

        // First access after the reset
        accesses_before = access_count;
        apb_transfer(1'b0, AddrSelect, 32'd0);
        if (kind == 0) begin
            if (apb_error || (apb_rdata != select_value && apb_rdata != select_before)) begin
                fail($sformatf("kind 0 delay %0d: first read after reset gave %h err %b", delay, apb_rdata, apb_error));
            end
            if ((apb_rdata == select_value) != (accesses_in_transfer == 1)) begin
                fail($sformatf("kind 0 delay %0d: SELECT %h does not match %0d accesses", delay, apb_rdata, accesses_in_transfer));
            end
            model_select = apb_rdata[4:0];
        end else if (apb_error || apb_rdata != 32'd4) begin
            fail($sformatf("kind %0d delay %0d: first read after reset gave %h err %b", kind, delay, apb_rdata, apb_error));
        end
        if (access_count - accesses_before != 1) begin
            fail($sformatf("kind %0d delay %0d: %0d core accesses for one read after reset",
                           kind, delay, access_count - accesses_before));
        end
        if (kind != 0) begin
            wait (host_ready);
        end
    endtask

    // An access started while the core is held in reset ends with pslverr
    task automatic test_access_during_core_reset();
        int accesses_before = access_count;
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        fork
            apb_write(AddrSelect, 32'd9, 1'b1);
            begin
                repeat (80) @(posedge clk);
                rst_n = 1'b1;
            end
        join
        if (access_count != accesses_before) begin
            fail("an access was performed during core reset");
        end
        wait (rst_n);
        apb_read(AddrSelect, 32'd4, '1);
        wait (host_ready);
    endtask

    // presetn alone in the middle of host traffic leaves the traffic alone
    task automatic test_apb_reset_under_traffic();
        fork
            send_random(200);
            begin
                repeat (50) @(posedge clk);
                presetn = 1'b0;
                repeat (5) @(posedge pclk);
                presetn = 1'b1;
            end
        join
        drain(1'b0);
    endtask

    // rst_n alone in the middle of host traffic
    task automatic test_core_reset_under_traffic();
        fork
            send_random(300);
            begin
                repeat (100) @(posedge clk);
                rst_n = 1'b0;
                repeat (64) @(posedge clk);
                repeat (4) @(posedge pclk);
                rst_n = 1'b1;
            end
        join
        drain(1'b0);
        check_counters();
    endtask

    // Test sequence
    int phase = 0;

    initial begin
        for (int t = 0; t < 8; t++) begin
            accepted_records[t] = 0;
            marker_records[t]   = 0;
            tile_received[t]    = 0;
        end

        reset_both();
        test_registers();

        test_traffic(5'd4, 400);
        test_traffic(5'd17, 300);
        test_traffic(5'd29, 300);
        apb_write(AddrSelect, 32'd4, 1'b0);
        check_counters();

        test_single_records();
        test_backpressure();
        test_stalls();
        test_flush();
        phase = 1;
    end

    // The sequence is split over three processes to keep each one small for the simulator
    initial begin
        wait (phase == 1);
        test_memories();
        test_apb_reset_under_traffic();
        test_core_reset_under_traffic();
        phase = 2;
    end

    initial begin
        wait (phase == 2);
        for (int kind = 0; kind < 3; kind++) begin
            for (int delay = 0; delay < 80000; delay += 1700) begin
                test_reset_in_transfer(kind, delay);
            end
        end
        test_access_during_core_reset();

        // First host beats after a core reset
        reset_both();
        test_traffic(5'd6, 50);

        $display("reset in transfer: %0d ended with pslverr, %0d dropped, %0d performed; %0d flush markers checked",
                 outcome_error, outcome_dropped, outcome_performed, markers_seen);
        if (markers_seen == 0) begin
            fail("no flush marker reached a tile");
        end
        if (errors == 0) begin
            $display("PASS sae_top_tb");
        end else begin
            $display("FAIL sae_top_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL sae_top_tb: time-out");
        $finish;
    end

endmodule
