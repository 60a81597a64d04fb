// Coder copy
`default_nettype none

module cabac_coder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load_en,
    input  wire [1:0]   load_word,
    input  wire [127:0] load_a,
    input  wire [127:0] load_b,
    input  wire         start,
    input  wire [4:0]   start_bins,
    input  wire [84:0]  start_ctx,
    input  wire [16:0]  start_val,
    input  wire [7:0]   start_bypass,
    output wire         done,
    output wire [15:0]  count,
    output wire [767:0] state
);

    // Contexts that bins can code: 0 to 9 and 16 to 21
    localparam [31:0] CODED = 32'h003F_03FF;

    // Bin list, shifted one bin per cycle
    reg [84:0] bin_ctx;
    reg [16:0] bin_val;
    reg [4:0]  prob_left;
    reg        has_bins;

    wire       prob_active = (prob_left != 5'd0);
    wire       prob_write  = prob_active && has_bins;
    wire [4:0] prob_ctx    = bin_ctx[4:0];
    wire       prob_val    = bin_val[0];

    // Load the bin list at start, then shift it out
    always @(posedge clk) begin
        if (start) begin
            bin_ctx <= start_ctx;
            bin_val <= start_val;
        end else begin
            bin_ctx <= {5'd0, bin_ctx[84:5]};
            bin_val <= {1'b0, bin_val[16:1]};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            has_bins <= (start_bins != 5'd0);
        end
    end

    // A copy without bins runs one empty step, so that done waits for word 2.
    always @(posedge clk) begin
        if (!rst_n) begin
            prob_left <= 5'd0;
        end else if (start) begin
            prob_left <= (start_bins == 5'd0) ? 5'd1 : start_bins;
        end else if (prob_active) begin
            prob_left <= prob_left - 5'd1;
        end
    end

    // Context registers
    wire [767:0] context_state;
    wire [23:0]  update;
    wire [2:0]   load_hit;

    assign load_hit[0] = load_en && (load_word == 2'd0);
    assign load_hit[1] = load_en && (load_word == 2'd1);
    assign load_hit[2] = load_en && (load_word == 2'd2);

    genvar index;
    genvar bit_index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_context
            localparam integer HALF_BIT   = 24 * (index % 16);
            localparam integer FIRST_WORD = HALF_BIT / 128;
            localparam integer LAST_WORD  = (HALF_BIT + 23) / 128;
            localparam         IS_CODED   = CODED[index];

            wire [127:0] load_data = (index < 16) ? load_a : load_b;
            wire         write_bin = IS_CODED && prob_write && (prob_ctx == index);
            wire         enable    = load_hit[FIRST_WORD] || load_hit[LAST_WORD] || write_bin;
            wire         gated_clk;
            wire [23:0]  next;
            reg  [23:0]  value;

            // Select load data, bin update or hold, bit by bit
            for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : g_bit
                localparam integer WORD   = (HALF_BIT + bit_index) / 128;
                localparam integer OFFSET = (HALF_BIT + bit_index) % 128;

                if (FIRST_WORD == LAST_WORD && !IS_CODED) begin : g_load
                    assign next[bit_index] = load_data[OFFSET];
                end else if (FIRST_WORD == LAST_WORD) begin : g_load_update
                    assign next[bit_index] = load_hit[WORD] ? load_data[OFFSET] : update[bit_index];
                end else if (!IS_CODED) begin : g_load_hold
                    assign next[bit_index] = load_hit[WORD] ? load_data[OFFSET] : value[bit_index];
                end else begin : g_load_update_hold
                    assign next[bit_index] = load_hit[WORD] ? load_data[OFFSET] : (write_bin ? update[bit_index] : value[bit_index]);
                end
            end

            cabac_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= next;
            end

            assign context_state[24*index+23:24*index] = value;
        end
    endgenerate

    // Read the context of the next bin
    reg [23:0] selected;
    integer select_index;

    always @(*) begin
        selected = 24'd0;
        for (select_index = 0; select_index < 32; select_index = select_index + 1) begin
            if (CODED[select_index] && (prob_ctx == select_index[4:0])) begin
                selected = selected | context_state[24*select_index+:24];
            end
        end
    end

    wire [9:0]  p0 = selected[9:0];
    wire [13:0] p1 = selected[23:10];

    // Look up the adaptation rates, shift0 - 2 and shift1 - 5
    reg [1:0] rate0;
    reg [1:0] rate1;

    always @(*) begin
        case (prob_ctx)
            5'd0:    {rate0, rate1} = {2'd1, 2'd2};
            5'd1:    {rate0, rate1} = {2'd1, 2'd1};
            5'd2:    {rate0, rate1} = {2'd2, 2'd2};
            5'd3:    {rate0, rate1} = {2'd1, 2'd1};
            5'd4:    {rate0, rate1} = {2'd1, 2'd1};
            5'd6:    {rate0, rate1} = {2'd1, 2'd1};
            5'd7:    {rate0, rate1} = {2'd3, 2'd3};
            5'd8:    {rate0, rate1} = {2'd2, 2'd3};
            5'd9:    {rate0, rate1} = {2'd1, 2'd2};
            5'd18:   {rate0, rate1} = {2'd0, 2'd1};
            5'd19:   {rate0, rate1} = {2'd1, 2'd1};
            5'd20:   {rate0, rate1} = {2'd1, 2'd1};
            default: {rate0, rate1} = {2'd0, 2'd0};
        endcase
    end

    // Adapt both estimates toward the bin value
    reg [9:0]  p0_drop;
    reg [9:0]  p0_gain;
    reg [13:0] p1_drop;
    reg [13:0] p1_gain;

    always @(*) begin
        case (rate0)
            2'd0:    {p0_drop, p0_gain} = {p0 >> 2, 10'd255};
            2'd1:    {p0_drop, p0_gain} = {p0 >> 3, 10'd127};
            2'd2:    {p0_drop, p0_gain} = {p0 >> 4, 10'd63};
            default: {p0_drop, p0_gain} = {p0 >> 5, 10'd31};
        endcase
        case (rate1)
            2'd0:    {p1_drop, p1_gain} = {p1 >> 5, 14'd511};
            2'd1:    {p1_drop, p1_gain} = {p1 >> 6, 14'd255};
            2'd2:    {p1_drop, p1_gain} = {p1 >> 7, 14'd127};
            default: {p1_drop, p1_gain} = {p1 >> 8, 14'd63};
        endcase
    end

    wire [9:0]  p0_next = p0 - p0_drop + (prob_val ? p0_gain : 10'd0);
    wire [13:0] p1_next = p1 - p1_drop + (prob_val ? p1_gain : 14'd0);

    assign update = {p1_next, p0_next};

    // Derive valMps and q from pState >> 4 = p1[13:4] + p0
    wire [5:0] state_top;
    wire [4:0] unused_state_bits;

    assign {state_top, unused_state_bits} = {1'b0, p1[13:4]} + {1'b0, p0};

    wire       val_mps = state_top[5];
    wire [4:0] q       = state_top[4:0] ^ {5{val_mps}};

    // Tabulate the LPS range for each value of range[7:5]
    wire [63:0] lps_next;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_lps
            wire [3:0] range_top = 4'd8 + row;
            wire [7:0] half_product;
            wire       unused_product_bit;

            assign {half_product, unused_product_bit} = range_top * q;
            assign lps_next[8*row+7:8*row] = half_product + 8'd4;
        end
    endgenerate

    // Hold the probability of the bin to code next
    reg        code_valid;
    reg        code_mps;
    reg [63:0] lps_table;

    always @(posedge clk) begin
        lps_table <= lps_next;
        code_mps <= (prob_val == val_mps);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else if (start) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= prob_active;
        end
    end

    // Range loop, with range kept as range - 256
    reg  [7:0]  range_low;
    reg  [15:0] count_value;
    reg         done_value;

    wire [7:0] lps       = lps_table[8*range_low[7:5]+:8];
    wire [8:0] mps_range = {1'b1, range_low} - {1'b0, lps};

    reg [7:0] lps_low;
    reg [2:0] lps_shift;

    always @(*) begin
        casez (lps)
            8'b1???????: {lps_shift, lps_low} = {3'd1, lps[6:0], 1'b0};
            8'b01??????: {lps_shift, lps_low} = {3'd2, lps[5:0], 2'b0};
            8'b001?????: {lps_shift, lps_low} = {3'd3, lps[4:0], 3'b0};
            8'b0001????: {lps_shift, lps_low} = {3'd4, lps[3:0], 4'b0};
            8'b00001???: {lps_shift, lps_low} = {3'd5, lps[2:0], 5'b0};
            default:     {lps_shift, lps_low} = {3'd6, lps[1:0], 6'b0};
        endcase
    end

    wire [7:0] mps_low   = mps_range[8] ? mps_range[7:0] : {mps_range[6:0], 1'b0};
    wire [2:0] mps_shift = {2'd0, !mps_range[8]};
    wire [7:0] range_next = code_mps ? mps_low : lps_low;
    wire [2:0] shift      = code_mps ? mps_shift : lps_shift;

    always @(posedge clk) begin
        if (start) begin
            range_low <= 8'd254;
            count_value <= {8'd0, start_bypass};
        end else if (code_valid && has_bins) begin
            range_low <= range_next;
            count_value <= count_value + {13'd0, shift};
        end
    end

    // Raise done after the last bin
    always @(posedge clk) begin
        if (!rst_n) begin
            done_value <= 1'b1;
        end else if (start) begin
            done_value <= 1'b0;
        end else if (code_valid && !prob_active) begin
            done_value <= 1'b1;
        end
    end

    assign done = done_value;
    assign count = count_value;
    assign state = context_state;

endmodule

`default_nettype wire
