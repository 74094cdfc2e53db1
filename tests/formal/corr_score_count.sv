// Score unit against its copy with one count mutation, on equal inputs
module corr_score_count (
    input        clk,
    input        rst_n,
    input        start,
    input [43:0] cov,
    input [42:0] en
);

    localparam ROOT   = 2'd1;
    localparam DIVIDE = 2'd2;

    wire       trigger;
    wire [1:0] phase;
    wire [4:0] count_gold;
    wire [4:0] count_gate;

    miter u_miter (
        .in_clk     (clk),
        .in_rst_n   (rst_n),
        .in_start   (start),
        .in_cov     (cov),
        .in_en      (en),
        .trigger    (trigger),
        .phase_gold (phase),
        .count_gold (count_gold),
        .count_gate (count_gate)
    );

`ifndef OUTPUTS_ONLY
    // While the unit counts, the copy holds the count with bit 1 replaced
    // by bit 1 xor bit 0. That map keeps zero at zero, so both copies leave
    // ROOT and DIVIDE on the same cycle.
    wire [4:0] mapped = count_gold ^ {3'd0, count_gold[0], 1'b0};

    always @(*)
        if (phase == ROOT || phase == DIVIDE)
            assert (count_gate == mapped);
`endif

endmodule
