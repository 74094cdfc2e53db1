// Run labeler against its copy with one run_first mutation, on equal inputs
module labeler_run_first (
    input         clk,
    input         rst_n,
    input         p2_en,
    input         p2_start,
    input  [10:0] f_width,
    input  [10:0] f_height,
    input         cl_valid,
    input  [8:0]  cl_x,
    input  [9:0]  cl_y,
    input  [1:0]  cl_mask,
    input  [15:0] eq0_a_rdata,
    input  [15:0] eq0_b_rdata,
    input  [15:0] eq1_a_rdata,
    input  [15:0] eq1_b_rdata,
    input  [15:0] eq2_a_rdata,
    input  [15:0] eq2_b_rdata,
    input  [15:0] eq3_a_rdata,
    input  [15:0] eq3_b_rdata,
    input  [31:0] pl_a_rdata,
    input  [31:0] pl_b_rdata,
    input  [31:0] ds0_a_rdata,
    input  [31:0] ds0_b_rdata,
    input  [31:0] ds1_a_rdata,
    input  [31:0] ds1_b_rdata
);

    wire       trigger;
    wire       active;
    wire       draining;
    wire [3:0] drain_count;
    wire       lab_done;
    wire       s0_valid;
    wire       s1_valid;
    wire       previous_c1;
    wire       run_start;
    wire [9:0] start_column;
    wire [9:0] run_first_gold;
    wire [9:0] run_first_gate;

    miter u_miter (
        .in_clk          (clk),
        .in_rst_n        (rst_n),
        .in_p2_en        (p2_en),
        .in_p2_start     (p2_start),
        .in_f_width      (f_width),
        .in_f_height     (f_height),
        .in_cl_valid     (cl_valid),
        .in_cl_x         (cl_x),
        .in_cl_y         (cl_y),
        .in_cl_mask      (cl_mask),
        .in_eq0_a_rdata  (eq0_a_rdata),
        .in_eq0_b_rdata  (eq0_b_rdata),
        .in_eq1_a_rdata  (eq1_a_rdata),
        .in_eq1_b_rdata  (eq1_b_rdata),
        .in_eq2_a_rdata  (eq2_a_rdata),
        .in_eq2_b_rdata  (eq2_b_rdata),
        .in_eq3_a_rdata  (eq3_a_rdata),
        .in_eq3_b_rdata  (eq3_b_rdata),
        .in_pl_a_rdata   (pl_a_rdata),
        .in_pl_b_rdata   (pl_b_rdata),
        .in_ds0_a_rdata  (ds0_a_rdata),
        .in_ds0_b_rdata  (ds0_b_rdata),
        .in_ds1_a_rdata  (ds1_a_rdata),
        .in_ds1_b_rdata  (ds1_b_rdata),
        .trigger         (trigger),
        .active_gold     (active),
        .draining_gold   (draining),
        .drain_count_gold(drain_count),
        .lab_done_gold   (lab_done),
        .s0_valid_gold   (s0_valid),
        .s1_valid_gold   (s1_valid),
        .previous_c1_gold(previous_c1),
        .run_start_gold  (run_start),
        .start_column_gold(start_column),
        .run_first_gold  (run_first_gold),
        .run_first_gate  (run_first_gate)
    );

    // environment
    // Frame control pulses p2_start once a frame, when it enters pass two.
    // It gets there only from idle, which it reaches on frame_done, and the
    // records that end a frame follow the labeler's lab_done. So a pass never
    // starts while the previous one is still open.
    reg pass_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pass_open <= 1'b0;
        else if (p2_start)
            pass_open <= 1'b1;
        else if (lab_done)
            pass_open <= 1'b0;
    end

`ifndef ANY_PASS_START
    always @(*)
        assume (!(p2_start && pass_open));
`endif

`ifndef OUTPUTS_ONLY
    // pass and drain bookkeeping of the labeler
    always @(*) begin
        assert (!active || pass_open);
        assert (!lab_done || !active);
        assert (!draining || active);
        assert (!s1_valid || active);
        assert (!draining || drain_count < 4'd8);
        assert (!(active && !draining) || drain_count == 4'd0);
        assert (!(draining && drain_count != 4'd0) || !s0_valid);
        assert (!(draining && drain_count > 4'd1) || !s1_valid);
    end

    // run_first may differ between the copies in two cases only. During a
    // stall the copy has already loaded the start column that the next tick
    // loads into both. After a reset or a pair that ended with an empty right
    // pixel, previous_c1 is low, so no pair can continue a run before a run
    // start loads both copies again.
    always @(*)
        assert (run_first_gate == run_first_gold ||
                (s1_valid && run_start && run_first_gate == start_column) ||
                !previous_c1);
`endif

endmodule
