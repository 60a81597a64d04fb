// Candidate dispatcher
`default_nettype none

module cabac_dispatch #(
    parameter GATE_BITS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         cand_valid,
    input  wire [383:0] cand_data,
    output wire         cand_ready,

    input  wire         enable,
    input  wire [7:0]   lane_mask,
    input  wire [7:0]   credit,

    output wire         west_valid,
    output wire         east_valid,
    output wire [383:0] fwd_data,

    output wire         beat_taken,
    output wire         beat_masked
);

    reg         head_valid;
    reg [383:0] head_data;
    reg         spare_valid;
    reg [383:0] spare_data;
    reg         ready_q;
    reg [15:0]  credits;

    wire [2:0] head_lane;
    wire       lane_open;
    wire       has_credit;
    wire       send;
    wire       discard;
    wire       head_leaves;
    wire       take;
    wire       spare_valid_next;
    wire       head_load;
    wire       spare_load;
    wire [7:0] sent;

    integer lane;

    // Decode the head beat
    assign head_lane = head_data[2:0];
    assign lane_open = lane_mask[head_lane];
    assign has_credit = credits[2 * head_lane] | credits[2 * head_lane + 1];

    assign send = head_valid & lane_open & has_credit;
    assign discard = head_valid & ~lane_open;
    assign head_leaves = send | discard;
    assign take = cand_valid & ready_q;

    // Drive both spine roots from the head register
    assign west_valid = send & ~head_lane[2];
    assign east_valid = send & head_lane[2];
    assign fwd_data = head_data;

    assign cand_ready = ready_q;
    assign beat_taken = take;
    assign beat_masked = discard;

    // Fill the skid buffer, head first
    assign spare_valid_next = head_valid & ~head_leaves & (spare_valid | take);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_valid <= spare_valid | take | (head_valid & ~head_leaves);
            spare_valid <= spare_valid_next;
            ready_q <= enable & ~spare_valid_next;
        end
    end

    // Load each data register only with a beat that it keeps
    // The spine roots follow the head register, so an idle head that kept
    // loading the port's data would also toggle both spines.
    assign head_load = (~head_valid | head_leaves) & (spare_valid | take);
    assign spare_load = take & head_valid & ~head_leaves;

    genvar group;
    generate
        for (group = 0; group < 384 / GATE_BITS; group = group + 1) begin : g_data
            wire head_clk;
            wire spare_clk;

            cabac_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load),
                .test_enable (test_enable),
                .gated_clk   (head_clk)
            );

            cabac_clock_gate u_spare_gate (
                .clk         (clk),
                .enable      (spare_load),
                .test_enable (test_enable),
                .gated_clk   (spare_clk)
            );

            always @(posedge head_clk) begin
                head_data[GATE_BITS*group +: GATE_BITS] <= spare_valid ? spare_data[GATE_BITS*group +: GATE_BITS] : cand_data[GATE_BITS*group +: GATE_BITS];
            end

            always @(posedge spare_clk) begin
                spare_data[GATE_BITS*group +: GATE_BITS] <= cand_data[GATE_BITS*group +: GATE_BITS];
            end
        end
    endgenerate

    // Count credits per lane
    assign sent = send ? 8'd1 << head_lane : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= {8{2'd2}};
        end else begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (sent[lane] && !credit[lane]) begin
                    credits[2 * lane +: 2] <= credits[2 * lane +: 2] - 2'd1;
                end else if (credit[lane] && !sent[lane]) begin
                    credits[2 * lane +: 2] <= credits[2 * lane +: 2] + 2'd1;
                end
            end
        end
    end

endmodule

`default_nettype wire
