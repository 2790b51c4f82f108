// East-edge register stage of one request port and its credit input
module sae_req_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         req_valid,
    input  logic         req_last,
    input  logic [27:0]  req_addr,
    input  logic [15:0]  req_mask,
    input  logic [255:0] req_data,
    output logic         req_credit,
    output logic         port_valid,
    output logic         port_last,
    output logic [27:0]  port_addr,
    output logic [15:0]  port_mask,
    output logic [255:0] port_data,
    input  logic         port_credit
);

    // Valid and credit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_last <= 1'b0;
            req_credit <= 1'b0;
        end else begin
            port_valid <= req_valid;
            if (req_valid) begin
                port_last <= req_last;
            end
            req_credit <= port_credit;
        end
    end

    // Request beat
    always_ff @(posedge clk) begin
        if (req_valid) begin
            port_addr <= req_addr;
            port_mask <= req_mask;
            port_data <= req_data;
        end
    end

endmodule
