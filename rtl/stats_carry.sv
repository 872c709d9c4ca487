// Carry into each bit of a count that adds 1: bit i is set when every lower bit is set
(* keep_hierarchy *)
module stats_carry (
    input  logic [19:0] count,
    output logic [19:0] carry
);

    always_comb begin
        carry[0] = 1'b1;
        for (int i = 1; i < 20; i++) begin
            carry[i] = carry[i - 1] & count[i - 1];
        end
    end

endmodule
