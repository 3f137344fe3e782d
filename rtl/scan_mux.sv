// Output multiplexer that hands a read-data pin to a scan chain in test mode.
module scan_mux (
    input  logic functional,
    input  logic scan,
    input  logic select,
    output logic out
);

    // A kit cell, so that synthesis keeps the scan input pin for the chain stitching
    // even while it is tied low in the RTL.
    sg13g2_mux2_1 u_mux (
        .A0(functional),
        .A1(scan),
        .S (select),
        .X (out)
    );

endmodule
