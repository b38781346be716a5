// deliberate bad input for the cell audit: one unapproved cell and an SLVT share of one half
module audit_bad (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;

    NAND2xp5_ASAP7_75t_R u_small (.A(a), .B(b), .Y(n1));
    INVx2_ASAP7_75t_SL u_fast_inv (.A(n1), .Y(n2));
    NAND2x1_ASAP7_75t_SL u_fast_nand (.A(n2), .B(a), .Y(n3));
    BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));

endmodule
