// Candidate binarizer
`default_nettype none

module cabac_binarize (
    input  wire [1:0]  skipctx,
    input  wire [87:0] cand,
    output wire [4:0]  bin_total,
    output wire [84:0] ctx,
    output wire [16:0] val,
    output wire [7:0]  bypass
);

    // Context indices
    localparam [4:0] CTX_MERGE_FLAG = 5'd3;
    localparam [4:0] CTX_MERGE_IDX  = 5'd4;
    localparam [4:0] CTX_REF0       = 5'd5;
    localparam [4:0] CTX_REF1       = 5'd6;
    localparam [4:0] CTX_MVP        = 5'd7;
    localparam [4:0] CTX_GT0        = 5'd8;
    localparam [4:0] CTX_GT1        = 5'd9;
    localparam [4:0] CTX_DIR0       = 5'd16;
    localparam [4:0] CTX_DIR5       = 5'd21;

    // Bin slots in syntax order, 12 to 18 repeat 5 to 11 for list 1
    localparam SLOTS = 19;

    // Unpack the fields
    wire [2:0]  kind_field   = cand[2:0];
    wire [2:0]  dirctx_field = cand[5:3];
    wire        mvp0         = cand[6];
    wire        mvp1         = cand[7];
    wire [2:0]  ref0         = cand[10:8];
    wire        last0        = cand[11];
    wire [2:0]  ref1         = cand[14:12];
    wire        last1        = cand[15];
    wire [17:0] mvd0x        = cand[33:16];
    wire [17:0] mvd0y        = cand[51:34];
    wire [17:0] mvd1x        = cand[69:52];
    wire [17:0] mvd1y        = cand[87:70];

    // Decode the kind
    wire is_skip  = (kind_field == 3'd0);
    wire is_merge = (kind_field == 3'd1);
    wire is_amvp  = !is_skip && !is_merge;
    wire is_bi    = (kind_field >= 3'd4);
    wire use0     = (kind_field == 3'd2) || is_bi;
    wire use1     = (kind_field == 3'd3) || is_bi;

    wire [4:0] skip_ctx = (skipctx == 2'd3) ? 5'd2 : {3'd0, skipctx};

    wire       dir_narrow = (dirctx_field == 3'd7);
    wire [2:0] dir_first  = (dirctx_field >= 3'd5) ? 3'd4 : dirctx_field;

    // Truncated Rice lengths
    wire [2:0] merge_index = (ref0 >= 3'd6) ? 3'd5 : ref0;
    wire [3:0] merge_total = {1'b0, merge_index} + {3'd0, !last0};
    wire [3:0] ref0_total  = {1'b0, ref0} + {3'd0, !last0};
    wire [3:0] ref1_total  = {1'b0, ref1} + {3'd0, !last1};

    // Take MVD magnitudes
    wire [17:0] mvd0x_abs = mvd0x[17] ? (18'd0 - mvd0x) : mvd0x;
    wire [17:0] mvd0y_abs = mvd0y[17] ? (18'd0 - mvd0y) : mvd0y;
    wire [17:0] mvd1x_abs = mvd1x[17] ? (18'd0 - mvd1x) : mvd1x;
    wire [17:0] mvd1y_abs = mvd1y[17] ? (18'd0 - mvd1y) : mvd1y;

    wire mvd0x_nonzero = |mvd0x;
    wire mvd0y_nonzero = |mvd0y;
    wire mvd1x_nonzero = |mvd1x;
    wire mvd1y_nonzero = |mvd1y;

    wire mvd0x_above1 = |mvd0x_abs[17:1];
    wire mvd0y_above1 = |mvd0y_abs[17:1];
    wire mvd1x_above1 = |mvd1x_abs[17:1];
    wire mvd1y_above1 = |mvd1y_abs[17:1];

    // Count the bypass bins of one MVD component
    function [5:0] mvd_bypass;
        input [17:0] magnitude;
        integer position;
        begin
            mvd_bypass = {5'd0, |magnitude};
            for (position = 1; position < 18; position = position + 1) begin
                if (magnitude[position]) begin
                    mvd_bypass = 6'd2 * position[5:0] + 6'd1;
                end
            end
        end
    endfunction

    // List the candidate bins
    reg [SLOTS-1:0]   present;
    reg [5*SLOTS-1:0] slot_ctx;
    reg [SLOTS-1:0]   slot_val;

    always @(*) begin
        present = {SLOTS{1'b0}};
        slot_ctx = {5*SLOTS{1'b0}};
        slot_val = {SLOTS{1'b0}};

        // Skip and merge flags
        present[0] = 1'b1;
        slot_ctx[4:0] = skip_ctx;
        slot_val[0] = is_skip;
        present[1] = !is_skip;
        slot_ctx[9:5] = CTX_MERGE_FLAG;
        slot_val[1] = is_merge;

        // Merge index
        present[2] = !is_amvp && (merge_total != 4'd0);
        slot_ctx[14:10] = CTX_MERGE_IDX;
        slot_val[2] = (merge_index != 3'd0);

        // Prediction direction
        present[3] = is_amvp;
        slot_ctx[19:15] = dir_narrow ? CTX_DIR5 : (CTX_DIR0 + {2'd0, dir_first});
        slot_val[3] = dir_narrow ? (use1 && !is_bi) : is_bi;
        present[4] = is_amvp && !is_bi && !dir_narrow;
        slot_ctx[24:20] = CTX_DIR5;
        slot_val[4] = use1;

        // List 0
        present[5] = use0 && (ref0_total >= 4'd1);
        slot_ctx[29:25] = CTX_REF0;
        slot_val[5] = (ref0 >= 3'd1);
        present[6] = use0 && (ref0_total >= 4'd2);
        slot_ctx[34:30] = CTX_REF1;
        slot_val[6] = (ref0 >= 3'd2);
        present[7] = use0;
        slot_ctx[39:35] = CTX_GT0;
        slot_val[7] = mvd0x_nonzero;
        present[8] = use0;
        slot_ctx[44:40] = CTX_GT0;
        slot_val[8] = mvd0y_nonzero;
        present[9] = use0 && mvd0x_nonzero;
        slot_ctx[49:45] = CTX_GT1;
        slot_val[9] = mvd0x_above1;
        present[10] = use0 && mvd0y_nonzero;
        slot_ctx[54:50] = CTX_GT1;
        slot_val[10] = mvd0y_above1;
        present[11] = use0;
        slot_ctx[59:55] = CTX_MVP;
        slot_val[11] = mvp0;

        // List 1
        present[12] = use1 && (ref1_total >= 4'd1);
        slot_ctx[64:60] = CTX_REF0;
        slot_val[12] = (ref1 >= 3'd1);
        present[13] = use1 && (ref1_total >= 4'd2);
        slot_ctx[69:65] = CTX_REF1;
        slot_val[13] = (ref1 >= 3'd2);
        present[14] = use1;
        slot_ctx[74:70] = CTX_GT0;
        slot_val[14] = mvd1x_nonzero;
        present[15] = use1;
        slot_ctx[79:75] = CTX_GT0;
        slot_val[15] = mvd1y_nonzero;
        present[16] = use1 && mvd1x_nonzero;
        slot_ctx[84:80] = CTX_GT1;
        slot_val[16] = mvd1x_above1;
        present[17] = use1 && mvd1y_nonzero;
        slot_ctx[89:85] = CTX_GT1;
        slot_val[17] = mvd1y_above1;
        present[18] = use1;
        slot_ctx[94:90] = CTX_MVP;
        slot_val[18] = mvp1;
    end

    // Pack the present slots in order
    reg [4:0]  position [0:SLOTS-1];
    reg [4:0]  bin_count;
    reg [84:0] ctx_list;
    reg [16:0] val_list;
    integer slot;
    integer bin;

    always @(*) begin
        bin_count = 5'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            position[slot] = bin_count;
            bin_count = bin_count + {4'd0, present[slot]};
        end

        ctx_list = 85'd0;
        val_list = 17'd0;
        for (bin = 0; bin < 17; bin = bin + 1) begin
            for (slot = bin; slot < SLOTS; slot = slot + 1) begin
                if (present[slot] && (position[slot] == bin[4:0])) begin
                    ctx_list[5*bin+:5] = ctx_list[5*bin+:5] | slot_ctx[5*slot+:5];
                    val_list[bin] = val_list[bin] | slot_val[slot];
                end
            end
        end
    end

    // Sum the bypass bins
    wire [3:0] merge_bypass = (!is_amvp && (merge_total >= 4'd2)) ? (merge_total - 4'd1) : 4'd0;
    wire [3:0] ref0_bypass  = (use0 && (ref0_total >= 4'd3)) ? (ref0_total - 4'd2) : 4'd0;
    wire [3:0] ref1_bypass  = (use1 && (ref1_total >= 4'd3)) ? (ref1_total - 4'd2) : 4'd0;
    wire [6:0] list0_mvd    = use0 ? ({1'b0, mvd_bypass(mvd0x_abs)} + {1'b0, mvd_bypass(mvd0y_abs)}) : 7'd0;
    wire [6:0] list1_mvd    = use1 ? ({1'b0, mvd_bypass(mvd1x_abs)} + {1'b0, mvd_bypass(mvd1y_abs)}) : 7'd0;

    assign bypass = {4'd0, merge_bypass} + {4'd0, ref0_bypass} + {4'd0, ref1_bypass} + {1'b0, list0_mvd} + {1'b0, list1_mvd};
    assign bin_total = bin_count;
    assign ctx = ctx_list;
    assign val = val_list;

endmodule

`default_nettype wire
