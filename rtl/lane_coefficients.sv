// Interpolator weights for 32 phases of a cubic Lagrange filter, scaled by 64
module lane_coefficients (
    input  logic [4:0]  phase,
    output logic [19:0] weights
);

    // {w3, w2, w1, w0}. The outer weights are never positive and the inner ones never
    // negative, so the table holds magnitudes and the outer products are subtracted.
    // Ties at phases 8 and 24 round away from zero.
    always_comb begin
        case (phase)
            5'd0:  weights = {  3'd0,  7'd64,   7'd0,   3'd0};
            5'd1:  weights = {  3'd1,  7'd63,   7'd2,   3'd0};
            5'd2:  weights = {  3'd1,  7'd62,   7'd4,   3'd1};
            5'd3:  weights = {  3'd2,  7'd60,   7'd6,   3'd1};
            5'd4:  weights = {  3'd2,  7'd59,   7'd8,   3'd1};
            5'd5:  weights = {  3'd3,  7'd58,  7'd11,   3'd2};
            5'd6:  weights = {  3'd3,  7'd56,  7'd13,   3'd2};
            5'd7:  weights = {  3'd3,  7'd54,  7'd15,   3'd2};
            5'd8:  weights = {  3'd4,  7'd53,  7'd18,   3'd3};
            5'd9:  weights = {  3'd4,  7'd51,  7'd20,   3'd3};
            5'd10: weights = {  3'd4,  7'd49,  7'd22,   3'd3};
            5'd11: weights = {  3'd4,  7'd47,  7'd24,   3'd3};
            5'd12: weights = {  3'd4,  7'd45,  7'd27,   3'd3};
            5'd13: weights = {  3'd4,  7'd43,  7'd29,   3'd4};
            5'd14: weights = {  3'd4,  7'd40,  7'd31,   3'd4};
            5'd15: weights = {  3'd4,  7'd38,  7'd34,   3'd4};
            5'd16: weights = {  3'd4,  7'd36,  7'd36,   3'd4};
            5'd17: weights = {  3'd4,  7'd34,  7'd38,   3'd4};
            5'd18: weights = {  3'd4,  7'd31,  7'd40,   3'd4};
            5'd19: weights = {  3'd4,  7'd29,  7'd43,   3'd4};
            5'd20: weights = {  3'd3,  7'd27,  7'd45,   3'd4};
            5'd21: weights = {  3'd3,  7'd24,  7'd47,   3'd4};
            5'd22: weights = {  3'd3,  7'd22,  7'd49,   3'd4};
            5'd23: weights = {  3'd3,  7'd20,  7'd51,   3'd4};
            5'd24: weights = {  3'd3,  7'd18,  7'd53,   3'd4};
            5'd25: weights = {  3'd2,  7'd15,  7'd54,   3'd3};
            5'd26: weights = {  3'd2,  7'd13,  7'd56,   3'd3};
            5'd27: weights = {  3'd2,  7'd11,  7'd58,   3'd3};
            5'd28: weights = {  3'd1,   7'd8,  7'd59,   3'd2};
            5'd29: weights = {  3'd1,   7'd6,  7'd60,   3'd2};
            5'd30: weights = {  3'd1,   7'd4,  7'd62,   3'd1};
            5'd31: weights = {  3'd0,   7'd2,  7'd63,   3'd1};
        endcase
    end

endmodule
