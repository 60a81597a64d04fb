// Fork, hold bank and commits
`default_nettype none

module cabac_fork #(
    parameter COPIES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [2:0]            lane_id,

    input  wire                  beat_valid,
    input  wire [27:0]           beat_header,
    input  wire [459:0]          beat_info,
    output wire                  credit,

    input  wire                  commit_valid,
    input  wire [21:0]           commit_data,
    input  wire                  release_all,
    output wire                  cmt_dropped,
    output wire [2:0]            hold_used,

    output wire                  result_valid,
    output wire [95:0]           result_data,
    input  wire                  result_ready,

    output wire                  load_en,
    output wire [1:0]            load_word,
    output wire [127:0]          load_a,
    output wire [127:0]          load_b,
    output wire [COPIES-1:0]     start,
    output wire [COPIES*115-1:0] start_info,
    input  wire [COPIES-1:0]     done,
    input  wire [COPIES*16-1:0]  count,
    input  wire [COPIES*768-1:0] state,

    output wire [5:0]            init_qp,
    output wire [1:0]            init_type,
    input  wire [767:0]          init_state,

    output wire                  ram_ce,
    output wire                  ram_we,
    output wire [7:0]            ram_addr,
    output wire [127:0]          ram_wdata_a,
    output wire [127:0]          ram_wdata_b,
    input  wire [127:0]          ram_rdata_a,
    input  wire [127:0]          ram_rdata_b
);

    localparam SLOTS   = (COPIES == 4) ? 2 : 4;
    localparam ENTRIES = 2 * SLOTS;
    localparam RECORDS = 4;
    localparam ENTRY_BITS = (ENTRIES > 4) ? 3 : 2;
    localparam [3:0] COPIES_TOTAL = COPIES[3:0];

    integer index;
    integer other;

    // Candidate queue
    reg         queue_head;
    reg [1:0]   queue_count;
    reg [1:0]   first_taken;
    reg [15:0]  entry_tag   [0:1];
    reg [2:0]   entry_depth [0:1];
    reg [5:0]   entry_qp    [0:1];
    reg [1:0]   entry_init  [0:1];
    reg         entry_fresh [0:1];
    reg [459:0] entry_info  [0:1];
    reg [7:0]   entry_base  [0:1];

    wire [15:0] beat_tag   = beat_header[15:0];
    wire [2:0]  beat_depth = beat_header[18:16];
    wire [5:0]  beat_qp    = beat_header[24:19];
    wire [1:0]  beat_init  = beat_header[26:25];
    wire        beat_fresh = beat_header[27];

    wire queue_tail = queue_head ^ queue_count[0];
    wire queue_next = ~queue_head;

    // View the next two beats, taking an arriving beat when the queue is short
    wire       view0_valid = (queue_count != 2'd0) | beat_valid;
    wire       view0_queued = (queue_count != 2'd0);
    wire [5:0] view0_set = view0_queued ? {entry_depth[queue_head], entry_tag[queue_head][5:3]} : {beat_depth, beat_tag[5:3]};
    wire       view0_fresh = view0_queued ? entry_fresh[queue_head] : beat_fresh;
    wire [5:0] view0_qp = view0_queued ? entry_qp[queue_head] : beat_qp;
    wire [1:0] view0_init = view0_queued ? entry_init[queue_head] : beat_init;

    wire       view1_valid = (queue_count == 2'd2) | ((queue_count == 2'd1) & beat_valid);
    wire       view1_queued = (queue_count == 2'd2);
    wire [5:0] view1_set = view1_queued ? {entry_depth[queue_next], entry_tag[queue_next][5:3]} : {beat_depth, beat_tag[5:3]};
    wire       view1_fresh = view1_queued ? entry_fresh[queue_next] : beat_fresh;

    // Size the batch
    wire [1:0] first = (COPIES == 4) ? 2'd0 : first_taken;
    wire       continuing = (first != 2'd0);
    wire       snapshot_changed;
    wire       join_next = view1_valid & (view1_set == view0_set) & ~view0_fresh & ~view1_fresh & ~(continuing & snapshot_changed);
    wire [3:0] available = 4'd4 - {2'd0, first} + (join_next ? 4'd4 : 4'd0);
    wire [3:0] batch_take = (available > COPIES_TOTAL) ? COPIES_TOTAL : available;
    wire [3:0] batch_reach = {2'd0, first} + batch_take;
    wire       batch_spans = (batch_reach > 4'd4);
    wire [1:0] records_needed = {1'b0, first == 2'd0} + {1'b0, batch_spans};

    // Fork control
    reg        load_active;
    reg [1:0]  load_step;
    reg        from_ram;
    reg        from_hold;
    reg        from_init;
    reg        from_snap;
    reg [1:0]  load_slot;
    reg [2:0]  load_copy;
    reg [7:0]  read_addr;
    reg [5:0]  load_qp;
    reg [1:0]  load_init;
    reg [1:0]  pending_first;
    reg [3:0]  pending_take;
    reg        pending_spans;

    reg        batch_busy;
    reg [1:0]  batch_first;
    reg [3:0]  batch_take_q;
    reg        batch_spans_q;
    reg [1:0]  batch_record0;
    reg [1:0]  batch_record1;
    reg [15:0] batch_tag0;
    reg [15:0] batch_tag1;

    reg [SLOTS-1:0] slot_busy;
    reg [2:0]       record_count;

    reg  [16:0]      batch_left;
    reg  [SLOTS-1:0] slot_free;
    reg  [SLOTS-1:0] slot_ending;

    // Start the next fork one cycle ahead when the batch will move at the
    // next edge, so the copies take word 0 at the edge of the move.
    wire all_done = &done;
    wire slot_open = |slot_free;
    wire slot_closing = |slot_ending;
    wire move = batch_busy & all_done & (slot_open | slot_closing);
    wire move_late = move & ~slot_open;
    wire move_next = batch_busy & batch_left[0] & ~batch_left[1] & slot_open;

    // A move into a slot whose last word is written at the same edge must not
    // start a fork, because the fork's first read would take that SRAM cycle.
    wire copies_free = ~load_active & (~batch_busy | ((move | move_next) & ~move_late));
    wire [2:0] records_free = 3'd4 - record_count;
    wire fork_start = view0_valid & copies_free & (records_free >= {1'b0, records_needed});
    wire launch = load_active & (load_step == 2'd0);

    wire [5:0] beat_set = {beat_depth, beat_tag[5:3]};
    wire [7:0] beat_base = {1'b0, beat_set, 1'b0} + {2'd0, beat_set};
    wire [7:0] view0_base = view0_queued ? entry_base[queue_head] : beat_base;

    // Commit match
    reg [1:0]  slot_first  [0:SLOTS-1];
    reg [3:0]  slot_take   [0:SLOTS-1];
    reg [15:0] slot_tag0   [0:SLOTS-1];
    reg [15:0] slot_tag1   [0:SLOTS-1];
    reg [1:0]  slot_commit [0:SLOTS-1];
    reg [1:0]  slot_write  [0:SLOTS-1];

    wire [15:0] commit_tag = commit_data[15:0];
    wire [5:0]  commit_set = {commit_data[18:16], commit_data[5:3]};
    wire [1:0]  commit_index = commit_data[20:19];
    wire        commit_release = commit_data[21];

    reg [SLOTS-1:0] hit0;
    reg [SLOTS-1:0] hit1;
    reg             commit_win;
    reg [1:0]       win_slot;
    reg [2:0]       win_copy;
    reg             win_beat;
    reg [3:0]       win_position;
    reg [1:0]       hit_first;
    reg [3:0]       hit_take;

    // Find the held beat and the copy that coded the winner
    always @(*) begin
        commit_win = 1'b0;
        win_slot = 2'd0;
        win_copy = 3'd0;
        win_beat = 1'b0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            hit0[index] = slot_busy[index] & slot_commit[index][0] & (slot_tag0[index] == commit_tag);
            hit1[index] = slot_busy[index] & slot_commit[index][1] & (slot_tag1[index] == commit_tag);
        end
        for (index = SLOTS - 1; index >= 0; index = index - 1) begin
            hit_first = (COPIES == 4) ? 2'd0 : slot_first[index];
            hit_take = (COPIES == 4) ? 4'd4 : slot_take[index];
            win_position = {1'b0, hit1[index], commit_index} - {2'd0, hit_first};
            if ((hit0[index] | hit1[index]) & ({hit1[index], commit_index} >= {1'b0, hit_first}) & (win_position < hit_take)) begin
                commit_win = 1'b1;
                win_slot = index[1:0];
                win_copy = win_position[2:0];
                win_beat = hit1[index];
            end
        end
    end

    wire commit_hit = commit_valid & ((|hit0) | (|hit1));
    wire commit_write = commit_valid & ~commit_release & commit_win;

    // Commit write queue
    reg [3:0] write_count;
    reg [1:0] write_step;
    reg [5:0] write_set   [0:ENTRIES-1];
    reg [1:0] write_slot  [0:ENTRIES-1];
    reg [2:0] write_copy  [0:ENTRIES-1];
    reg       write_beat  [0:ENTRIES-1];

    // Forward the latest write to the fork's set
    reg       forward_hit;
    reg [1:0] forward_slot;
    reg [2:0] forward_copy;

    always @(*) begin
        forward_hit = 1'b0;
        forward_slot = 2'd0;
        forward_copy = 3'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            if ((index < write_count) && (write_set[index] == view0_set)) begin
                forward_hit = 1'b1;
                forward_slot = write_slot[index];
                forward_copy = write_copy[index];
            end
        end
        if (commit_write && (commit_set == view0_set)) begin
            forward_hit = 1'b1;
            forward_slot = win_slot;
            forward_copy = win_copy;
        end
    end

    // SRAM port, fork reads first
    wire fork_read = fork_start & ~view0_fresh & ~continuing;
    wire fork_reading = load_active & (load_step != 2'd2) & from_ram;
    // Hold writes back while a fork loads from the hold bank, because both
    // use its one read port.
    wire fork_forwarding = load_active & from_hold;
    wire write_ending = (write_count != 4'd0) & (write_step == 2'd2) & ~fork_reading & ~fork_forwarding;
    wire write_go = (write_count != 4'd0) & ~fork_read & ~fork_reading & ~fork_forwarding;
    wire write_last = write_go & (write_step == 2'd2);
    wire [7:0] write_addr = {1'b0, write_set[0], 1'b0} + {2'd0, write_set[0]} + {6'd0, write_step};

    assign ram_ce = fork_read | fork_reading | write_go;
    assign ram_we = write_go;
    assign ram_addr = fork_read ? view0_base : (fork_reading ? read_addr : write_addr);

    // Fork registers
    always @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            load_step <= 2'd0;
        end else if (fork_start) begin
            load_active <= 1'b1;
            load_step <= 2'd0;
        end else if (load_active) begin
            load_active <= (load_step != 2'd2);
            load_step <= load_step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (fork_start) begin
            from_snap <= continuing;
            from_init <= ~continuing & view0_fresh;
            from_hold <= ~continuing & ~view0_fresh & forward_hit;
            from_ram <= ~continuing & ~view0_fresh & ~forward_hit;
            load_slot <= forward_slot;
            load_copy <= forward_copy;
            read_addr <= view0_base + 8'd1;
            load_qp <= view0_qp;
            load_init <= view0_init;
            pending_first <= first;
            pending_take <= batch_take;
            pending_spans <= batch_spans;
        end else if (fork_reading) begin
            read_addr <= read_addr + 8'd1;
        end
    end

    // Register the initial words one cycle ahead of their load
    // The first word is computed from the beat that is about to fork, so the
    // initial-value arithmetic stays out of the path into the copies.
    wire [1:0]   init_next = load_active ? load_step + 2'd1 : 2'd0;
    reg  [255:0] init_select;
    reg  [255:0] init_word;

    always @(*) begin
        case (init_next)
            2'd0:    init_select = {init_state[511:384], init_state[127:0]};
            2'd1:    init_select = {init_state[639:512], init_state[255:128]};
            default: init_select = {init_state[767:640], init_state[383:256]};
        endcase
    end

    always @(posedge clk) begin
        if ((fork_start & view0_fresh) | (load_active & (load_step != 2'd2) & from_init)) begin
            init_word <= init_select;
        end
    end

    // Load one word a cycle into every copy
    wire [127:0] hold_a;
    wire [127:0] hold_b;
    wire [127:0] init_a = init_word[127:0];
    wire [127:0] init_b = init_word[255:128];

    assign load_en = load_active;
    assign load_word = load_step;
    reg  [127:0] source_a;
    reg  [127:0] source_b;
    wire [127:0] snapshot_a;
    wire [127:0] snapshot_b;

    always @(*) begin
        source_a = ({128{from_ram}} & ram_rdata_a) | ({128{from_hold}} & hold_a) | ({128{from_init}} & init_a) | ({128{from_snap}} & snapshot_a);
        source_b = ({128{from_ram}} & ram_rdata_b) | ({128{from_hold}} & hold_b) | ({128{from_init}} & init_b) | ({128{from_snap}} & snapshot_b);
    end

    assign load_a = source_a;
    assign load_b = source_b;
    assign init_qp = load_active ? load_qp : view0_qp;
    assign init_type = load_active ? load_init : view0_init;

    // Keep the start set of a beat that spans batches
    // A later batch of the beat loads this copy, so every candidate of a beat
    // starts from one set even when a commit to that set lands in between.
    generate
        if (COPIES != 4) begin : g_snapshot
            reg  [5:0]   snapshot_set;
            reg          snapshot_stale;
            wire [767:0] snapshot;

            genvar word;
            for (word = 0; word < 3; word = word + 1) begin : g_word
                wire        gated_clk;
                reg [255:0] value;

                cabac_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load_active & (load_step == word) & ~from_snap),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    value <= {load_b, load_a};
                end

                assign snapshot[256*word+255:256*word] = value;
            end

            // Note a write to the kept set that this beat must not see
            wire written_now = commit_write & (commit_set == snapshot_set);

            always @(posedge clk) begin
                if (!rst_n) begin
                    snapshot_stale <= 1'b0;
                end else if (fork_start) begin
                    snapshot_stale <= continuing & (snapshot_stale | written_now);
                end else if (written_now) begin
                    snapshot_stale <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (fork_start) begin
                    snapshot_set <= view0_set;
                end
            end

            assign snapshot_changed = snapshot_stale | written_now;
            assign snapshot_a = (load_step == 2'd0) ? snapshot[127:0] : ((load_step == 2'd1) ? snapshot[383:256] : snapshot[639:512]);
            assign snapshot_b = (load_step == 2'd0) ? snapshot[255:128] : ((load_step == 2'd1) ? snapshot[511:384] : snapshot[767:640]);
        end else begin : g_no_snapshot
            assign snapshot_changed = 1'b0;
            assign snapshot_a = 128'd0;
            assign snapshot_b = 128'd0;
        end
    endgenerate

    // Hand each copy its candidate, in queue order from the first unforked one
    wire [31:0]  pending_first_wide = {30'd0, pending_first};
    wire [919:0] ordered_info = {entry_info[queue_next], entry_info[queue_head]};
    reg  [COPIES*115-1:0] copy_info;
    reg  [COPIES-1:0]     copy_start;

    always @(*) begin
        copy_info = {COPIES*115{1'b0}};
        copy_start = {COPIES{1'b0}};
        for (index = 0; index < COPIES; index = index + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                if (pending_first_wide + index == other) begin
                    copy_info[115*index+:115] = ordered_info[115*other+:115];
                end
            end
            copy_start[index] = launch & (index < pending_take);
        end
    end

    assign start = copy_start;
    assign start_info = copy_info;

    // Queue update
    wire [3:0] pending_reach = {2'd0, pending_first} + pending_take;
    wire       release_head = launch & (pending_reach >= 4'd4);
    wire       release_next = launch & (pending_reach == 4'd8);
    wire [1:0] releases = {1'b0, release_head} + {1'b0, release_next};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 1'b0;
            queue_count <= 2'd0;
            first_taken <= 2'd0;
        end else begin
            queue_head <= queue_head ^ (releases == 2'd1);
            queue_count <= queue_count + {1'b0, beat_valid} - releases;
            if (launch) begin
                first_taken <= pending_reach[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            entry_tag[queue_tail] <= beat_tag;
            entry_depth[queue_tail] <= beat_depth;
            entry_qp[queue_tail] <= beat_qp;
            entry_init[queue_tail] <= beat_init;
            entry_fresh[queue_tail] <= beat_fresh;
            entry_info[queue_tail] <= beat_info;
            entry_base[queue_tail] <= beat_base;
        end
    end

    // Return one credit a cycle for every beat that left the queue
    reg [1:0] credits_owed;
    reg       credit_pulse;

    wire [2:0] credits_total = {1'b0, credits_owed} + {1'b0, releases};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 2'd0;
            credit_pulse <= 1'b0;
        end else begin
            credit_pulse <= (credits_total != 3'd0);
            credits_owed <= (credits_total != 3'd0) ? credits_total[1:0] - 2'd1 : 2'd0;
        end
    end

    assign credit = credit_pulse;

    // Result records, in beat order
    reg [1:0]  record_head;
    reg [1:0]  record_tail;
    reg [15:0] record_tag    [0:RECORDS-1];
    reg        record_fresh  [0:RECORDS-1];
    reg [4:0]  record_bins   [0:RECORDS-1];
    reg [63:0] record_counts [0:RECORDS-1];
    reg [3:0]  record_got    [0:RECORDS-1];

    // Longest candidate of each queued beat
    // The record takes it one cycle after launch, from the entry that has just
    // been released and is not written again before that edge.
    reg       bins_new0;
    reg       bins_new1;
    reg       bins_entry;
    reg [4:0] entry_longest [0:1];

    always @(*) begin
        for (other = 0; other < 2; other = other + 1) begin
            entry_longest[other] = 5'd0;
            for (index = 0; index < 4; index = index + 1) begin
                if (entry_info[other][115*index+:5] > entry_longest[other]) begin
                    entry_longest[other] = entry_info[other][115*index+:5];
                end
            end
        end
    end

    wire       record_new0 = launch & (pending_first == 2'd0);
    wire       record_new1 = launch & pending_spans;
    wire [1:0] record_first = (pending_first == 2'd0) ? record_tail : record_tail - 2'd1;
    wire [1:0] record_second = record_first + 2'd1;
    wire [1:0] records_added = {1'b0, record_new0} + {1'b0, record_new1};

    // Counts of the copies, placed by candidate index
    wire [31:0] batch_first_wide = {30'd0, batch_first};
    reg [63:0] beat0_counts;
    reg [63:0] beat1_counts;
    reg [3:0]  beat0_new;
    reg [3:0]  beat1_new;

    always @(*) begin
        beat0_counts = 64'd0;
        beat1_counts = 64'd0;
        beat0_new = 4'd0;
        beat1_new = 4'd0;
        for (index = 0; index < COPIES; index = index + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                if ((batch_first_wide + index == other) && (index < batch_take_q)) begin
                    if (other < 4) begin
                        beat0_counts[16*other+:16] = count[16*index+:16];
                        beat0_new[other] = 1'b1;
                    end else begin
                        beat1_counts[16*(other-4)+:16] = count[16*index+:16];
                        beat1_new[other-4] = 1'b1;
                    end
                end
            end
        end
    end

    // Offer the oldest record, straight from the copies when this move completes it
    wire [3:0]  head_got = record_got[record_head];
    wire        head_moving = move & (batch_record0 == record_head);
    wire [3:0]  head_cover = head_got | (head_moving ? beat0_new : 4'd0);
    wire        head_ready = (record_count != 3'd0) & (head_cover == 4'hF);
    reg  [63:0] head_counts;

    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            head_counts[16*index+:16] = head_got[index] ? record_counts[record_head][16*index+:16] : beat0_counts[16*index+:16];
        end
    end

    wire result_take = head_ready & result_ready;

    assign result_valid = head_ready;
    assign result_data = {7'd0, record_fresh[record_head], lane_id, record_bins[record_head], record_tag[record_head], head_counts};

    always @(posedge clk) begin
        if (!rst_n) begin
            bins_new0 <= 1'b0;
            bins_new1 <= 1'b0;
        end else begin
            bins_new0 <= record_new0;
            bins_new1 <= record_new1;
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            bins_entry <= queue_head;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_head <= 2'd0;
            record_tail <= 2'd0;
            record_count <= 3'd0;
        end else begin
            record_head <= record_head + {1'b0, result_take};
            record_tail <= record_tail + records_added;
            record_count <= record_count + {1'b0, records_added} - {2'd0, result_take};
        end
    end

    always @(posedge clk) begin
        if (record_new0) begin
            record_tag[record_first] <= entry_tag[queue_head];
            record_fresh[record_first] <= entry_fresh[queue_head];
            record_got[record_first] <= 4'd0;
        end
        if (record_new1) begin
            record_tag[record_second] <= entry_tag[queue_next];
            record_fresh[record_second] <= entry_fresh[queue_next];
            record_got[record_second] <= 4'd0;
        end
        if (bins_new0) begin
            record_bins[batch_record0] <= entry_longest[bins_entry];
        end
        if (bins_new1) begin
            record_bins[batch_record1] <= entry_longest[~bins_entry];
        end
        if (move) begin
            record_got[batch_record0] <= record_got[batch_record0] | beat0_new;
            for (index = 0; index < 4; index = index + 1) begin
                if (beat0_new[index]) begin
                    record_counts[batch_record0][16*index+:16] <= beat0_counts[16*index+:16];
                end
            end
            if (batch_spans_q) begin
                record_got[batch_record1] <= record_got[batch_record1] | beat1_new;
                for (index = 0; index < 4; index = index + 1) begin
                    if (beat1_new[index]) begin
                        record_counts[batch_record1][16*index+:16] <= beat1_counts[16*index+:16];
                    end
                end
            end
        end
    end

    // Batch in the copies
    always @(posedge clk) begin
        if (!rst_n) begin
            batch_busy <= 1'b0;
        end else if (launch) begin
            batch_busy <= 1'b1;
        end else if (move) begin
            batch_busy <= 1'b0;
        end
    end

    // Count down the cycles to the end of the batch, as a thermometer code
    // Bit k is set while more than k cycles remain. The entries are read one
    // cycle after launch, as for the records.
    reg        launched;
    reg [16:0] batch_length;
    reg [4:0]  copy_bins;

    wire [919:0] launched_info = {entry_info[~bins_entry], entry_info[bins_entry]};
    wire [31:0]  launched_first = {30'd0, batch_first};

    always @(*) begin
        batch_length = 17'd1;
        for (index = 0; index < COPIES; index = index + 1) begin
            copy_bins = 5'd0;
            for (other = 0; other < 8; other = other + 1) begin
                if (launched_first + index == other) begin
                    copy_bins = launched_info[115*other+:5];
                end
            end
            for (other = 1; other < 17; other = other + 1) begin
                if ((index < batch_take_q) && (copy_bins > other[4:0])) begin
                    batch_length[other] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            launched <= 1'b0;
            batch_left <= 17'd0;
        end else begin
            launched <= launch;
            if (launched) begin
                batch_left <= batch_length;
            end else begin
                batch_left <= {1'b0, batch_left[16:1]};
            end
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            batch_first <= pending_first;
            batch_take_q <= pending_take;
            batch_spans_q <= pending_spans;
            batch_record0 <= record_first;
            batch_record1 <= record_second;
            batch_tag0 <= entry_tag[queue_head];
            batch_tag1 <= entry_tag[queue_next];
        end
    end

    // Hold bank
    reg [1:0]       move_slot;
    reg [SLOTS-1:0] capture;

    // Take a slot in the cycle that its last flag clears, or at the edge that
    // writes its last word
    always @(*) begin
        for (index = 0; index < SLOTS; index = index + 1) begin
            slot_free[index] = ~slot_busy[index] | ((slot_commit[index] == 2'd0) & (slot_write[index] == 2'd0));
            slot_ending[index] = slot_busy[index] & (slot_commit[index] == 2'd0) & write_ending & (write_slot[0] == index[1:0]) & (slot_write[index] == (write_beat[0] ? 2'b10 : 2'b01));
        end
    end

    always @(*) begin
        move_slot = 2'd0;
        for (index = SLOTS - 1; index >= 0; index = index - 1) begin
            if (slot_ending[index]) begin
                move_slot = index[1:0];
            end
        end
        for (index = SLOTS - 1; index >= 0; index = index - 1) begin
            if (slot_free[index]) begin
                move_slot = index[1:0];
            end
        end
        for (index = 0; index < SLOTS; index = index + 1) begin
            capture[index] = move & (move_slot == index[1:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_busy <= {SLOTS{1'b0}};
            for (index = 0; index < SLOTS; index = index + 1) begin
                slot_commit[index] <= 2'd0;
                slot_write[index] <= 2'd0;
            end
        end else begin
            for (index = 0; index < SLOTS; index = index + 1) begin
                if (capture[index]) begin
                    slot_busy[index] <= 1'b1;
                    slot_commit[index] <= {batch_spans_q, 1'b1};
                    slot_write[index] <= 2'd0;
                end else begin
                    // Free the slot once its beats are finished and written
                    if (slot_busy[index] && (slot_commit[index] == 2'd0) && (slot_write[index] == 2'd0)) begin
                        slot_busy[index] <= 1'b0;
                    end
                    if (release_all) begin
                        slot_commit[index] <= 2'd0;
                    end else if (commit_valid) begin
                        if (hit0[index]) begin
                            slot_commit[index][0] <= 1'b0;
                        end
                        if (hit1[index]) begin
                            slot_commit[index][1] <= 1'b0;
                        end
                    end
                    if (commit_write && (win_slot == index[1:0])) begin
                        slot_write[index][win_beat] <= 1'b1;
                    end
                    if (write_last && (write_slot[0] == index[1:0])) begin
                        slot_write[index][write_beat[0]] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (capture[index]) begin
                slot_first[index] <= batch_first;
                slot_take[index] <= batch_take_q;
                slot_tag0[index] <= batch_tag0;
                slot_tag1[index] <= batch_tag1;
            end
        end
    end

    cabac_hold #(
        .COPIES (COPIES),
        .SLOTS  (SLOTS)
    ) u_hold (
        .clk          (clk),
        .scan_en      (scan_en),
        .capture      (capture),
        .state        (state),
        .read_slot    (fork_forwarding ? load_slot : write_slot[0]),
        .read_copy    (fork_forwarding ? load_copy : write_copy[0]),
        .read_word    (fork_forwarding ? load_step : write_step),
        .read_a       (hold_a),
        .read_b       (hold_b)
    );

    assign ram_wdata_a = hold_a;
    assign ram_wdata_b = hold_b;

    // Write queue update
    wire       write_pop = write_last;
    wire [ENTRY_BITS-1:0] write_push_at = write_count[ENTRY_BITS-1:0] - {{(ENTRY_BITS-1){1'b0}}, write_pop};

    // Finish a set write that has begun when the reset comes, and drop the
    // rest of the queue. No fork runs in reset, so the write ends within three
    // cycles, and the set is never left part old and part new.
    wire write_begun = (write_step != 2'd0) | write_go;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (write_begun && !write_last) begin
                write_count <= 4'd1;
                write_step <= write_step + {1'b0, write_go};
            end else begin
                write_count <= 4'd0;
                write_step <= 2'd0;
            end
        end else begin
            write_count <= write_count + {3'd0, commit_write} - {3'd0, write_pop};
            if (write_go) begin
                write_step <= write_last ? 2'd0 : write_step + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (write_pop) begin
            for (index = 0; index < ENTRIES - 1; index = index + 1) begin
                write_set[index] <= write_set[index+1];
                write_slot[index] <= write_slot[index+1];
                write_copy[index] <= write_copy[index+1];
                write_beat[index] <= write_beat[index+1];
            end
        end
        if (commit_write) begin
            write_set[write_push_at] <= commit_set;
            write_slot[write_push_at] <= win_slot;
            write_copy[write_push_at] <= win_copy;
            write_beat[write_push_at] <= win_beat;
        end
    end

    // Status
    reg       dropped;
    reg [2:0] used;
    reg [2:0] used_count;

    always @(*) begin
        used_count = 3'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            used_count = used_count + {2'd0, slot_busy[index]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 1'b0;
            used <= 3'd0;
        end else begin
            // A RELEASE can free the first batch of a beat whose second batch
            // was still in the copies. A commit whose winner was in the freed
            // batch then matches the later batch only, and is dropped.
            dropped <= commit_valid & ~(commit_hit & (commit_release | commit_win));
            used <= used_count;
        end
    end

    assign cmt_dropped = dropped;
    assign hold_used = used;

endmodule

`default_nettype wire
