// Frame sequencing in the pixel domain. Each pixel input is its own stream
// slave with a one-beat holding register: a beat that arrives before its
// partner is held, and that input's tready drops until the pair is taken.
// tready is set from the next state, so it is already low on the cycle after
// the last pair of a pass or after rec_hold rises. Pass two opens only once
// the shift transfer to the AHB side is acknowledged, five rows of zero
// pixels flush the line buffers after it, and the frame ends when the
// summary record has been accepted.
module frame_ctrl (
    input             clk,
    input             rst_n,

    input      [61:0] cfg,
    input             cfg_valid,

    input      [15:0] s_def_tdata,
    input             s_def_tvalid,
    output            s_def_tready,
    input             s_def_tuser,
    input             s_def_tlast,
    input      [15:0] s_ref_tdata,
    input             s_ref_tvalid,
    output            s_ref_tready,
    input             s_ref_tuser,
    input             s_ref_tlast,

    output reg        frame_start,
    output reg        p1_valid,
    output     [8:0]  p1_x,
    output     [9:0]  p1_y,
    output     [15:0] p1_def,
    output     [15:0] p1_ref,
    input             proj_done,

    output reg        corr_start,
    input             corr_done,
    input      [15:0] shift_x,
    input      [15:0] shift_y,
    output reg        shift_event,
    input             shift_acked,

    output reg        p2_en,
    output reg        p2_start,
    output reg        p2_valid,
    output     [8:0]  p2_x,
    output     [10:0] p2_y,
    output     [15:0] p2_def,
    output     [15:0] p2_ref,
    input             rec_hold,
    input             lab_done,
    input             res_done,
    input             frame_done,

    output reg [10:0] f_width,
    output reg [10:0] f_height,
    output reg [7:0]  f_thr_bright,
    output reg [7:0]  f_thr_dark,
    output reg [4:0]  f_search,
    output reg [2:0]  f_gain_k,
    output reg [15:0] f_gain_floor,
    output reg [15:0] f_shift_x,
    output reg [15:0] f_shift_y,
    output     [3:0]  f_fx,
    output     [3:0]  f_fy,
    output     [5:0]  f_iy,

    output reg        busy,
    output reg        stream_error,

    output            ce_proj,
    output            ce_corr,
    output            ce_front,
    output            ce_label,
    output            ce_resolve
);

    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_PASS1 = 3'd1;
    localparam [2:0] S_PROJ  = 3'd2;
    localparam [2:0] S_CORR  = 3'd3;
    localparam [2:0] S_SHIFT = 3'd4;
    localparam [2:0] S_PASS2 = 3'd5;
    localparam [2:0] S_FLUSH = 3'd6;
    localparam [2:0] S_DRAIN = 3'd7;

    reg [2:0]  state;
    reg [2:0]  state_next;
    reg        in_ready;
    reg        def_ready;
    reg        ref_ready;
    reg        def_held;
    reg        ref_held;
    reg [8:0]  col;
    reg [10:0] row;
    reg [8:0]  col_end;
    reg [10:0] row_end;
    reg [10:0] flush_end;

    // beats and pairs
    // A pair is taken once both inputs have delivered their beat, held or
    // on this edge. At most one input is ever held.
    wire def_beat    = s_def_tvalid & def_ready;
    wire ref_beat    = s_ref_tvalid & ref_ready;
    wire take        = in_ready & (def_held | def_beat) & (ref_held | ref_beat);
    wire def_held_next = (def_held | def_beat) & ~take;
    wire ref_held_next = (ref_held | ref_beat) & ~take;
    wire first_take  = take & (state == S_IDLE);
    wire line_end    = (col == col_end);
    wire pass_end    = line_end & (row == row_end);
    wire flush_step  = (state == S_FLUSH) & p2_en;
    wire flush_last  = line_end & (row == flush_end);
    wire advance     = take | flush_step;
    wire enter_pass2 = (state == S_SHIFT) & shift_acked;

    assign s_def_tready = def_ready;
    assign s_ref_tready = ref_ready;

    function [2:0] next_state;
        input [2:0] current;
        input       taken;
        input       pass_last;
        input       proj_finished;
        input       corr_finished;
        input       shift_taken;
        input       flush_finished;
        input       frame_finished;
        begin
            next_state = current;
            case (current)
                S_IDLE:  if (taken) next_state = S_PASS1;
                S_PASS1: if (taken && pass_last) next_state = S_PROJ;
                S_PROJ:  if (proj_finished) next_state = S_CORR;
                S_CORR:  if (corr_finished) next_state = S_SHIFT;
                S_SHIFT: if (shift_taken) next_state = S_PASS2;
                S_PASS2: if (taken && pass_last) next_state = S_FLUSH;
                S_FLUSH: if (flush_finished) next_state = S_DRAIN;
                default: if (frame_finished) next_state = S_IDLE;
            endcase
        end
    endfunction

    function ready_in;
        input [2:0] next;
        input       cfg_ok;
        input       hold;
        ready_in = ((next == S_IDLE) & cfg_ok) | (next == S_PASS1) | ((next == S_PASS2) & ~hold);
    endfunction

    wire flush_finished = flush_step & flush_last;

    always @(*)
        state_next = next_state(state, take, pass_end, proj_done, corr_done, shift_acked,
                                flush_finished, frame_done);

    // tready for both outcomes of the handshake
    // The stream valids arrive late in the cycle, and the line and pass ends
    // are decoded far from the input pins, so both outcomes are decoded
    // without the valids and take only selects between them.
    wire in_ready_take = ready_in(next_state(state, 1'b1, pass_end, proj_done, corr_done,
                                             shift_acked, flush_finished, frame_done),
                                  cfg_valid, rec_hold);
    wire in_ready_wait = ready_in(next_state(state, 1'b0, pass_end, proj_done, corr_done,
                                             shift_acked, flush_finished, frame_done),
                                  cfg_valid, rec_hold);
    wire in_ready_next = take ? in_ready_take : in_ready_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= S_IDLE;
            in_ready  <= 1'b0;
            def_ready <= 1'b0;
            ref_ready <= 1'b0;
            def_held  <= 1'b0;
            ref_held  <= 1'b0;
            p2_en     <= 1'b0;
        end else begin
            state     <= state_next;
            in_ready  <= in_ready_next;
            def_ready <= in_ready_next & ~def_held_next;
            ref_ready <= in_ready_next & ~ref_held_next;
            def_held  <= def_held_next;
            ref_held  <= ref_held_next;
            p2_en     <= ~rec_hold;
        end
    end

    // holding registers
    // They load on every cycle that their input is ready. The load after a
    // held beat is the last one, because tready then drops.
    reg [17:0] def_hold;
    reg [17:0] ref_hold;

    always @(posedge clk) begin
        if (def_ready)
            def_hold <= {s_def_tlast, s_def_tuser, s_def_tdata};
        if (ref_ready)
            ref_hold <= {s_ref_tlast, s_ref_tuser, s_ref_tdata};
    end

    wire [17:0] def_pair = def_held ? def_hold : {s_def_tlast, s_def_tuser, s_def_tdata};
    wire [17:0] ref_pair = ref_held ? ref_hold : {s_ref_tlast, s_ref_tuser, s_ref_tdata};

    // pixel position of the next slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col <= 9'd0;
            row <= 11'd0;
        end else if (advance) begin
            if (line_end) begin
                col <= 9'd0;
                if ((state == S_PASS1 && pass_end) || (state == S_FLUSH && flush_last))
                    row <= 11'd0;
                else
                    row <= row + 11'd1;
            end else begin
                col <= col + 9'd1;
            end
        end
    end

    // configuration snapshot
    // The fields follow the copy for as long as we are idle, so the value
    // loaded on the edge of the first beat is the one the frame keeps. This
    // keeps the input handshake off the enables of these registers.
    wire [10:0] cfg_width  = cfg[10:0];
    wire [10:0] cfg_height = cfg[21:11];
    wire [4:0]  cfg_search = cfg[42:38];

    wire [10:0] width_taken  = (cfg_width < 11'd48)    ? 11'd48 :
                               (cfg_width > 11'd1024)  ? 11'd1024 :
                                                         {cfg_width[10:1], 1'b0};
    wire [10:0] height_taken = (cfg_height < 11'd48)   ? 11'd48 :
                               (cfg_height > 11'd1024) ? 11'd1024 :
                                                         cfg_height;
    // 1024 / 2 - 1 wraps to 511 in nine bits
    wire [8:0]  pairs_taken  = width_taken[9:1] - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_width      <= 11'd1024;
            f_height     <= 11'd1024;
            f_thr_bright <= 8'd32;
            f_thr_dark   <= 8'd32;
            f_search     <= 5'd16;
            f_gain_k     <= 3'd2;
            f_gain_floor <= 16'd64;
            col_end      <= 9'd511;
            row_end      <= 11'd1023;
            flush_end    <= 11'd1028;
        end else if (state == S_IDLE) begin
            f_width      <= width_taken;
            f_height     <= height_taken;
            f_thr_bright <= cfg[29:22];
            f_thr_dark   <= cfg[37:30];
            f_search     <= (cfg_search > 5'd16) ? 5'd16 : cfg_search;
            f_gain_k     <= cfg[45:43];
            f_gain_floor <= cfg[61:46];
            col_end      <= pairs_taken;
            row_end      <= height_taken - 11'd1;
            flush_end    <= height_taken + 11'd4;
        end
    end

    // pass-one and pass-two slots
    reg [8:0]  slot_x;
    reg [10:0] slot_y;
    reg [15:0] slot_def;
    reg [15:0] slot_ref;

    // The slot registers load on every open cycle, and their valid bits say
    // whether a pair was taken. While p2_en is low tready is low too, so a
    // waiting slot holds.
    wire slot_load = in_ready | flush_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_x <= 9'd0;
            slot_y <= 11'd0;
        end else if (slot_load) begin
            slot_x <= col;
            slot_y <= row;
        end
    end

    always @(posedge clk) begin
        if (slot_load) begin
            slot_def <= in_ready ? def_pair[15:0] : 16'd0;
            slot_ref <= in_ready ? ref_pair[15:0] : 16'd0;
        end
    end

    assign p1_x   = slot_x;
    assign p1_y   = slot_y[9:0];
    assign p1_def = slot_def;
    assign p1_ref = slot_ref;
    assign p2_x   = slot_x;
    assign p2_y   = slot_y;
    assign p2_def = slot_def;
    assign p2_ref = slot_ref;

    // sequencing pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            p1_valid    <= 1'b0;
            p2_valid    <= 1'b0;
            corr_start  <= 1'b0;
            shift_event <= 1'b0;
            p2_start    <= 1'b0;
            f_shift_x   <= 16'd0;
            f_shift_y   <= 16'd0;
            busy        <= 1'b0;
        end else begin
            frame_start <= first_take;
            p1_valid    <= take & ((state == S_IDLE) | (state == S_PASS1));
            if (p2_en)
                p2_valid <= (take & (state == S_PASS2)) | flush_step;
            corr_start  <= (state == S_PROJ) & proj_done;
            shift_event <= (state == S_CORR) & corr_done;
            p2_start    <= enter_pass2;
            if ((state == S_CORR) && corr_done) begin
                f_shift_x <= shift_x;
                f_shift_y <= shift_y;
            end
            if (first_take)
                busy <= 1'b1;
            else if (frame_done)
                busy <= 1'b0;
        end
    end

    assign f_fx = f_shift_x[3:0];
    assign f_fy = f_shift_y[3:0];
    assign f_iy = f_shift_y[9:4];

    // tuser and tlast against the count, one cycle after the pair
    reg       check_valid;
    reg [1:0] check_user;
    reg [1:0] check_last;
    reg       expect_user;
    reg       expect_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_valid <= 1'b0;
        else
            check_valid <= take;
    end

    always @(posedge clk) begin
        if (in_ready) begin
            check_user  <= {ref_pair[16], def_pair[16]};
            check_last  <= {ref_pair[17], def_pair[17]};
            expect_user <= (col == 9'd0) & (row == 11'd0);
            expect_last <= line_end;
        end
    end

    wire beat_wrong = check_valid & ((check_user != {2{expect_user}}) |
                                     (check_last != {2{expect_last}}));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stream_error <= 1'b0;
        else if (first_take)
            stream_error <= 1'b0;
        else if (beat_wrong)
            stream_error <= 1'b1;
    end

    // clock enables
    // Each enable opens in the cycle of the unit's start pulse and stays open
    // for seven cycles after its window so that the unit can settle its
    // memory requests back to idle.
    reg  lab_seen;
    reg  res_seen;
    wire lab_seen_next = ~enter_pass2 & (lab_seen | lab_done);
    wire res_seen_next = ~enter_pass2 & (res_seen | res_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lab_seen <= 1'b0;
            res_seen <= 1'b0;
        end else begin
            lab_seen <= lab_seen_next;
            res_seen <= res_seen_next;
        end
    end

    // The windows are the states that state_next will take, written out from
    // state so that the input handshake (take) reaches them in one term only.
    wire proj_window  = ((state == S_IDLE) & take) | (state == S_PASS1) |
                        ((state == S_PROJ) & ~proj_done);
    wire corr_window  = ((state == S_PROJ) & proj_done) | ((state == S_CORR) & ~corr_done);
    wire pass2_window = ((state == S_SHIFT) & shift_acked) | (state == S_PASS2) |
                        (state == S_FLUSH) | ((state == S_DRAIN) & ~frame_done);
    wire lab_open     = pass2_window & ~lab_seen_next;
    wire res_open     = pass2_window & ~res_seen_next;

    wire [4:0] window = {res_open,
                         lab_open,
                         lab_open,
                         corr_window,
                         proj_window};

    reg [4:0]  enable;
    reg [14:0] linger;
    integer    unit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 5'd0;
            linger <= 15'd0;
        end else begin
            for (unit = 0; unit < 5; unit = unit + 1) begin
                enable[unit] <= window[unit] | (linger[3*unit +: 3] != 3'd0);
                if (window[unit])
                    linger[3*unit +: 3] <= 3'd7;
                else if (linger[3*unit +: 3] != 3'd0)
                    linger[3*unit +: 3] <= linger[3*unit +: 3] - 3'd1;
            end
        end
    end

    assign ce_proj    = enable[0];
    assign ce_corr    = enable[1];
    assign ce_front   = enable[2];
    assign ce_label   = enable[3];
    assign ce_resolve = enable[4];

endmodule
