// Directed run of the pass check: a pass started before lab_done must count once
module labeler_pass_check_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic p2_start = 1'b0;
    logic lab_done = 1'b0;

    labeler_pass_check u_check (.clk(clk), .rst_n(rst_n), .p2_start(p2_start), .lab_done(lab_done));

    always #5 clk = ~clk;

    task automatic pulse(ref logic line);
        @(negedge clk) line = 1'b1;
        @(negedge clk) line = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        // closed pass, then a second pass started too early
        pulse(p2_start);
        pulse(lab_done);
        pulse(p2_start);
        pulse(p2_start);
        pulse(lab_done);

        if (u_check.passes == 3 && u_check.violations == 1)
            $display("PASS labeler_pass_check_tb");
        else
            $display("FAIL labeler_pass_check_tb: %0d passes, %0d violations", u_check.passes, u_check.violations);
        $finish;
    end

endmodule
