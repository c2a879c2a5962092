// Clock multiplexer

module clock_mux (
    input  clk_a,
    input  clk_b,
    input  select,
    output clk_out
);

    wire select_n;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    // Keep the name u_mux: the generated clock axi_clk is declared on its Y pin.
    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clk_a),
        .A2 (select),
        .B1 (clk_b),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
