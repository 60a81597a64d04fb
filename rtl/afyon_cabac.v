// Afyon-CABAC top level
`default_nettype none

module afyon_cabac (
    input  wire         clk,
    input  wire         clk_reg,
    input  wire         rst_n,
    input  wire         rst_reg_n,
    input  wire         scan_en,

    input  wire         cand_valid,
    input  wire [383:0] cand_data,
    output wire         cand_ready,

    output wire         res_valid,
    output wire [95:0]  res_data,
    input  wire         res_ready,

    input  wire         cmt_valid,
    input  wire [23:0]  cmt_data,

    input  wire         reg_req,
    input  wire         reg_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    wire          rst_core_n;
    wire          rst_port_n;

    wire [7:0]    fwd_valid;
    wire [3071:0] fwd_data;
    wire [383:0]  fwd_root_data;
    wire [7:0]    ret_valid;
    wire [767:0]  ret_data;
    wire [7:0]    ret_ready;
    wire [7:0]    cmt_spine_valid;
    wire [191:0]  cmt_spine_data;
    wire [23:0]   cmt_root_data;

    wire [7:0]    credit;
    wire [7:0]    release_all;
    wire [23:0]   hold_used;
    wire [7:0]    cmt_dropped;
    wire [127:0]  scan_chain;

    wire          enable;
    wire [7:0]    lane_mask;
    wire          beat_taken;
    wire          beat_masked;
    wire          result_taken;
    wire          commit_taken;

    wire          access_valid;
    wire          access_we;
    wire [9:0]    access_addr;
    wire [31:0]   access_wdata;
    wire [31:0]   read_data;

    // Synchronize both resets
    cabac_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_core_n)
    );

    cabac_reset_sync u_port_reset_sync (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .rst_n_out (rst_port_n)
    );

    // Dispatch beats onto the forward spine
    cabac_dispatch u_dispatch (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .cand_valid  (cand_valid),
        .cand_data   (cand_data),
        .cand_ready  (cand_ready),
        .enable      (enable),
        .lane_mask   (lane_mask),
        .credit      (credit),
        .west_valid  (fwd_valid[3]),
        .east_valid  (fwd_valid[4]),
        .fwd_data    (fwd_root_data),
        .beat_taken  (beat_taken),
        .beat_masked (beat_masked)
    );

    assign fwd_data[1535:1152] = fwd_root_data;
    assign fwd_data[1919:1536] = fwd_root_data;

    // Collect results from the return spine
    cabac_collect u_collect (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .west_valid   (ret_valid[3]),
        .west_data    (ret_data[383:288]),
        .west_ready   (ret_ready[3]),
        .east_valid   (ret_valid[4]),
        .east_data    (ret_data[479:384]),
        .east_ready   (ret_ready[4]),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready),
        .result_taken (result_taken)
    );

    // Register commits onto the commit spine
    cabac_commit u_commit (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .cmt_valid    (cmt_valid),
        .cmt_data     (cmt_data),
        .west_valid   (cmt_spine_valid[3]),
        .east_valid   (cmt_spine_valid[4]),
        .spine_data   (cmt_root_data),
        .commit_taken (commit_taken)
    );

    assign cmt_spine_data[95:72] = cmt_root_data;
    assign cmt_spine_data[119:96] = cmt_root_data;

    // Cross the register port into clk
    cabac_reg_cdc u_reg_cdc (
        .clk_reg      (clk_reg),
        .rst_reg_n    (rst_port_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr[11:2]),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .rst_n        (rst_core_n),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .read_data    (read_data)
    );

    cabac_regs u_regs (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .read_data    (read_data),
        .beat_taken   (beat_taken),
        .beat_masked  (beat_masked),
        .result_taken (result_taken),
        .commit_taken (commit_taken),
        .cmt_dropped  (cmt_dropped),
        .hold_used    (hold_used),
        .enable       (enable),
        .lane_mask    (lane_mask),
        .release_all  (release_all)
    );

    // Lanes 0 to 7
    // Lanes 0 and 7 end the spines, so their forward and commit outputs are
    // left open and their return inputs are tied off.
    /* verilator lint_off PINCONNECTEMPTY */
    cabac_lane u_lane0 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd0),
        .fwd_in_valid  (fwd_valid[0]),
        .fwd_in_data   (fwd_data[383:0]),
        .fwd_out_valid (),
        .fwd_out_data  (),
        .credit        (credit[0]),
        .ret_in_valid  (1'b0),
        .ret_in_data   (96'd0),
        .ret_in_ready  (),
        .ret_out_valid (ret_valid[0]),
        .ret_out_data  (ret_data[95:0]),
        .ret_out_ready (ret_ready[0]),
        .cmt_in_valid  (cmt_spine_valid[0]),
        .cmt_in_data   (cmt_spine_data[23:0]),
        .cmt_out_valid (),
        .cmt_out_data  (),
        .release_all   (release_all[0]),
        .hold_used     (hold_used[2:0]),
        .cmt_dropped   (cmt_dropped[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_chain[15:0])
    );

    cabac_lane u_lane1 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd1),
        .fwd_in_valid  (fwd_valid[1]),
        .fwd_in_data   (fwd_data[767:384]),
        .fwd_out_valid (fwd_valid[0]),
        .fwd_out_data  (fwd_data[383:0]),
        .credit        (credit[1]),
        .ret_in_valid  (ret_valid[0]),
        .ret_in_data   (ret_data[95:0]),
        .ret_in_ready  (ret_ready[0]),
        .ret_out_valid (ret_valid[1]),
        .ret_out_data  (ret_data[191:96]),
        .ret_out_ready (ret_ready[1]),
        .cmt_in_valid  (cmt_spine_valid[1]),
        .cmt_in_data   (cmt_spine_data[47:24]),
        .cmt_out_valid (cmt_spine_valid[0]),
        .cmt_out_data  (cmt_spine_data[23:0]),
        .release_all   (release_all[1]),
        .hold_used     (hold_used[5:3]),
        .cmt_dropped   (cmt_dropped[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[15:0]),
        .scan_out      (scan_chain[31:16])
    );

    cabac_lane u_lane2 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd2),
        .fwd_in_valid  (fwd_valid[2]),
        .fwd_in_data   (fwd_data[1151:768]),
        .fwd_out_valid (fwd_valid[1]),
        .fwd_out_data  (fwd_data[767:384]),
        .credit        (credit[2]),
        .ret_in_valid  (ret_valid[1]),
        .ret_in_data   (ret_data[191:96]),
        .ret_in_ready  (ret_ready[1]),
        .ret_out_valid (ret_valid[2]),
        .ret_out_data  (ret_data[287:192]),
        .ret_out_ready (ret_ready[2]),
        .cmt_in_valid  (cmt_spine_valid[2]),
        .cmt_in_data   (cmt_spine_data[71:48]),
        .cmt_out_valid (cmt_spine_valid[1]),
        .cmt_out_data  (cmt_spine_data[47:24]),
        .release_all   (release_all[2]),
        .hold_used     (hold_used[8:6]),
        .cmt_dropped   (cmt_dropped[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[31:16]),
        .scan_out      (scan_chain[47:32])
    );

    cabac_lane u_lane3 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd3),
        .fwd_in_valid  (fwd_valid[3]),
        .fwd_in_data   (fwd_data[1535:1152]),
        .fwd_out_valid (fwd_valid[2]),
        .fwd_out_data  (fwd_data[1151:768]),
        .credit        (credit[3]),
        .ret_in_valid  (ret_valid[2]),
        .ret_in_data   (ret_data[287:192]),
        .ret_in_ready  (ret_ready[2]),
        .ret_out_valid (ret_valid[3]),
        .ret_out_data  (ret_data[383:288]),
        .ret_out_ready (ret_ready[3]),
        .cmt_in_valid  (cmt_spine_valid[3]),
        .cmt_in_data   (cmt_spine_data[95:72]),
        .cmt_out_valid (cmt_spine_valid[2]),
        .cmt_out_data  (cmt_spine_data[71:48]),
        .release_all   (release_all[3]),
        .hold_used     (hold_used[11:9]),
        .cmt_dropped   (cmt_dropped[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[47:32]),
        .scan_out      (scan_chain[63:48])
    );

    cabac_lane u_lane4 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd4),
        .fwd_in_valid  (fwd_valid[4]),
        .fwd_in_data   (fwd_data[1919:1536]),
        .fwd_out_valid (fwd_valid[5]),
        .fwd_out_data  (fwd_data[2303:1920]),
        .credit        (credit[4]),
        .ret_in_valid  (ret_valid[5]),
        .ret_in_data   (ret_data[575:480]),
        .ret_in_ready  (ret_ready[5]),
        .ret_out_valid (ret_valid[4]),
        .ret_out_data  (ret_data[479:384]),
        .ret_out_ready (ret_ready[4]),
        .cmt_in_valid  (cmt_spine_valid[4]),
        .cmt_in_data   (cmt_spine_data[119:96]),
        .cmt_out_valid (cmt_spine_valid[5]),
        .cmt_out_data  (cmt_spine_data[143:120]),
        .release_all   (release_all[4]),
        .hold_used     (hold_used[14:12]),
        .cmt_dropped   (cmt_dropped[4]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[63:48]),
        .scan_out      (scan_chain[79:64])
    );

    cabac_lane u_lane5 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd5),
        .fwd_in_valid  (fwd_valid[5]),
        .fwd_in_data   (fwd_data[2303:1920]),
        .fwd_out_valid (fwd_valid[6]),
        .fwd_out_data  (fwd_data[2687:2304]),
        .credit        (credit[5]),
        .ret_in_valid  (ret_valid[6]),
        .ret_in_data   (ret_data[671:576]),
        .ret_in_ready  (ret_ready[6]),
        .ret_out_valid (ret_valid[5]),
        .ret_out_data  (ret_data[575:480]),
        .ret_out_ready (ret_ready[5]),
        .cmt_in_valid  (cmt_spine_valid[5]),
        .cmt_in_data   (cmt_spine_data[143:120]),
        .cmt_out_valid (cmt_spine_valid[6]),
        .cmt_out_data  (cmt_spine_data[167:144]),
        .release_all   (release_all[5]),
        .hold_used     (hold_used[17:15]),
        .cmt_dropped   (cmt_dropped[5]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[79:64]),
        .scan_out      (scan_chain[95:80])
    );

    cabac_lane u_lane6 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd6),
        .fwd_in_valid  (fwd_valid[6]),
        .fwd_in_data   (fwd_data[2687:2304]),
        .fwd_out_valid (fwd_valid[7]),
        .fwd_out_data  (fwd_data[3071:2688]),
        .credit        (credit[6]),
        .ret_in_valid  (ret_valid[7]),
        .ret_in_data   (ret_data[767:672]),
        .ret_in_ready  (ret_ready[7]),
        .ret_out_valid (ret_valid[6]),
        .ret_out_data  (ret_data[671:576]),
        .ret_out_ready (ret_ready[6]),
        .cmt_in_valid  (cmt_spine_valid[6]),
        .cmt_in_data   (cmt_spine_data[167:144]),
        .cmt_out_valid (cmt_spine_valid[7]),
        .cmt_out_data  (cmt_spine_data[191:168]),
        .release_all   (release_all[6]),
        .hold_used     (hold_used[20:18]),
        .cmt_dropped   (cmt_dropped[6]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[95:80]),
        .scan_out      (scan_chain[111:96])
    );

    cabac_lane u_lane7 (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .lane_id       (3'd7),
        .fwd_in_valid  (fwd_valid[7]),
        .fwd_in_data   (fwd_data[3071:2688]),
        .fwd_out_valid (),
        .fwd_out_data  (),
        .credit        (credit[7]),
        .ret_in_valid  (1'b0),
        .ret_in_data   (96'd0),
        .ret_in_ready  (),
        .ret_out_valid (ret_valid[7]),
        .ret_out_data  (ret_data[767:672]),
        .ret_out_ready (ret_ready[7]),
        .cmt_in_valid  (cmt_spine_valid[7]),
        .cmt_in_data   (cmt_spine_data[191:168]),
        .cmt_out_valid (),
        .cmt_out_data  (),
        .release_all   (release_all[7]),
        .hold_used     (hold_used[23:21]),
        .cmt_dropped   (cmt_dropped[7]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[111:96]),
        .scan_out      (scan_chain[127:112])
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Take the scan outputs from the last lane segment
    assign scan_out = scan_chain[127:112];

endmodule

`default_nettype wire
