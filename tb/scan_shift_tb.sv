// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chains::*;

    localparam real HALF_PERIOD_NS = 5.0;
    localparam int EXTRA_CYCLES = 256;
    localparam int CYCLES = LONGEST + EXTRA_CYCLES;
    localparam int REPORT_LIMIT = 4;

    reg          clk = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_n = 1'b1;
    reg          rst_reg_n = 1'b1;
    reg          cand_valid = 1'b0;
    reg  [383:0] cand_data = 384'd0;
    reg          res_ready = 1'b0;
    reg          cmt_valid = 1'b0;
    reg  [23:0]  cmt_data = 24'd0;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          scan_en = 1'b1;
    reg  [15:0]  scan_in = 16'd0;

    wire         cand_ready;
    wire         res_valid;
    wire [95:0]  res_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [15:0]  scan_out;

    reg  [15:0]  applied [0:CYCLES];
    reg  [31:0]  random_state = 32'h2545f491;
    integer      compared [CHAINS];
    integer      mismatches [CHAINS];
    integer      unknowns [CHAINS];
    integer      cycle;
    integer      chain;
    integer      failed_chains;
    reg          expected;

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

    // Run both clocks in phase at the shift rate
    always #(HALF_PERIOD_NS) begin
        clk = ~clk;
        clk_reg = ~clk_reg;
    end

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        value = state ^ (state << 13);
        value = value ^ (value >> 17);
        return value ^ (value << 5);
    endfunction

    // Shift a random word in and compare every output with its chain's delayed input
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            $display("scan_shift: chain %0d expects length %0d, %0s", chain, CHAIN_LENGTH[chain],
                     CHAIN_INVERTS[chain] ? "inverted" : "not inverted");
        end
        $display("scan_shift: shifting %0d cycles", CYCLES);

        random_state = next_random(random_state);
        applied[1] = random_state[15:0];
        scan_in = applied[1];
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= CHAIN_LENGTH[chain]) begin
                    expected = applied[cycle - CHAIN_LENGTH[chain] + 1][chain] ^ CHAIN_INVERTS[chain];
                    compared[chain] = compared[chain] + 1;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain] = unknowns[chain] + 1;
                        if (unknowns[chain] <= REPORT_LIMIT) begin
                            $display("scan_shift: scan_out[%0d] unknown at cycle %0d", chain, cycle);
                        end
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= REPORT_LIMIT) begin
                            $display("scan_shift: scan_out[%0d] is %b at cycle %0d, expected %b", chain,
                                     scan_out[chain], cycle, expected);
                        end
                    end
                end
            end
            if (cycle < CYCLES) begin
                random_state = next_random(random_state);
                applied[cycle + 1] = random_state[15:0];
                scan_in = applied[cycle + 1];
            end
            if (cycle % 1000 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
            end
        end

        // Report each chain
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (compared[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0) begin
                $display("scan_shift: chain %0d pass, length %0d, %0s, %0d bits compared", chain,
                         CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "not inverted",
                         compared[chain]);
            end else begin
                failed_chains = failed_chains + 1;
                $display("scan_shift: chain %0d FAIL, length %0d, %0d mismatches and %0d unknowns in %0d bits",
                         chain, CHAIN_LENGTH[chain], mismatches[chain], unknowns[chain], compared[chain]);
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
            $error("scan_shift: %0d of %0d chains fail", failed_chains, CHAINS);
        end
        $finish;
    end

endmodule
