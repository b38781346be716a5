// input of the layout cases of the cell audit: a netlist that passes
module audit_clean (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;

    NAND2x1_ASAP7_75t_R u_small (.A(a), .B(b), .Y(n1));
    BUFx2_ASAP7_75t_R u_out (.A(n1), .Y(y));

endmodule
