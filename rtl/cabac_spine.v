// Lane spine stages
`default_nettype none

module cabac_spine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   lane_id,

    input  wire         fwd_in_valid,
    input  wire [383:0] fwd_in_data,
    output wire         fwd_out_valid,
    output wire [383:0] fwd_out_data,

    input  wire         ret_in_valid,
    input  wire [95:0]  ret_in_data,
    output wire         ret_in_ready,
    output wire         ret_out_valid,
    output wire [95:0]  ret_out_data,
    input  wire         ret_out_ready,

    input  wire         cmt_in_valid,
    input  wire [23:0]  cmt_in_data,
    output wire         cmt_out_valid,
    output wire [23:0]  cmt_out_data,

    output wire         beat_valid,
    output wire [383:0] beat_data,
    output wire         commit_valid,
    output wire [23:0]  commit_data,

    input  wire         own_valid,
    input  wire [95:0]  own_data,
    output wire         own_ready
);

    // Forward register
    reg         fwd_pass;
    reg         fwd_mine;
    reg [383:0] fwd_data;

    wire fwd_match = (fwd_in_data[2:0] == lane_id);

    always @(posedge clk) begin
        if (!rst_n) begin
            fwd_pass <= 1'b0;
            fwd_mine <= 1'b0;
        end else begin
            fwd_pass <= fwd_in_valid & ~fwd_match;
            fwd_mine <= fwd_in_valid & fwd_match;
        end
    end

    always @(posedge clk) begin
        if (fwd_in_valid) begin
            fwd_data <= fwd_in_data;
        end
    end

    assign fwd_out_valid = fwd_pass;
    assign fwd_out_data = fwd_data;
    assign beat_valid = fwd_mine;
    assign beat_data = fwd_data;

    // Commit register
    reg        cmt_pass;
    reg        cmt_mine;
    reg [23:0] cmt_data;

    wire cmt_match = (cmt_in_data[2:0] == lane_id);

    always @(posedge clk) begin
        if (!rst_n) begin
            cmt_pass <= 1'b0;
            cmt_mine <= 1'b0;
        end else begin
            cmt_pass <= cmt_in_valid & ~cmt_match;
            cmt_mine <= cmt_in_valid & cmt_match;
        end
    end

    always @(posedge clk) begin
        if (cmt_in_valid) begin
            cmt_data <= cmt_in_data;
        end
    end

    assign cmt_out_valid = cmt_pass;
    assign cmt_out_data = cmt_data;
    assign commit_valid = cmt_mine;
    assign commit_data = cmt_data;

    // Return skid buffer
    reg        head_valid;
    reg [95:0] head_data;
    reg        spare_valid;
    reg [95:0] spare_data;
    reg        pass_ready;
    reg        prefer_own;

    wire        pass_take;
    wire        own_take;
    wire        accept;
    wire [95:0] in_data;
    wire        head_valid_next;
    wire        spare_valid_next;
    wire        own_waiting;
    wire        prefer_own_next;

    // Take a passing result whenever ready was shown, an own one otherwise
    assign pass_take = ret_in_valid & pass_ready;
    assign own_ready = rst_n & ~pass_take & ~spare_valid;
    assign own_take = own_valid & own_ready;
    assign accept = pass_take | own_take;
    assign in_data = pass_take ? ret_in_data : own_data;

    assign head_valid_next = spare_valid | accept | (head_valid & ~ret_out_ready);
    assign spare_valid_next = head_valid & ~ret_out_ready & (spare_valid | accept);

    // Drop the passing ready for one cycle when an own result waits its turn
    assign own_waiting = own_valid & ~own_take;
    assign prefer_own_next = own_take ? 1'b0 : (pass_take ? 1'b1 : prefer_own);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            pass_ready <= 1'b0;
            prefer_own <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            pass_ready <= ~spare_valid_next & ~(prefer_own_next & own_waiting);
            prefer_own <= prefer_own_next;
        end
    end

    always @(posedge clk) begin
        if (~head_valid | ret_out_ready) begin
            head_data <= spare_valid ? spare_data : in_data;
        end
        if (accept & head_valid & ~ret_out_ready) begin
            spare_data <= in_data;
        end
    end

    assign ret_in_ready = pass_ready;
    assign ret_out_valid = head_valid;
    assign ret_out_data = head_data;

endmodule

`default_nettype wire
