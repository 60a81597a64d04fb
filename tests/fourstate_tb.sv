// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

    reg          clk = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_n = 1'b0;
    reg          rst_reg_n = 1'b0;
    reg          cand_valid = 1'b0;
    reg  [383:0] cand_data = 384'd0;
    reg          res_ready = 1'b0;
    reg          cmt_valid = 1'b0;
    reg  [23:0]  cmt_data = 24'd0;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;

    wire         cand_ready;
    wire         res_valid;
    wire [95:0]  res_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [15:0]  scan_out;

    integer      cycle;
    integer      errors = 0;

    afyon_cabac dut (
        .clk        (clk),
        .clk_reg    (clk_reg),
        .rst_n      (rst_n),
        .rst_reg_n  (rst_reg_n),
        .cand_valid (cand_valid),
        .cand_data  (cand_data),
        .cand_ready (cand_ready),
        .res_valid  (res_valid),
        .res_data   (res_data),
        .res_ready  (res_ready),
        .cmt_valid  (cmt_valid),
        .cmt_data   (cmt_data),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #0.476 clk = ~clk;
    always #2.5 clk_reg = ~clk_reg;

    // Hold both resets for their minimum length and more
    initial begin
        $display("fourstate: both resets low");
        #40;
        rst_n = 1'b1;
        rst_reg_n = 1'b1;
        $display("fourstate: both resets released");
    end

    // Check every control output from the end of each reset on
    initial begin
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= 50) begin
                if ($isunknown(cand_ready)) begin
                    errors = errors + 1;
                    $display("fourstate: cand_ready unknown at cycle %0d", cycle);
                end
                if ($isunknown(res_valid)) begin
                    errors = errors + 1;
                    $display("fourstate: res_valid unknown at cycle %0d", cycle);
                end
                if ($isunknown(reg_ack)) begin
                    errors = errors + 1;
                    $display("fourstate: reg_ack unknown at cycle %0d", cycle);
                end
                if ($isunknown(reg_rdata)) begin
                    errors = errors + 1;
                    $display("fourstate: reg_rdata unknown at cycle %0d", cycle);
                end
`ifndef FINAL_NETLIST
                // In the netlists scan_out is the last flop of each chain,
                // which holds data without a reset in function mode
                if ($isunknown(scan_out)) begin
                    errors = errors + 1;
                    $display("fourstate: scan_out unknown at cycle %0d", cycle);
                end
`endif
            end
        end
        if (errors == 0) begin
            $display("fourstate: no control output unknown in 150 cycles after reset");
            $display("1 passed, 0 failed");
        end else begin
            $display("fourstate: %0d unknown samples", errors);
            $display("0 passed, 1 failed");
            $error("fourstate: control output unknown after reset");
        end
        $finish;
    end

endmodule
