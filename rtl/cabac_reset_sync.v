// Reset synchronizer
`default_nettype none

module cabac_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // Sample the reset like data because no scan flop has an asynchronous
    // clear. Entry and exit both take two edges.
    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule

`default_nettype wire
