// Lane partition
`default_nettype none

module cabac_lane #(
    parameter COPIES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   lane_id,

    input  wire         fwd_in_valid,
    input  wire [383:0] fwd_in_data,
    output wire         fwd_out_valid,
    output wire [383:0] fwd_out_data,
    output wire         credit,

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

    input  wire         release_all,
    output wire [2:0]   hold_used,
    output wire         cmt_dropped,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // Register the reset once in the lane
    reg lane_rst_n;

    always @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    // Spine, with the reserved header and commit bits left open
    wire         beat_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [383:0] beat_data;
    wire [23:0]  commit_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         commit_valid;
    wire         own_valid;
    wire [95:0]  own_data;
    wire         own_ready;

    cabac_spine u_spine (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .lane_id       (lane_id),
        .fwd_in_valid  (fwd_in_valid),
        .fwd_in_data   (fwd_in_data),
        .fwd_out_valid (fwd_out_valid),
        .fwd_out_data  (fwd_out_data),
        .ret_in_valid  (ret_in_valid),
        .ret_in_data   (ret_in_data),
        .ret_in_ready  (ret_in_ready),
        .ret_out_valid (ret_out_valid),
        .ret_out_data  (ret_out_data),
        .ret_out_ready (ret_out_ready),
        .cmt_in_valid  (cmt_in_valid),
        .cmt_in_data   (cmt_in_data),
        .cmt_out_valid (cmt_out_valid),
        .cmt_out_data  (cmt_out_data),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .commit_valid  (commit_valid),
        .commit_data   (commit_data),
        .own_valid     (own_valid),
        .own_data      (own_data),
        .own_ready     (own_ready)
    );

    // Binarizers, one per candidate of the beat
    wire [459:0] beat_info;

    cabac_binarize u_bin0 (
        .skipctx (beat_data[29:28]),
        .cand    (beat_data[119:32]),
        .bin_total (beat_info[4:0]),
        .ctx     (beat_info[89:5]),
        .val     (beat_info[106:90]),
        .bypass  (beat_info[114:107])
    );

    cabac_binarize u_bin1 (
        .skipctx (beat_data[29:28]),
        .cand    (beat_data[207:120]),
        .bin_total (beat_info[119:115]),
        .ctx     (beat_info[204:120]),
        .val     (beat_info[221:205]),
        .bypass  (beat_info[229:222])
    );

    cabac_binarize u_bin2 (
        .skipctx (beat_data[29:28]),
        .cand    (beat_data[295:208]),
        .bin_total (beat_info[234:230]),
        .ctx     (beat_info[319:235]),
        .val     (beat_info[336:320]),
        .bypass  (beat_info[344:337])
    );

    cabac_binarize u_bin3 (
        .skipctx (beat_data[29:28]),
        .cand    (beat_data[383:296]),
        .bin_total (beat_info[349:345]),
        .ctx     (beat_info[434:350]),
        .val     (beat_info[451:435]),
        .bypass  (beat_info[459:452])
    );

    // Initial context set
    wire [5:0]   init_qp;
    wire [1:0]   init_type;
    wire [767:0] init_state;

    cabac_init u_init (
        .qp        (init_qp),
        .init_type (init_type),
        .state     (init_state)
    );

    // Coder copies
    wire                  load_en;
    wire [1:0]            load_word;
    wire [127:0]          load_a;
    wire [127:0]          load_b;
    wire [COPIES-1:0]     start;
    wire [COPIES*115-1:0] start_info;
    wire [COPIES-1:0]     done;
    wire [COPIES*16-1:0]  count;
    wire [COPIES*768-1:0] state;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : u_copy
            cabac_coder u_coder (
                .clk          (clk),
                .rst_n        (lane_rst_n),
                .scan_en      (scan_en),
                .load_en      (load_en),
                .load_word    (load_word),
                .load_a       (load_a),
                .load_b       (load_b),
                .start        (start[copy]),
                .start_bins   (start_info[115*copy+4:115*copy]),
                .start_ctx    (start_info[115*copy+89:115*copy+5]),
                .start_val    (start_info[115*copy+106:115*copy+90]),
                .start_bypass (start_info[115*copy+114:115*copy+107]),
                .done         (done[copy]),
                .count        (count[16*copy+15:16*copy]),
                .state        (state[768*copy+767:768*copy])
            );
        end
    endgenerate

    // Snapshot store
    wire         ram_ce;
    wire         ram_we;
    wire [7:0]   ram_addr;
    wire [127:0] ram_wdata_a;
    wire [127:0] ram_wdata_b;
    wire [127:0] ram_rdata_a;
    wire [127:0] ram_rdata_b;

    cabac_store u_store (
        .clk     (clk),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata_a (ram_wdata_a),
        .wdata_b (ram_wdata_b),
        .rdata_a (ram_rdata_a),
        .rdata_b (ram_rdata_b)
    );

    // Fork and commits
    cabac_fork #(
        .COPIES (COPIES)
    ) u_fork (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .lane_id      (lane_id),
        .beat_valid   (beat_valid),
        .beat_header  (beat_data[27:0]),
        .beat_info    (beat_info),
        .credit       (credit),
        .commit_valid (commit_valid),
        .commit_data  (commit_data[21:0]),
        .release_all  (release_all),
        .cmt_dropped  (cmt_dropped),
        .hold_used    (hold_used),
        .result_valid (own_valid),
        .result_data  (own_data),
        .result_ready (own_ready),
        .load_en      (load_en),
        .load_word    (load_word),
        .load_a       (load_a),
        .load_b       (load_b),
        .start        (start),
        .start_info   (start_info),
        .done         (done),
        .count        (count),
        .state        (state),
        .init_qp      (init_qp),
        .init_type    (init_type),
        .init_state   (init_state),
        .ram_ce       (ram_ce),
        .ram_we       (ram_we),
        .ram_addr     (ram_addr),
        .ram_wdata_a  (ram_wdata_a),
        .ram_wdata_b  (ram_wdata_b),
        .ram_rdata_a  (ram_rdata_a),
        .ram_rdata_b  (ram_rdata_b)
    );

    // Chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule

`default_nettype wire
