// Register file
`default_nettype none

module cabac_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access_valid,
    input  wire        access_we,
    input  wire [9:0]  access_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] read_data,

    input  wire        beat_taken,
    input  wire        beat_masked,
    input  wire        result_taken,
    input  wire        commit_taken,
    input  wire [7:0]  cmt_dropped,
    input  wire [23:0] hold_used,

    output wire        enable,
    output wire [7:0]  lane_mask,
    output wire [7:0]  release_all
);

    localparam [9:0] ADDR_CTRL = 10'h000;
    localparam [9:0] ADDR_LANE_MASK = 10'h001;
    localparam [9:0] ADDR_RELEASE = 10'h002;
    localparam [9:0] ADDR_STATUS = 10'h003;
    localparam [9:0] ADDR_BEATS = 10'h004;
    localparam [9:0] ADDR_RESULTS = 10'h005;
    localparam [9:0] ADDR_COMMITS = 10'h006;
    localparam [9:0] ADDR_DROPPED = 10'h007;
    localparam [9:0] ADDR_MASKED = 10'h008;

    reg        enable_q;
    reg [7:0]  lane_mask_q;
    reg [7:0]  release_q;
    reg [7:0]  drop_flags;
    reg [31:0] beats;
    reg [31:0] results;
    reg [31:0] commits;
    reg [31:0] dropped;
    reg [31:0] masked;

    reg        beat_q;
    reg        masked_q;
    reg        result_q;
    reg        commit_q;
    reg [7:0]  dropped_q;
    reg [3:0]  drop_count;
    reg [23:0] hold_q;
    reg [3:0]  drop_sum;

    wire write;

    integer lane;

    assign write = access_valid & access_we;

    // Register events and lane status
    // Every event passes one register before its counter because the
    // pulses come from input ports and from lanes across the die.
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_q <= 1'b0;
            masked_q <= 1'b0;
            result_q <= 1'b0;
            commit_q <= 1'b0;
            dropped_q <= 8'h00;
            drop_count <= 4'd0;
        end else begin
            beat_q <= beat_taken;
            masked_q <= beat_masked;
            result_q <= result_taken;
            commit_q <= commit_taken;
            dropped_q <= cmt_dropped;
            drop_count <= drop_sum;
        end
    end

    always @(posedge clk) begin
        hold_q <= hold_used;
    end

    // Add up dropped commits of all lanes
    always @(*) begin
        drop_sum = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            drop_sum = drop_sum + {3'd0, dropped_q[lane]};
        end
    end

    // Write control registers
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b1;
            lane_mask_q <= 8'hFF;
            release_q <= 8'h00;
        end else begin
            if (write && access_addr == ADDR_CTRL) begin
                enable_q <= access_wdata[0];
            end
            if (write && access_addr == ADDR_LANE_MASK) begin
                lane_mask_q <= access_wdata[7:0];
            end
            release_q <= (write && access_addr == ADDR_RELEASE) ? access_wdata[7:0] : 8'h00;
        end
    end

    // Set and clear drop flags
    // A drop in the same cycle as its clearing write keeps the flag set.
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_flags <= 8'h00;
        end else if (write && access_addr == ADDR_STATUS) begin
            drop_flags <= (drop_flags & ~access_wdata[31:24]) | dropped_q;
        end else begin
            drop_flags <= drop_flags | dropped_q;
        end
    end

    // Count events, cleared by any access
    // A read clears its counter in the cycle that samples the read data, and
    // the counter starts again at that cycle's events, so no event is lost
    // between a read and the next count.
    always @(posedge clk) begin
        if (!rst_n) begin
            beats <= 32'd0;
            results <= 32'd0;
            commits <= 32'd0;
            dropped <= 32'd0;
            masked <= 32'd0;
        end else begin
            if (access_valid && access_addr == ADDR_BEATS) begin
                beats <= {31'd0, beat_q};
            end else if (beat_q) begin
                beats <= beats + 32'd1;
            end

            if (access_valid && access_addr == ADDR_RESULTS) begin
                results <= {31'd0, result_q};
            end else if (result_q) begin
                results <= results + 32'd1;
            end

            if (access_valid && access_addr == ADDR_COMMITS) begin
                commits <= {31'd0, commit_q};
            end else if (commit_q) begin
                commits <= commits + 32'd1;
            end

            if (access_valid && access_addr == ADDR_DROPPED) begin
                dropped <= {28'd0, drop_count};
            end else if (drop_count != 4'd0) begin
                dropped <= dropped + {28'd0, drop_count};
            end

            if (access_valid && access_addr == ADDR_MASKED) begin
                masked <= {31'd0, masked_q};
            end else if (masked_q) begin
                masked <= masked + 32'd1;
            end
        end
    end

    // Select read data
    always @(*) begin
        case (access_addr)
            ADDR_CTRL: read_data = {31'd0, enable_q};
            ADDR_LANE_MASK: read_data = {24'd0, lane_mask_q};
            ADDR_STATUS: read_data = {drop_flags, hold_q};
            ADDR_BEATS: read_data = beats;
            ADDR_RESULTS: read_data = results;
            ADDR_COMMITS: read_data = commits;
            ADDR_DROPPED: read_data = dropped;
            ADDR_MASKED: read_data = masked;
            default: read_data = 32'd0;
        endcase
    end

    assign enable = enable_q;
    assign lane_mask = lane_mask_q;
    assign release_all = release_q;

endmodule

`default_nettype wire
