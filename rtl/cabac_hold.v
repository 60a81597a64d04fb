// Hold bank data
`default_nettype none

module cabac_hold #(
    parameter COPIES = 4,
    parameter SLOTS  = 2
) (
    input  wire                 clk,
    input  wire                 scan_en,

    input  wire [SLOTS-1:0]     capture,
    input  wire [COPIES*768-1:0] state,

    input  wire [1:0]           read_slot,
    input  wire [2:0]           read_copy,
    input  wire [1:0]           read_word,
    output wire [127:0]         read_a,
    output wire [127:0]         read_b
);

    wire [SLOTS*COPIES*768-1:0] held;

    genvar slot;
    genvar copy;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
                wire        gated_clk;
                reg [767:0] value;

                cabac_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (capture[slot]),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    value <= state[768*copy+767:768*copy];
                end

                assign held[768*(slot*COPIES+copy)+767:768*(slot*COPIES+copy)] = value;
            end
        end
    endgenerate

    // Select one word of one copy as an AND-OR tree on a decoded select
    reg  [255:0] read_data;
    reg  [SLOTS*COPIES*3-1:0] read_hit;
    integer slot_index;
    integer copy_index;
    integer word;

    always @(*) begin
        read_data = 256'd0;
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            for (copy_index = 0; copy_index < COPIES; copy_index = copy_index + 1) begin
                for (word = 0; word < 3; word = word + 1) begin
                    read_hit[3*(slot_index*COPIES+copy_index)+word] = (read_slot == slot_index[1:0]) && (read_copy == copy_index[2:0]) && (read_word == word[1:0]);
                    read_data = read_data | ({256{read_hit[3*(slot_index*COPIES+copy_index)+word]}} & {held[768*(slot_index*COPIES+copy_index)+384+128*word+:128], held[768*(slot_index*COPIES+copy_index)+128*word+:128]});
                end
            end
        end
    end

    assign read_a = read_data[127:0];
    assign read_b = read_data[255:128];

endmodule

`default_nettype wire
