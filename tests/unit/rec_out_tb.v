// Unit test of the record FIFO: run records that keep coming for a few
// cycles after rec_hold, end records through valid/ready, the summary with
// tlast (with its overflow, stream and chain error flags), random sink
// stalls, and the stream held still while not ready
`timescale 1ns/1ps
module rec_out_tb;

    integer seed;
    integer first_seed;
    integer errors;

    reg clk;
    reg rst_n;

    initial begin
        clk = 1'b0;
        forever #4.1665 clk = ~clk;
    end

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("%t ERROR %0s", $realtime, what);
        end
    endtask

    reg         run_valid;
    reg  [63:0] run_data;
    reg         res_valid;
    reg  [63:0] res_data;
    wire        res_ready;
    reg         res_done;
    reg  [9:0]  regions;
    reg  [9:0]  labels_used;
    reg         overflow;
    reg         stream_error;
    reg         chain_error;
    wire        rec_hold;
    wire [63:0] m_rec_tdata;
    wire        m_rec_tvalid;
    reg         m_rec_tready;
    wire        m_rec_tlast;
    wire        frame_done;
    wire [15:0] frame_count;

    rec_out dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .run_valid    (run_valid),
        .run_data     (run_data),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready),
        .res_done     (res_done),
        .regions      (regions),
        .labels_used  (labels_used),
        .overflow     (overflow),
        .stream_error (stream_error),
        .chain_error  (chain_error),
        .rec_hold     (rec_hold),
        .m_rec_tdata  (m_rec_tdata),
        .m_rec_tvalid (m_rec_tvalid),
        .m_rec_tready (m_rec_tready),
        .m_rec_tlast  (m_rec_tlast),
        .frame_done   (frame_done),
        .frame_count  (frame_count)
    );

    // expected stream
    reg [64:0] expected [0:65535];
    integer    wr_index;
    integer    rd_index;
    integer    accepted_records;
    integer    frames_seen;
    integer    hold_cycles;

    // sink
    integer ready_mode;

    always @(posedge clk) begin
        #1;
        case (ready_mode)
            0:       m_rec_tready <= 1'b1;
            1:       m_rec_tready <= ($random(seed) & 3) != 0;
            2:       m_rec_tready <= ($random(seed) & 15) == 0;
            default: m_rec_tready <= 1'b0;
        endcase
    end

    reg        was_waiting;
    reg [64:0] waiting_beat;
    reg        done_expected;
    integer    max_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            was_waiting <= 1'b0;
            done_expected <= 1'b0;
            if (m_rec_tvalid !== 1'b0)
                fail("m_rec_tvalid high during rst_n");
        end else begin
            if (was_waiting && (m_rec_tvalid !== 1'b1 || {m_rec_tlast, m_rec_tdata} !== waiting_beat))
                fail("stream changed while not ready");
            was_waiting <= m_rec_tvalid && !m_rec_tready;
            waiting_beat <= {m_rec_tlast, m_rec_tdata};
            if (frame_done !== done_expected)
                fail("frame_done");
            done_expected <= m_rec_tvalid && m_rec_tready && m_rec_tlast;
            if (m_rec_tvalid && m_rec_tready) begin
                if (rd_index >= wr_index)
                    fail("record out of nowhere");
                else if ({m_rec_tlast, m_rec_tdata} !== expected[rd_index]) begin
                    fail("record differs");
                    $display("    expected %h got %h", expected[rd_index], {m_rec_tlast, m_rec_tdata});
                end
                rd_index = rd_index + 1;
                accepted_records = accepted_records + 1;
            end
            if (dut.count > max_count)
                max_count = dut.count;
            if (dut.count > 8)
                fail("FIFO overrun");
            if (rec_hold)
                hold_cycles = hold_cycles + 1;
        end
    end

    // labeler model: a record decided while p2_en was high reaches the FIFO
    // three edges later, so four arrive after rec_hold, the contract's most
    reg        p2_en;
    reg  [3:0] decided;
    reg [63:0] run_counter;
    integer    runs_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_en <= 1'b0;
            decided <= 4'd0;
        end else begin
            p2_en <= ~rec_hold;
            decided <= {decided[2:0], p2_en && runs_left > 0 && ($random(seed) & 1)};
        end
    end

    always @(posedge clk) begin
        run_valid <= 1'b0;
        if (rst_n && decided[1]) begin
            run_valid <= 1'b1;
            run_counter = run_counter + 1;
            run_data <= {24'd0, run_counter[39:0]};
            expected[wr_index] = {1'b0, 24'd0, run_counter[39:0]};
            wr_index = wr_index + 1;
        end
    end

    task run_frame;
        input integer runs;
        input integer ends;
        integer n;
        begin
            runs_left = runs;
            n = 0;
            while (n < runs) begin
                @(posedge clk);
                if (decided[0])
                    n = n + 1;
                if (decided[0])
                    runs_left = runs_left - 1;
            end
            repeat (8) @(posedge clk);

            // end records from the resolver
            n = 0;
            while (n < ends) begin
                repeat ($random(seed) & 1) @(posedge clk);
                #1;
                res_valid = 1'b1;
                res_data = {2'd2, 22'd0, n[15:0], 8'd0, frame_count};
                @(posedge clk);
                while (!res_ready)
                    @(posedge clk);
                expected[wr_index] = {1'b0, res_data};
                wr_index = wr_index + 1;
                n = n + 1;
                #1 res_valid = 1'b0;
            end
            @(posedge clk);
            #1;
            regions = $random(seed);
            labels_used = $random(seed);
            overflow = $random(seed);
            stream_error = $random(seed);
            chain_error = $random(seed);
            expected[wr_index] = {1'b1, 2'd3, overflow, stream_error, regions, labels_used, chain_error,
                                  23'd0, frames_seen[15:0]};
            wr_index = wr_index + 1;
            res_done = 1'b1;
            @(posedge clk);
            #1 res_done = 1'b0;
            while (!frame_done)
                @(posedge clk);
            frames_seen = frames_seen + 1;
            #1;
            if (frame_count !== frames_seen[15:0])
                fail("frame count");
        end
    endtask

    integer frame;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        errors = 0;
        wr_index = 0;
        rd_index = 0;
        accepted_records = 0;
        frames_seen = 0;
        hold_cycles = 0;
        max_count = 0;
        run_counter = 64'd0;
        runs_left = 0;
        ready_mode = 0;
        rst_n = 1'b0;
        run_valid = 1'b0;
        run_data = 64'd0;
        res_valid = 1'b0;
        res_data = 64'd0;
        res_done = 1'b0;
        regions = 10'd0;
        labels_used = 10'd0;
        overflow = 1'b0;
        stream_error = 1'b0;
        chain_error = 1'b0;
        m_rec_tready = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        if (^{res_ready, rec_hold, m_rec_tvalid, m_rec_tlast, m_rec_tdata, frame_done, frame_count} === 1'bx)
            fail("output unknown after reset");

        for (frame = 0; frame < 24; frame = frame + 1) begin
            ready_mode = frame % 4;
            if (ready_mode == 3)
                fork
                    run_frame(200, 40);
                    begin
                        repeat (3000) @(posedge clk);
                        ready_mode = 1;
                    end
                join
            else
                run_frame(300 + frame * 10, frame * 3);
        end

        // reset in the middle of a frame, then one clean frame
        ready_mode = 2;
        runs_left = 100;
        repeat (200) @(posedge clk);
        #2 rst_n = 1'b0;
        runs_left = 0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        if (^{res_ready, rec_hold, m_rec_tvalid, m_rec_tlast, m_rec_tdata, frame_done, frame_count} === 1'bx)
            fail("output unknown after reset");
        rd_index = wr_index;
        frames_seen = 0;
        ready_mode = 1;
        run_frame(50, 5);

        repeat (20) @(posedge clk);
        if (rd_index != wr_index)
            fail("records left behind");
        $display("records %0d, frames %0d, highest fill %0d, hold cycles %0d",
                 accepted_records, frame + 1, max_count, hold_cycles);
        if (errors == 0)
            $display("PASS rec_out seed=%0d", first_seed);
        else
            $display("FAIL rec_out seed=%0d errors=%0d", first_seed, errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL rec_out watchdog");
        $finish;
    end

endmodule
