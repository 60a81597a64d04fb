// Commit register
`default_nettype none

module cabac_commit (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cmt_valid,
    input  wire [23:0] cmt_data,

    output wire        west_valid,
    output wire        east_valid,
    output wire [23:0] spine_data,

    output wire        commit_taken
);

    reg        west_q;
    reg        east_q;
    reg [23:0] data_q;

    // Send the commit only to the half that holds its lane
    always @(posedge clk) begin
        if (!rst_n) begin
            west_q <= 1'b0;
            east_q <= 1'b0;
        end else begin
            west_q <= cmt_valid & ~cmt_data[2];
            east_q <= cmt_valid & cmt_data[2];
        end
    end

    always @(posedge clk) begin
        if (cmt_valid) begin
            data_q <= cmt_data;
        end
    end

    assign west_valid = west_q;
    assign east_valid = east_q;
    assign spine_data = data_q;
    assign commit_taken = west_q | east_q;

endmodule

`default_nettype wire
