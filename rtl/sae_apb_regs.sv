// These are the core-domain registers and counters behind the APB crossing.
// An access arrives as a one-cycle strobe with its address and data held stable, and its read data
// and error are decoded in the same cycle. Counter events are summed one cycle before they are added,
// and a read of RECORDS copies the other three counters into snapshot registers.
module sae_apb_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access,
    input  logic        access_write,
    input  logic [11:0] access_addr,
    input  logic [31:0] access_wdata,
    output logic [31:0] access_rdata,
    output logic        access_error,
    output logic [4:0]  select,
    output logic        flush_start,
    input  logic [3:0]  accepted_keep,
    input  logic        feeder_busy,
    input  logic [7:0]  tile_idle,
    input  logic [7:0]  tile_flush_done,
    input  logic [7:0]  evt_request,
    input  logic [7:0]  evt_batch,
    input  logic [7:0]  evt_stall
);

    localparam logic [11:0] AddrSelect   = 12'h000;
    localparam logic [11:0] AddrFlush    = 12'h004;
    localparam logic [11:0] AddrStatus   = 12'h008;
    localparam logic [11:0] AddrRecords  = 12'h010;
    localparam logic [11:0] AddrRequests = 12'h014;
    localparam logic [11:0] AddrBatches  = 12'h018;
    localparam logic [11:0] AddrStalls   = 12'h01C;

    // Idle status
    logic flush_pending;
    logic status_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_idle <= 1'b0;
        end else begin
            status_idle <= (&tile_idle) & ~feeder_busy & ~flush_pending;
        end
    end

    // Access decode
    logic select_value_ok;
    logic select_write;
    logic flush_write;
    logic records_read;

    assign select_value_ok = access_wdata[31:5] == 27'd0 && access_wdata[4:0] >= 5'd4 && access_wdata[4:0] <= 5'd29;
    assign select_write    = access & access_write & ~access_error & access_addr == AddrSelect;
    assign flush_write     = access & access_write & ~access_error & access_addr == AddrFlush & access_wdata[0];
    assign records_read    = access & ~access_write & access_addr == AddrRecords;

    // Select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select <= 5'd4;
        end else if (select_write) begin
            select <= access_wdata[4:0];
        end
    end

    // Flush
    // A tile pulses flush_done once per marker, and the flush ends when all eight pulses have been seen.
    logic [7:0] flush_seen;
    logic [7:0] flush_seen_next;

    assign flush_seen_next = flush_seen | tile_flush_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_start   <= 1'b0;
            flush_pending <= 1'b0;
            flush_seen    <= 8'd0;
        end else begin
            flush_start <= flush_write;
            if (flush_write) begin
                flush_pending <= 1'b1;
                flush_seen    <= 8'd0;
            end else if (flush_pending) begin
                flush_pending <= ~&flush_seen_next;
                flush_seen    <= (&flush_seen_next) ? 8'd0 : flush_seen_next;
            end
        end
    end

    // Event sums
    logic [2:0] record_sum;
    logic [3:0] request_sum;
    logic [3:0] batch_sum;
    logic [3:0] stall_sum;

    always_comb begin
        record_sum = 3'd0;
        for (int i = 0; i < 4; i++) begin
            record_sum = record_sum + 3'(accepted_keep[i]);
        end
    end

    always_comb begin
        request_sum = 4'd0;
        batch_sum   = 4'd0;
        stall_sum   = 4'd0;
        for (int t = 0; t < 8; t++) begin
            request_sum = request_sum + 4'(evt_request[t]);
            batch_sum   = batch_sum + 4'(evt_batch[t]);
            stall_sum   = stall_sum + 4'(evt_stall[t]);
        end
    end

    logic [3:0] request_step;
    logic [3:0] batch_step;
    logic [3:0] stall_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_step <= 4'd0;
            batch_step   <= 4'd0;
            stall_step   <= 4'd0;
        end else begin
            request_step <= request_sum;
            batch_step   <= batch_sum;
            stall_step   <= stall_sum;
        end
    end

    // Counters
    logic [31:0] record_count;
    logic [31:0] request_count;
    logic [31:0] batch_count;
    logic [31:0] stall_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_count <= 32'd0;
        end else if (record_sum != 3'd0) begin
            record_count <= record_count + 32'(record_sum);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_count <= 32'd0;
        end else if (request_step != 4'd0) begin
            request_count <= request_count + 32'(request_step);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            batch_count <= 32'd0;
        end else if (batch_step != 4'd0) begin
            batch_count <= batch_count + 32'(batch_step);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_count <= 32'd0;
        end else if (stall_step != 4'd0) begin
            stall_count <= stall_count + 32'(stall_step);
        end
    end

    // Snapshot
    // RECORDS is returned live at the snapshot, so only the other three counters are copied.
    // The copies are reset with the counters, so a read before the first snapshot returns 0.
    logic [31:0] request_snapshot;
    logic [31:0] batch_snapshot;
    logic [31:0] stall_snapshot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_snapshot <= 32'd0;
            batch_snapshot   <= 32'd0;
            stall_snapshot   <= 32'd0;
        end else if (records_read) begin
            request_snapshot <= request_count;
            batch_snapshot   <= batch_count;
            stall_snapshot   <= stall_count;
        end
    end

    // Read data and error
    always_comb begin
        access_rdata = 32'd0;
        access_error = access_write;
        case (access_addr)
            AddrSelect: begin
                access_rdata = {27'd0, select};
                // status_idle is one cycle old, so a beat that reached the west register in
                // this cycle would still be steered by the old select: refuse on it too
                access_error = access_write & (~select_value_ok | ~status_idle | feeder_busy);
            end
            AddrFlush: begin
                access_rdata = {31'd0, flush_pending};
                access_error = access_write & access_wdata[0] & flush_pending;
            end
            AddrStatus: begin
                access_rdata = {16'd0, tile_idle, 6'd0, flush_pending, status_idle};
            end
            AddrRecords: begin
                access_rdata = record_count;
            end
            AddrRequests: begin
                access_rdata = request_snapshot;
            end
            AddrBatches: begin
                access_rdata = batch_snapshot;
            end
            AddrStalls: begin
                access_rdata = stall_snapshot;
            end
            default: begin
                access_error = 1'b1;
            end
        endcase
    end

endmodule
