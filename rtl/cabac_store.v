// Snapshot store
`default_nettype none

module cabac_store (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata_a,
    input  wire [127:0] wdata_b,
    output wire [127:0] rdata_a,
    output wire [127:0] rdata_b
);

    // Contexts 0 to 15
    cabac_sram u_sram_a (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata_a),
        .rdata (rdata_a)
    );

    // Contexts 16 to 31
    cabac_sram u_sram_b (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata_b),
        .rdata (rdata_b)
    );

endmodule

`default_nettype wire
