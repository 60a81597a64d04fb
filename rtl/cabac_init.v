// Initial context set
`default_nettype none

module cabac_init (
    input  wire [5:0]   qp,
    input  wire [1:0]   init_type,
    output wire [767:0] state
);

    // Compute preCtxState for one initValue
    function [6:0] initial_state;
        input [5:0] init_value;
        input [5:0] slice_qp;
        reg signed [3:0]  slope;
        reg signed [11:0] offset;
        reg signed [7:0]  qp_delta;
        reg signed [11:0] product;
        reg signed [11:0] sum;
        begin
            slope = $signed({1'b0, init_value[5:3]}) - 4'sd4;
            offset = $signed({9'b0, init_value[2:0]}) * 12'sd18 + 12'sd1;
            qp_delta = $signed({2'b0, slice_qp}) - 8'sd16;
            product = slope * qp_delta;
            sum = (product >>> 1) + offset;
            if (sum < 12'sd1) begin
                initial_state = 7'd1;
            end else if (sum > 12'sd127) begin
                initial_state = 7'd127;
            end else begin
                initial_state = sum[6:0];
            end
        end
    endfunction

    // Look up the initValue of a context
    function [5:0] init_value;
        input integer index;
        input integer type_select;
        begin
            init_value = 6'd35;
            case (index)
                0: init_value = (type_select == 0) ? 6'd0 : (type_select == 1) ? 6'd57 : 6'd57;
                1: init_value = (type_select == 0) ? 6'd26 : (type_select == 1) ? 6'd59 : 6'd60;
                2: init_value = (type_select == 0) ? 6'd28 : (type_select == 1) ? 6'd45 : 6'd46;
                3: init_value = (type_select == 0) ? 6'd26 : (type_select == 1) ? 6'd21 : 6'd6;
                4: init_value = (type_select == 0) ? 6'd34 : (type_select == 1) ? 6'd20 : 6'd18;
                5: init_value = (type_select == 0) ? 6'd35 : (type_select == 1) ? 6'd20 : 6'd5;
                7: init_value = (type_select == 0) ? 6'd42 : 6'd34;
                8: init_value = (type_select == 0) ? 6'd14 : (type_select == 1) ? 6'd44 : 6'd51;
                9: init_value = (type_select == 0) ? 6'd45 : (type_select == 1) ? 6'd43 : 6'd36;
                16: init_value = (type_select == 0) ? 6'd35 : (type_select == 1) ? 6'd7 : 6'd14;
                17: init_value = (type_select == 0) ? 6'd35 : (type_select == 1) ? 6'd6 : 6'd13;
                18: init_value = (type_select == 0) ? 6'd35 : 6'd5;
                19: init_value = (type_select == 0) ? 6'd35 : (type_select == 1) ? 6'd12 : 6'd4;
                20: init_value = (type_select == 0) ? 6'd35 : (type_select == 1) ? 6'd4 : 6'd3;
                21: init_value = (type_select == 0) ? 6'd35 : 6'd40;
                default: init_value = 6'd35;
            endcase
        end
    endfunction

    // Take init type 3 as 2
    wire [1:0] type_clipped = (init_type == 2'd3) ? 2'd2 : init_type;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_context
            wire [6:0] state_type0 = initial_state(init_value(index, 0), qp);
            wire [6:0] state_type1 = initial_state(init_value(index, 1), qp);
            wire [6:0] state_type2 = initial_state(init_value(index, 2), qp);
            reg  [6:0] pre_state;

            always @(*) begin
                case (type_clipped)
                    2'd0: pre_state = state_type0;
                    2'd1: pre_state = state_type1;
                    default: pre_state = state_type2;
                endcase
            end

            // Pack as {p1, p0} with p1 = pre << 7 and p0 = pre << 3
            assign state[24*index+23:24*index] = {pre_state, 7'd0, pre_state, 3'd0};
        end
    endgenerate

endmodule

`default_nettype wire
