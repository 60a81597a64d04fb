// Register port crossing
`default_nettype none

module cabac_reg_cdc (
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst_n,
    output wire        access_valid,
    output wire        access_we,
    output wire [9:0]  access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] read_data
);

    reg        req_level;
    reg        ack_q;
    reg [31:0] rdata_q;
    reg        held_we;
    reg [9:0]  held_addr;
    reg [31:0] held_wdata;

    reg        ack_level;
    reg [31:0] held_rdata;
    reg        core_reset_q;

    wire ack_seen;
    wire start;
    wire finish;
    wire port_alive;
    wire req_seen;
    wire serve;
    wire replay;

    // Request side on clk_reg
    cabac_sync u_ack_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    assign start = reg_req & ~req_level & ~ack_q & ~ack_seen;
    assign finish = req_level & ack_seen & ~ack_q;

    // Hold the request level until the requester drops reg_req
    // This keeps the clk side acknowledge up for as long as the requester
    // can still see the access as unfinished, which a core reset relies on.
    always @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            req_level <= 1'b0;
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            req_level <= start | (req_level & reg_req);
            ack_q <= finish | (ack_q & reg_req);
            if (finish) begin
                rdata_q <= held_rdata;
            end
        end
    end

    // Capture the access on a new request
    // The held fields have no reset, so a clk_reg reset cannot change them
    // under an access that the clk side is still performing.
    always @(posedge clk_reg) begin
        if (start) begin
            held_we <= reg_we;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

    // Access side on clk
    cabac_reset_sync u_port_alive_sync (
        .clk       (clk),
        .rst_n_in  (rst_reg_n),
        .rst_n_out (port_alive)
    );

    cabac_sync u_req_sync (
        .clk   (clk),
        .rst_n (port_alive),
        .d     (req_level),
        .q     (req_seen)
    );

    always @(posedge clk) begin
        core_reset_q <= ~rst_n;
    end

    assign serve = rst_n & port_alive & req_seen & ~ack_level;

    // Repeat an acknowledged write once after a core reset
    // The acknowledge is held through the core reset, so the request side
    // cannot load new fields before the repeated write has used the old ones.
    assign replay = core_reset_q & rst_n & port_alive & ack_level & held_we;

    assign access_valid = serve | replay;
    assign access_we = held_we;
    assign access_addr = held_addr;
    assign access_wdata = held_wdata;

    always @(posedge clk) begin
        if (!port_alive) begin
            ack_level <= 1'b0;
        end else if (rst_n) begin
            ack_level <= req_seen;
        end
    end

    always @(posedge clk) begin
        if (serve) begin
            held_rdata <= held_we ? 32'd0 : read_data;
        end
    end

endmodule

`default_nettype wire
