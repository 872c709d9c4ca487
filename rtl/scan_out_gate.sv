// Scan output held low outside shift mode
module scan_out_gate (
    input  logic scan_mode,
    input  logic tail,
    output logic out
);

    sg13g2_and2_1 u_cell (
        .A(scan_mode),
        .B(tail),
        .X(out)
    );

endmodule
