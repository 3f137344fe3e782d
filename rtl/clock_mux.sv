// Clock multiplexer built on one kit mux cell.
module clock_mux (
    input  logic clock_a,
    input  logic clock_b,
    input  logic select,    // 1 selects clock_b
    output logic clock_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clock_a),
        .A1 (clock_b),
        .S  (select),
        .X  (clock_out)
    );

endmodule
