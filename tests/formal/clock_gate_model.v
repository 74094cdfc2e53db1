// Behavioural model of the kit's clock gate, for bench builds outside signoff
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    input GATE, CLK, SCE;
    output GCLK;
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
