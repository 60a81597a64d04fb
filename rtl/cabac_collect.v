// Result collector
`default_nettype none

module cabac_collect (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        west_valid,
    input  wire [95:0] west_data,
    output wire        west_ready,
    input  wire        east_valid,
    input  wire [95:0] east_data,
    output wire        east_ready,

    output wire        res_valid,
    output wire [95:0] res_data,
    input  wire        res_ready,

    output wire        result_taken
);

    reg        out_valid;
    reg [95:0] out_data;
    reg        spare_valid;
    reg [95:0] spare_data;
    reg        prefer_east;

    wire        accept_west;
    wire        accept_east;
    wire        accept;
    wire [95:0] in_data;
    wire        taken;

    // Grant one half per cycle, round robin
    // Space is judged from the spare register alone to keep res_ready out of
    // the ready paths into lanes 3 and 4. After a stall this costs one cycle.
    assign west_ready = rst_n & ~spare_valid & (~prefer_east | ~east_valid);
    assign east_ready = rst_n & ~spare_valid & (prefer_east | ~west_valid);

    assign accept_west = west_valid & west_ready;
    assign accept_east = east_valid & east_ready;
    assign accept = accept_west | accept_east;
    assign in_data = accept_west ? west_data : east_data;

    assign taken = out_valid & res_ready;

    assign res_valid = out_valid;
    assign res_data = out_data;
    assign result_taken = taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_east <= 1'b0;
        end else if (accept_west) begin
            prefer_east <= 1'b1;
        end else if (accept_east) begin
            prefer_east <= 1'b0;
        end
    end

    // Move the output stage
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            out_valid <= spare_valid | accept | (out_valid & ~res_ready);
            spare_valid <= out_valid & ~res_ready & (spare_valid | accept);
        end
    end

    always @(posedge clk) begin
        if (res_ready | ~out_valid) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
        if (accept & out_valid & ~res_ready) begin
            spare_data <= in_data;
        end
    end

endmodule

`default_nettype wire
