// One stage of the westward record chain, east neighbour first
module collection_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        east_valid,
    input  logic [31:0] east_record,
    output logic        east_ready,
    input  logic        own_valid,
    input  logic [31:0] own_record,
    output logic        own_ready,
    output logic        west_valid,
    output logic [31:0] west_record,
    input  logic        west_ready
);

    logic        valid_q;
    logic [31:0] record_q;

    // A stage only takes a record while empty, so no ready path runs along the chain.
    assign east_ready = !valid_q;
    assign own_ready = !valid_q && !east_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            record_q <= '0;
        end else if (valid_q) begin
            if (west_ready) begin
                valid_q <= 1'b0;
            end
        end else if (east_valid) begin
            valid_q <= 1'b1;
            record_q <= east_record;
        end else if (own_valid) begin
            valid_q <= 1'b1;
            record_q <= own_record;
        end
    end

    assign west_valid = valid_q;
    assign west_record = record_q;

endmodule
