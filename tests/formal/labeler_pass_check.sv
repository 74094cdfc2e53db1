// Pass assumption of the run_first proof, checked on the labeler's ports in simulation
module labeler_pass_check (
    input clk,
    input rst_n,
    input p2_start,
    input lab_done
);

    reg pass_open;
    int passes;
    int violations;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pass_open <= 1'b0;
        else if (p2_start)
            pass_open <= 1'b1;
        else if (lab_done)
            pass_open <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst_n && p2_start) begin
            passes = passes + 1;
            if (pass_open) begin
                violations = violations + 1;
                $display("labeler pass check: p2_start at %0t ns while the previous pass is open", $time);
            end
        end
    end

    final
        $display("labeler pass check: %0d passes, %0d violations", passes, violations);

endmodule

bind labeler labeler_pass_check u_pass_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .p2_start (p2_start),
    .lab_done (lab_done)
);
