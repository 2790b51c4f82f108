// The APB slave runs on pclk and hands each access over to the core clock domain.
// We launch an access by flipping a request toggle, and the core performs it once when the
// synchronized toggle differs from its acknowledge toggle, which it then flips to match.
// Address, write data and write flag are held in pclk flops, and read data and error in clk flops,
// while the access is open. Both resets clear both toggles, and an access caught by a core reset
// ends with apb_pslverr.
module sae_apb (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        core_rst_n_pclk,
    input  logic        apb_psel,
    // An access is launched from its setup phase and apb_pready comes from a flop,
    // so apb_penable adds nothing and is left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        apb_rst_n_clk,
    output logic        access,
    output logic        access_write,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata,
    input  logic        access_error
);

    // APB side
    logic        request_toggle;
    logic        acknowledge_sync;
    logic        busy;
    logic [1:0]  hold_count;
    logic        pending;
    logic        complete;
    logic [31:0] held_rdata;
    logic        held_error;

    assign pending  = apb_psel & ~apb_pready & ~busy;
    assign complete = busy & (request_toggle == acknowledge_sync);

    // During core reset an open access is closed and then refused like a new one. An access is
    // refused only if the core still shows reset two cycles after it arrived, because the synchronized
    // reset lags the pin. An access that starts just after rst_n rises is therefore performed.
    // The count also runs in the APB side's own reset tail, so that an access arriving there is
    // judged against rst_n at the end of its setup phase like any other.
    logic [1:0] hold_next;

    assign hold_next = pending & ~core_rst_n_pclk ? hold_count + 2'd1 : 2'd0;

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            request_toggle <= 1'b0;
            busy           <= 1'b0;
            hold_count     <= hold_next;
            apb_pready     <= 1'b0;
            apb_pslverr    <= 1'b0;
        end else if (!core_rst_n_pclk) begin
            request_toggle <= 1'b0;
            busy           <= 1'b0;
            hold_count     <= hold_next;
            apb_pready     <= pending & hold_count == 2'd2;
            apb_pslverr    <= pending & hold_count == 2'd2;
        end else begin
            hold_count  <= 2'd0;
            apb_pready  <= complete;
            apb_pslverr <= complete & held_error;
            if (pending) begin
                request_toggle <= ~request_toggle;
                busy           <= 1'b1;
            end else if (complete) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (pending) begin
            access_write <= apb_pwrite;
            access_addr  <= apb_paddr;
            access_wdata <= apb_pwdata;
        end
    end

    always_ff @(posedge pclk) begin
        if (complete) begin
            apb_prdata <= held_rdata;
        end
    end

    // Toggle synchronizers
    logic acknowledge_toggle;
    logic request_sync;

    sae_sync u_acknowledge_sync (
        .clk     (pclk),
        .async_in(acknowledge_toggle),
        .sync_out(acknowledge_sync)
    );

    sae_sync u_request_sync (
        .clk     (clk),
        .async_in(request_toggle),
        .sync_out(request_sync)
    );

    // Core side
    // A toggle left over from before a reset needs no guard. Each reset lasts at least 4 pclk cycles
    // and the APB side clears its toggle within 3, so both toggles are back at 0 in both domains
    // before either side leaves reset.
    logic core_side_rst_n;

    assign core_side_rst_n = core_rst_n & apb_rst_n_clk;
    assign access          = core_side_rst_n & (request_sync != acknowledge_toggle);

    always_ff @(posedge clk) begin
        if (!core_side_rst_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (access) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (access) begin
            held_rdata <= access_rdata;
            held_error <= access_error;
        end
    end

endmodule
