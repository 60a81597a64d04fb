// Register file testbench
`default_nettype none

module regs_tb;

    localparam integer BEATS = 0;
    localparam integer RESULTS = 1;
    localparam integer COMMITS = 2;
    localparam integer DROPPED = 3;
    localparam integer MASKED = 4;

    localparam [9:0] ADDR_CTRL = 10'h000;
    localparam [9:0] ADDR_LANE_MASK = 10'h001;
    localparam [9:0] ADDR_RELEASE = 10'h002;
    localparam [9:0] ADDR_STATUS = 10'h003;
    localparam [9:0] ADDR_BEATS = 10'h004;

    localparam integer RANDOM_CYCLES = 20000;
    localparam integer ERRORS_SHOWN = 20;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         access_valid = 1'b0;
    reg         access_we = 1'b0;
    reg  [9:0]  access_addr = 10'd0;
    reg  [31:0] access_wdata = 32'd0;
    reg         beat_taken = 1'b0;
    reg         beat_masked = 1'b0;
    reg         result_taken = 1'b0;
    reg         commit_taken = 1'b0;
    reg  [7:0]  cmt_dropped = 8'd0;
    reg  [23:0] hold_used = 24'd0;

    wire [31:0] read_data;
    wire        enable;
    wire [7:0]  lane_mask;
    wire [7:0]  release_all;

    cabac_regs dut (
        .clk          (clk),
        .rst_n        (rst_n),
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

    always #5 clk = ~clk;

    // Reference model
    // model_stage holds the events that reach each counter at the next edge.
    // Drops pass one more register (model_drop_mask) before they are counted.
    reg  [31:0] model_count [0:4];
    reg  [3:0]  model_stage [0:4];
    reg  [7:0]  model_drop_mask;
    reg  [7:0]  model_drop_flags;
    reg  [23:0] model_hold;
    reg         model_enable;
    reg  [7:0]  model_lane_mask;
    reg  [7:0]  model_release;

    // Balance of each counter
    // Events sent and preset values are added. Every count that leaves a
    // counter is removed: read data of each access to it (a clearing write
    // throws its count away, but read data still shows it) and the value
    // that a preset overwrites.
    reg  [31:0] added [0:4];
    reg  [31:0] removed [0:4];

    integer     errors = 0;
    integer     cycle = 0;
    integer     phase_start = 0;
    integer     seed = 1;
    integer     k;
    integer     index;
    integer     choice;
    integer     target;
    reg  [9:0]  last_addr = ADDR_BEATS;

    reg  [31:0] presets [0:6];

    function [8*7-1:0] counter_name(input integer counter);
        case (counter)
            BEATS: counter_name = "BEATS";
            RESULTS: counter_name = "RESULTS";
            COMMITS: counter_name = "COMMITS";
            DROPPED: counter_name = "DROPPED";
            default: counter_name = "MASKED";
        endcase
    endfunction

    function [9:0] counter_addr(input integer counter);
        counter_addr = ADDR_BEATS + counter[9:0];
    endfunction

    function [3:0] popcount(input [7:0] mask);
        integer lane;
        begin
            popcount = 4'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                popcount = popcount + {3'd0, mask[lane]};
            end
        end
    endfunction

    function [8*5-1:0] hex_addr(input [9:0] address);
        reg [3:0] digit;
        integer position;
        begin
            hex_addr = "0x000";
            for (position = 0; position < 3; position = position + 1) begin
                digit = (address >> (4 * position)) & 10'hF;
                hex_addr[8 * position +: 8] = (digit < 10) ? ("0" + digit) : ("A" + digit - 10);
            end
        end
    endfunction

    function [31:0] model_read(input [9:0] address);
        begin
            case (address)
                ADDR_CTRL: model_read = {31'd0, model_enable};
                ADDR_LANE_MASK: model_read = {24'd0, model_lane_mask};
                ADDR_STATUS: model_read = {model_drop_flags, model_hold};
                default: model_read = 32'd0;
            endcase
            if (address >= ADDR_BEATS && address <= ADDR_BEATS + 10'd4) begin
                model_read = model_count[address - ADDR_BEATS];
            end
        end
    endfunction

    task report(input [8*64-1:0] message, input [31:0] seen, input [31:0] expected);
        begin
            errors = errors + 1;
            if (errors <= ERRORS_SHOWN) begin
                $display("regs_tb: error at cycle %0d: %0s 0x%08x, expected 0x%08x",
                         cycle, message, seen, expected);
            end
        end
    endtask

    task model_reset;
        integer counter;
        begin
            for (counter = 0; counter < 5; counter = counter + 1) begin
                model_count[counter] = 32'd0;
                model_stage[counter] = 4'd0;
                added[counter] = 32'd0;
                removed[counter] = 32'd0;
            end
            model_drop_mask = 8'h00;
            model_drop_flags = 8'h00;
            model_hold = hold_used;
            model_enable = 1'b1;
            model_lane_mask = 8'hFF;
            model_release = 8'h00;
        end
    endtask

    // Check read data and outputs before the edge
    task check;
        reg [31:0] expected;
        integer counter;
        begin
            if (access_valid) begin
                expected = model_read(access_addr);
                if (read_data !== expected) begin
                    report({"address ", hex_addr(access_addr), " read"}, read_data, expected);
                end
                if (access_addr >= ADDR_BEATS && access_addr <= ADDR_BEATS + 10'd4) begin
                    counter = access_addr - ADDR_BEATS;
                    removed[counter] = removed[counter] + read_data;
                end
            end
            if (enable !== model_enable) begin
                report("enable", {31'd0, enable}, {31'd0, model_enable});
            end
            if (lane_mask !== model_lane_mask) begin
                report("lane_mask", {24'd0, lane_mask}, {24'd0, model_lane_mask});
            end
            if (release_all !== model_release) begin
                report("release_all", {24'd0, release_all}, {24'd0, model_release});
            end
        end
    endtask

    // Advance the model by one edge
    task model_step;
        reg write;
        reg clear;
        integer counter;
        begin
            write = access_valid & access_we;
            for (counter = 0; counter < 5; counter = counter + 1) begin
                clear = access_valid && access_addr == counter_addr(counter);
                if (clear) begin
                    model_count[counter] = {28'd0, model_stage[counter]};
                end else begin
                    model_count[counter] = model_count[counter] + {28'd0, model_stage[counter]};
                end
            end

            if (write && access_addr == ADDR_STATUS) begin
                model_drop_flags = (model_drop_flags & ~access_wdata[31:24]) | model_drop_mask;
            end else begin
                model_drop_flags = model_drop_flags | model_drop_mask;
            end
            if (write && access_addr == ADDR_CTRL) begin
                model_enable = access_wdata[0];
            end
            if (write && access_addr == ADDR_LANE_MASK) begin
                model_lane_mask = access_wdata[7:0];
            end
            model_release = (write && access_addr == ADDR_RELEASE) ? access_wdata[7:0] : 8'h00;
            model_hold = hold_used;

            model_stage[DROPPED] = popcount(model_drop_mask);
            model_drop_mask = cmt_dropped;
            model_stage[BEATS] = {3'd0, beat_taken};
            model_stage[RESULTS] = {3'd0, result_taken};
            model_stage[COMMITS] = {3'd0, commit_taken};
            model_stage[MASKED] = {3'd0, beat_masked};

            added[BEATS] = added[BEATS] + beat_taken;
            added[RESULTS] = added[RESULTS] + result_taken;
            added[COMMITS] = added[COMMITS] + commit_taken;
            added[DROPPED] = added[DROPPED] + popcount(cmt_dropped);
            added[MASKED] = added[MASKED] + beat_masked;
        end
    endtask

    // Run one cycle from the falling edge
    // Inputs are driven at the falling edge and go idle after the rising one.
    task tick;
        begin
            #1;
            check;
            @(posedge clk);
            model_step;
            cycle = cycle + 1;
            @(negedge clk);
            access_valid = 1'b0;
            access_we = 1'b0;
            access_addr = 10'd0;
            access_wdata = 32'd0;
            beat_taken = 1'b0;
            beat_masked = 1'b0;
            result_taken = 1'b0;
            commit_taken = 1'b0;
            cmt_dropped = 8'h00;
        end
    endtask

    // Drive one access for the current cycle
    task access(input [9:0] address, input write, input [31:0] data);
        begin
            access_valid = 1'b1;
            access_we = write;
            access_addr = address;
            access_wdata = data;
        end
    endtask

    // Drive count events of one counter for the current cycle
    // DROPPED takes the count as that many lanes, starting at a random lane.
    task fire(input integer counter, input integer count);
        reg [15:0] lanes;
        begin
            case (counter)
                BEATS: beat_taken = 1'b1;
                RESULTS: result_taken = 1'b1;
                COMMITS: commit_taken = 1'b1;
                MASKED: beat_masked = 1'b1;
                default: begin
                    lanes = ((16'd1 << count) - 16'd1) << ($urandom % 8);
                    cmt_dropped = lanes[7:0] | lanes[15:8];
                end
            endcase
        end
    endtask

    // Overwrite a counter at the falling edge
    task preset(input integer counter, input [31:0] value);
        begin
            case (counter)
                BEATS: begin
                    removed[counter] = removed[counter] + dut.beats;
                    dut.beats = value;
                end
                RESULTS: begin
                    removed[counter] = removed[counter] + dut.results;
                    dut.results = value;
                end
                COMMITS: begin
                    removed[counter] = removed[counter] + dut.commits;
                    dut.commits = value;
                end
                DROPPED: begin
                    removed[counter] = removed[counter] + dut.dropped;
                    dut.dropped = value;
                end
                default: begin
                    removed[counter] = removed[counter] + dut.masked;
                    dut.masked = value;
                end
            endcase
            model_count[counter] = value;
            added[counter] = added[counter] + value;
        end
    endtask

    // Run a window of eight cycles on one counter
    // Events land at the counter in the cycles set in land, and accesses fall
    // in the cycles set in accesses (writes where set in writes). The inputs
    // are driven the counter's latency ahead of the landing. drop_count 0
    // sends 1 to 8 drops at random on each landing.
    task window(input integer counter, input [7:0] land, input [7:0] accesses, input [7:0] writes,
                input integer drop_count);
        integer latency;
        integer position;
        integer drops;
        begin
            latency = (counter == DROPPED) ? 2 : 1;
            for (position = -latency; position < 8; position = position + 1) begin
                if (position + latency < 8 && land[position + latency]) begin
                    drops = (drop_count == 0) ? 1 + $urandom % 8 : drop_count;
                    fire(counter, drops);
                end
                if (position >= 0 && accesses[position]) begin
                    access(counter_addr(counter), writes[position], $urandom);
                end
                tick;
            end
        end
    endtask

    // Let every event land, read every counter and check the balance
    task drain;
        integer counter;
        begin
            repeat (3) tick;
            for (counter = 0; counter < 5; counter = counter + 1) begin
                access(counter_addr(counter), 1'b0, 32'd0);
                tick;
            end
            for (counter = 0; counter < 5; counter = counter + 1) begin
                if (removed[counter] !== added[counter]) begin
                    report({counter_name(counter), " reads plus final count"}, removed[counter], added[counter]);
                end
                removed[counter] = 32'd0;
                added[counter] = 32'd0;
            end
        end
    endtask

    task phase_done(input [8*24-1:0] name);
        begin
            $display("regs_tb: %0s done, %0d cycles, %0d errors so far", name, cycle - phase_start, errors);
            phase_start = cycle;
        end
    endtask

    initial begin
        presets[0] = 32'h0000FFF8;
        presets[1] = 32'h0000FFFF;
        presets[2] = 32'h00FFFFFF;
        presets[3] = 32'h7FFFFFFF;
        presets[4] = 32'hFFFFFFF9;
        presets[5] = 32'hFFFFFFFE;
        presets[6] = 32'hFFFFFFFF;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("regs_tb: seed %0d", seed);
        void'($urandom(seed));

        // Reset
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        model_reset;
        repeat (2) tick;
        phase_start = cycle;

        // Clearing accesses
        // Events land in the cycle before, of and after a clearing access,
        // then around back-to-back accesses, and the next read shows what was
        // kept. The first pattern runs once with a write and once with a read.
        for (k = 0; k < 5; k = k + 1) begin
            window(k, 8'b0011_1011, 8'b1001_0000, 8'b0001_0000, 0);
            drain;
            window(k, 8'b0011_1011, 8'b1001_0000, 8'b0000_0000, 0);
            drain;
            window(k, 8'b1111_1111, 8'b1011_0100, 8'b0001_0100, 0);
            drain;
            window(k, 8'b1111_1111, 8'b1011_0100, 8'b0010_0000, 0);
            drain;
            window(k, 8'b0101_0101, 8'b1111_1111, 8'b0101_0101, 0);
            drain;
        end
        phase_done("clearing accesses");

        // Carries
        // Each counter starts near a carry and counts one landing per cycle
        // through it, with a read in one of the first four cycles or none.
        // DROPPED runs with 8 drops a landing and with 1 to 8 at random.
        for (k = 0; k < 5; k = k + 1) begin
            for (index = 0; index < 7; index = index + 1) begin
                for (choice = 0; choice < 5; choice = choice + 1) begin
                    preset(k, presets[index]);
                    window(k, 8'hFF, (choice < 4) ? (8'd1 << choice) : 8'd0, 8'd0, 8);
                    drain;
                    if (k == DROPPED) begin
                        preset(k, presets[index]);
                        window(k, 8'hFF, (choice < 4) ? (8'd1 << choice) : 8'd0, 8'd0, 0);
                        drain;
                    end
                end
            end
        end
        phase_done("carries");

        // Address sweep
        // Every address is read and then written once, with every counter
        // preset to a value of its own, so that a decode that answers at a
        // second address shows up.
        for (index = 0; index < 1024; index = index + 1) begin
            for (k = 0; k < 5; k = k + 1) begin
                preset(k, 32'h1000_0001 + k * 32'h0101_0101);
            end
            access(index, 1'b0, 32'd0);
            tick;
            access(index, 1'b1, $urandom);
            tick;
        end
        drain;
        phase_done("address sweep");

        // Random traffic
        // Accesses go mostly to the counters, sometimes to the same address
        // again, and sometimes anywhere in the 10-bit space. A rare preset
        // near a carry mixes carries into the traffic.
        for (index = 0; index < RANDOM_CYCLES; index = index + 1) begin
            beat_taken = $urandom % 2;
            beat_masked = $urandom % 2;
            result_taken = $urandom % 2;
            commit_taken = $urandom % 2;
            cmt_dropped = ($urandom % 2) ? $urandom : 8'h00;
            hold_used = $urandom;
            if ($urandom % 400 == 0) begin
                target = $urandom % 5;
                preset(target, (($urandom % 2) ? 32'hFFFFFFFF : 32'h0000FFFF) - ($urandom % 16));
            end
            if ($urandom % 3 == 0) begin
                choice = $urandom % 10;
                if (choice < 6) begin
                    last_addr = counter_addr($urandom % 5);
                end else if (choice < 7) begin
                    last_addr = $urandom % 4;
                end else if (choice < 8) begin
                    last_addr = $urandom;
                end
                access(last_addr, $urandom % 2, $urandom);
            end
            tick;
        end
        drain;
        phase_done("random traffic");

        if (errors == 0) begin
            $display("regs_tb: PASS");
        end else begin
            $display("regs_tb: FAIL (%0d errors)", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule

`default_nettype wire
