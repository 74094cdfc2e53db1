// Run labeler: provisional labels, merge loop, previous-row labels, descriptors
//
// Each closed-mask pair goes through one merge stage per clock. A lookup lane
// reads the previous row's label from PL fifteen pairs ahead and walks it up
// to four links through EQ0-EQ3, so the root of every previous-row run is
// ready when the run enters the window. The merge stage allocates labels,
// links the larger root under the smaller and writes EQ port B of all four
// copies. Descriptors are summed per run and written into the run's root.
module labeler #(
    parameter CONNECTIVITY = 8
) (
    input             clk,
    input             rst_n,
    input             p2_en,
    input             p2_start,
    input      [10:0] f_width,
    input      [10:0] f_height,

    input             cl_valid,
    input      [8:0]  cl_x,
    input      [9:0]  cl_y,
    input      [1:0]  cl_mask,

    output reg        run_valid,
    output reg [63:0] run_data,
    output reg        lab_done,
    output     [9:0]  labels_used,
    output reg        overflow,
    output reg        chain_error,

    output            eq0_a_men,
    output            eq0_a_wen,
    output            eq0_a_ren,
    output     [8:0]  eq0_a_addr,
    output     [15:0] eq0_a_din,
    input      [15:0] eq0_a_rdata,
    output            eq0_b_men,
    output            eq0_b_wen,
    output            eq0_b_ren,
    output     [8:0]  eq0_b_addr,
    output     [15:0] eq0_b_din,
    input      [15:0] eq0_b_rdata,
    output            eq1_a_men,
    output            eq1_a_wen,
    output            eq1_a_ren,
    output     [8:0]  eq1_a_addr,
    output     [15:0] eq1_a_din,
    input      [15:0] eq1_a_rdata,
    output            eq1_b_men,
    output            eq1_b_wen,
    output            eq1_b_ren,
    output     [8:0]  eq1_b_addr,
    output     [15:0] eq1_b_din,
    input      [15:0] eq1_b_rdata,
    output            eq2_a_men,
    output            eq2_a_wen,
    output            eq2_a_ren,
    output     [8:0]  eq2_a_addr,
    output     [15:0] eq2_a_din,
    input      [15:0] eq2_a_rdata,
    output            eq2_b_men,
    output            eq2_b_wen,
    output            eq2_b_ren,
    output     [8:0]  eq2_b_addr,
    output     [15:0] eq2_b_din,
    input      [15:0] eq2_b_rdata,
    output            eq3_a_men,
    output            eq3_a_wen,
    output            eq3_a_ren,
    output     [8:0]  eq3_a_addr,
    output     [15:0] eq3_a_din,
    input      [15:0] eq3_a_rdata,
    output            eq3_b_men,
    output            eq3_b_wen,
    output            eq3_b_ren,
    output     [8:0]  eq3_b_addr,
    output     [15:0] eq3_b_din,
    input      [15:0] eq3_b_rdata,

    output            pl_a_men,
    output            pl_a_wen,
    output            pl_a_ren,
    output     [8:0]  pl_a_addr,
    output     [31:0] pl_a_din,
    input      [31:0] pl_a_rdata,
    output            pl_b_men,
    output            pl_b_wen,
    output            pl_b_ren,
    output     [8:0]  pl_b_addr,
    output     [31:0] pl_b_din,
    input      [31:0] pl_b_rdata,

    output            ds0_a_men,
    output            ds0_a_wen,
    output            ds0_a_ren,
    output     [8:0]  ds0_a_addr,
    output     [31:0] ds0_a_din,
    input      [31:0] ds0_a_rdata,
    output            ds0_b_men,
    output            ds0_b_wen,
    output            ds0_b_ren,
    output     [8:0]  ds0_b_addr,
    output     [31:0] ds0_b_din,
    input      [31:0] ds0_b_rdata,
    output            ds1_a_men,
    output            ds1_a_wen,
    output            ds1_a_ren,
    output     [8:0]  ds1_a_addr,
    output     [31:0] ds1_a_din,
    input      [31:0] ds1_a_rdata,
    output            ds1_b_men,
    output            ds1_b_wen,
    output            ds1_b_ren,
    output     [8:0]  ds1_b_addr,
    output     [31:0] ds1_b_din,
    input      [31:0] ds1_b_rdata
);

    localparam AHEAD       = 15;
    localparam DRAIN_TICKS = 8;
    localparam MAX_LABELS  = 512;

    localparam IDLE      = 2'd0;
    localparam WAITING   = 2'd1;
    localparam LABELED   = 2'd2;
    localparam UNLABELED = 2'd3;

    // descriptor identity: empty box, no area
    localparam [60:0] EMPTY = {21'd0, 10'd0, 10'd1023, 10'd0, 10'd1023};

    // Revision B (4-connected) ties this low; it is the only change.
    wire diag_enable = (CONNECTIVITY == 8);

    // frame control and the pipeline tick
    reg        active;
    reg        draining;
    reg  [3:0] drain_count;
    reg  [9:0] next_label;

    wire [9:0] row_pairs = f_width[10:1];
    wire       last_in   = ({1'b0, cl_x} == row_pairs - 10'd1) & ({1'b0, cl_y} == f_height - 11'd1);
    wire       tick      = p2_en & active & (cl_valid | draining);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            draining    <= 1'b0;
            drain_count <= 4'd0;
            lab_done    <= 1'b0;
        end else begin
            lab_done <= 1'b0;
            if (p2_start) begin
                active      <= 1'b1;
                draining    <= 1'b0;
                drain_count <= 4'd0;
            end else if (tick) begin
                if (draining) begin
                    drain_count <= drain_count + 4'd1;
                    if (drain_count == DRAIN_TICKS - 1) begin
                        lab_done <= 1'b1;
                        active   <= 1'b0;
                        draining <= 1'b0;
                    end
                end else if (cl_valid & last_in) begin
                    draining <= 1'b1;
                end
            end
        end
    end

    assign labels_used = next_label;

    // read data held across stalls
    wire [8:0]  eq_data0;
    wire [8:0]  eq_data1;
    wire [8:0]  eq_data2;
    wire [8:0]  eq_data3;
    wire [10:0] pl_data;
    wire [60:0] ds_data;

    rdata_hold #(.WIDTH(9)) u_hold_eq0 (.clk(clk), .rst_n(rst_n), .p2_en(tick), .rdata(eq0_a_rdata[8:0]), .data(eq_data0));
    rdata_hold #(.WIDTH(9)) u_hold_eq1 (.clk(clk), .rst_n(rst_n), .p2_en(tick), .rdata(eq1_a_rdata[8:0]), .data(eq_data1));
    rdata_hold #(.WIDTH(9)) u_hold_eq2 (.clk(clk), .rst_n(rst_n), .p2_en(tick), .rdata(eq2_a_rdata[8:0]), .data(eq_data2));
    rdata_hold #(.WIDTH(9)) u_hold_eq3 (.clk(clk), .rst_n(rst_n), .p2_en(tick), .rdata(eq3_a_rdata[8:0]), .data(eq_data3));
    rdata_hold #(.WIDTH(11)) u_hold_pl (.clk(clk), .rst_n(rst_n), .p2_en(tick), .rdata(pl_a_rdata[10:0]), .data(pl_data));
    rdata_hold #(.WIDTH(61)) u_hold_ds (.clk(clk), .rst_n(rst_n), .p2_en(tick),
                                        .rdata({ds1_a_rdata[30:0], ds0_a_rdata[29:0]}), .data(ds_data));

    // EQ write-back and the two writes before it, for forwarding
    reg       wb0_valid;
    reg [8:0] wb0_addr;
    reg [8:0] wb0_data;
    reg       wb1_valid;
    reg [8:0] wb1_addr;
    reg [8:0] wb1_data;
    reg       wb2_valid;
    reg [8:0] wb2_addr;
    reg [8:0] wb2_data;

    // A read registered at tick t misses the writes registered at t, t+1 and
    // t+2 (the first lands on its own sampling edge). The latest one to the
    // same address replaces the read data, which is random in the collision.
    function [8:0] forward;
        input [8:0] address;
        input [8:0] read_value;
        input       v0;
        input [8:0] a0;
        input [8:0] d0;
        input       v1;
        input [8:0] a1;
        input [8:0] d1;
        input       v2;
        input [8:0] a2;
        input [8:0] d2;
        begin
            if (v0 && a0 == address)
                forward = d0;
            else if (v1 && a1 == address)
                forward = d1;
            else if (v2 && a2 == address)
                forward = d2;
            else
                forward = read_value;
        end
    endfunction

    // root held over one more write
    function [8:0] follow;
        input [8:0] root;
        input       v0;
        input [8:0] a0;
        input [8:0] d0;
        begin
            follow = (v0 && a0 == root) ? d0 : root;
        end
    endfunction

    // lookup lane: PL read ahead
    reg  [8:0] ahead_word;
    reg        ahead_row_valid;
    reg  [8:0] pl_read_addr;
    reg        pl_read_men;
    reg  [2:0] pl_meta_valid;
    reg  [2:0] pl_meta_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_word      <= 9'd0;
            ahead_row_valid <= 1'b0;
            pl_read_men     <= 1'b0;
            pl_meta_valid   <= 3'd0;
            pl_meta_first   <= 3'd0;
        end else if (p2_start) begin
            ahead_word      <= AHEAD;
            ahead_row_valid <= 1'b0;
            pl_read_men     <= 1'b0;
            pl_meta_valid   <= 3'd0;
        end else if (tick) begin
            if ({1'b0, ahead_word} == row_pairs - 10'd1) begin
                ahead_word      <= 9'd0;
                ahead_row_valid <= 1'b1;
            end else begin
                ahead_word <= ahead_word + 9'd1;
            end
            pl_read_men   <= 1'b1;
            pl_meta_valid <= {pl_meta_valid[1:0], ahead_row_valid};
            pl_meta_first <= {pl_meta_first[1:0], ahead_word == 9'd0};
        end
    end

    always @(posedge clk) begin
        if (tick)
            pl_read_addr <= ahead_word;
    end

    // lookup lane: ages 1 to 15 after the PL data arrives; hop h reads copy
    // h-1 with the address at age 3h-2 and uses the data at age 3h
    reg [1:0] lane_bits  [1:15];
    reg       lane_start [1:13];
    reg [8:0] lane_value [1:13];
    reg       lane_ok;

    wire [1:0] l0_bits  = pl_data[1:0] & {2{pl_meta_valid[2]}};
    wire [8:0] l0_label = pl_data[10:2];
    wire       l0_start = (l0_bits != 2'b00) & ~(l0_bits[0] & lane_bits[1][1] & ~pl_meta_first[2]);

    wire [8:0] hop1 = forward(lane_value[3], eq_data0, wb0_valid, wb0_addr, wb0_data,
                              wb1_valid, wb1_addr, wb1_data, wb2_valid, wb2_addr, wb2_data);
    wire [8:0] hop2 = forward(lane_value[6], eq_data1, wb0_valid, wb0_addr, wb0_data,
                              wb1_valid, wb1_addr, wb1_data, wb2_valid, wb2_addr, wb2_data);
    wire [8:0] hop3 = forward(lane_value[9], eq_data2, wb0_valid, wb0_addr, wb0_data,
                              wb1_valid, wb1_addr, wb1_data, wb2_valid, wb2_addr, wb2_data);

    // last hop: a forwarded word was a root when written; a newer write in the
    // window may have linked it once more, and the walk follows that write
    wire [8:0] hop4_address = lane_value[12];
    wire       hit0 = wb0_valid & (wb0_addr == hop4_address);
    wire       hit1 = wb1_valid & (wb1_addr == hop4_address);
    wire       hit2 = wb2_valid & (wb2_addr == hop4_address);
    wire [8:0] hop4 = hit0 ? wb0_data : hit1 ? wb1_data : hit2 ? wb2_data : eq_data3;
    wire       hop4_forwarded = hit0 | hit1 | hit2;
    wire [8:0] hop4_step = (~hit0 & ~hit1 & hit2 & wb1_valid & (wb1_addr == hop4)) ? wb1_data : hop4;
    wire [8:0] hop4_root = (~hit0 & (hit1 | hit2) & wb0_valid & (wb0_addr == hop4_step)) ? wb0_data : hop4_step;
    wire       hop4_ok = (hop4 == hop4_address) | hop4_forwarded;

    integer age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (age = 1; age <= 15; age = age + 1)
                lane_bits[age] <= 2'b00;
            for (age = 1; age <= 13; age = age + 1)
                lane_start[age] <= 1'b0;
            lane_ok <= 1'b0;
        end else if (tick) begin
            lane_bits[1]  <= l0_bits;
            lane_start[1] <= l0_start;
            for (age = 2; age <= 15; age = age + 1)
                lane_bits[age] <= lane_bits[age - 1];
            for (age = 2; age <= 13; age = age + 1)
                lane_start[age] <= lane_start[age - 1];
            lane_ok <= hop4_ok;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            lane_value[1] <= l0_label;
            for (age = 2; age <= 13; age = age + 1)
                lane_value[age] <= lane_value[age - 1];
            lane_value[4]  <= hop1;
            lane_value[7]  <= hop2;
            lane_value[10] <= hop3;
            lane_value[13] <= hop4_root;
        end
    end

    // input stage S0 and merge stage input S1
    reg       s0_valid;
    reg [1:0] s0_bits;
    reg [8:0] s0_x;
    reg [9:0] s0_y;
    reg       s0_last;
    reg       s0_first;
    reg       s0_top;
    reg       s1_valid;
    reg [1:0] s1_bits;
    reg [8:0] s1_x;
    reg [9:0] s1_y;
    reg       s1_last;
    reg       s1_first;
    reg       s1_top;
    reg       s2_valid;
    reg [1:0] s2_bits;
    reg [8:0] s2_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else if (p2_start) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else if (tick) begin
            s0_valid <= cl_valid & ~draining;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            s0_bits <= cl_mask;
            s0_x    <= cl_x;
            s0_y    <= cl_y;
            s0_last <= {1'b0, cl_x} == row_pairs - 10'd1;
            s0_first <= cl_x == 9'd0;
            s0_top  <= cl_y == 10'd0;
            s1_bits <= s0_bits;
            s1_x    <= s0_x;
            s1_y    <= s0_y;
            s1_last <= s0_last;
            s1_first <= s0_first;
            s1_top  <= s0_top;
            s2_bits <= s1_bits;
            s2_x    <= s1_x;
        end
    end

    // merge stage registers
    reg       previous_c1;
    reg [8:0] prev_root;
    reg       prev_bad;
    reg       pending_start;
    reg [8:0] pending_root;
    reg       pending_bad;
    reg [1:0] state;
    reg [9:0] run_first;
    reg [8:0] first_label;
    reg [8:0] own_root;
    reg       own_valid;
    reg [8:0] anchor;
    reg [8:0] pl_label;
    reg       hint_valid;
    reg [8:0] hint_addr;
    reg [8:0] hint_data;

    // previous-row window: words j-1, j and j+1
    wire       merge_valid = s1_valid;
    wire [1:0] c         = s1_bits;
    wire       row_first = s1_first;
    wire       row_zero  = s1_top;
    wire       next0     = s0_bits[0] & ~s1_last;
    wire       q_before  = lane_bits[15][1] & ~row_first & ~row_zero;
    wire       q_here0   = lane_bits[14][0] & ~row_zero;
    wire       q_here1   = lane_bits[14][1] & ~row_zero;
    wire       q_after   = lane_bits[13][0] & ~s1_last & ~row_zero;

    wire       head_use    = lane_start[13] & ~s1_last & ~row_zero;
    wire       pending_use = row_first & pending_start;
    wire [8:0] head_root   = follow(lane_value[13], wb0_valid, wb0_addr, wb0_data);
    wire [8:0] held_root   = follow(pending_root, wb0_valid, wb0_addr, wb0_data);
    wire [8:0] other_root  = head_use ? head_root : pending_use ? held_root : prev_root;
    wire       other_bad   = head_use ? ~lane_ok : pending_use ? pending_bad : prev_bad;

    wire touch_direct = (c[0] & q_here0) | (c[1] & q_here1);
    wire touch_diag   = (c[0] & (q_before | q_here1)) | (c[1] & (q_here0 | q_after));
    wire diag_gate    = touch_diag & diag_enable;
    wire touch        = touch_direct | diag_gate;

    wire continuing = ~row_first & previous_c1 & c[0];
    wire run_start  = (c[0] & ~continuing) | (c[1] & ~c[0]);
    wire run_end    = (c[1] & ~next0) | (c[0] & ~c[1]);
    wire [9:0] start_column = {s1_x, ~c[0]};

    wire first_pair  = merge_valid & (run_start | (state == WAITING));
    wire take_root   = first_pair & touch;
    wire wait_pair   = first_pair & ~touch & run_start & ~run_end;
    wire allocate    = first_pair & ~touch & ~wait_pair & (next_label != MAX_LABELS);
    wire no_label    = first_pair & ~touch & ~wait_pair & (next_label == MAX_LABELS);
    wire labeled_now = take_root | allocate;
    wire [8:0] new_label = take_root ? other_root : next_label[8:0];
    wire reuse_anchor = own_valid & (new_label == own_root);

    wire continue_run = merge_valid & ~first_pair & (state == LABELED) & touch;
    wire merge        = continue_run & (other_root != own_root);
    wire own_loses    = other_root < own_root;
    wire [8:0] winner = own_loses ? other_root : own_root;
    wire [8:0] loser  = own_loses ? own_root : other_root;

    wire [1:0] state_next = labeled_now ? LABELED :
                            wait_pair   ? WAITING :
                            no_label    ? UNLABELED : state;
    wire [8:0] run_label  = labeled_now ? new_label : first_label;
    wire [8:0] root_next  = labeled_now ? new_label : merge ? winner : own_root;
    wire       emit       = merge_valid & (c != 2'b00) & run_end;

    wire       m_write      = allocate | merge;
    wire [8:0] m_write_addr = allocate ? next_label[8:0] : loser;
    wire [8:0] m_write_data = allocate ? next_label[8:0] : winner;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_label    <= 10'd0;
            overflow      <= 1'b0;
            chain_error   <= 1'b0;
            state         <= IDLE;
            own_valid     <= 1'b0;
            pending_start <= 1'b0;
            pending_bad   <= 1'b0;
            prev_bad      <= 1'b0;
            previous_c1   <= 1'b0;
            hint_valid    <= 1'b0;
        end else if (p2_start) begin
            next_label    <= 10'd0;
            overflow      <= 1'b0;
            chain_error   <= 1'b0;
            state         <= IDLE;
            own_valid     <= 1'b0;
            pending_start <= 1'b0;
            hint_valid    <= 1'b0;
        end else if (tick) begin
            if (allocate)
                next_label <= next_label + 10'd1;
            if (no_label)
                overflow <= 1'b1;
            if ((take_root | continue_run) & other_bad)
                chain_error <= 1'b1;
            if (labeled_now)
                own_valid <= 1'b1;
            if (merge_valid) begin
                state       <= state_next;
                previous_c1 <= c[1];
                prev_bad    <= other_bad;
            end
            if (merge_valid & s1_last) begin
                pending_start <= lane_start[13];
                pending_bad   <= ~lane_ok;
            end
            if (merge & (loser == own_root) & (anchor != loser))
                hint_valid <= 1'b1;
            else if (~m_write)
                hint_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            if (merge_valid) begin
                prev_root <= merge ? winner : other_root;
                own_root  <= root_next;
                if (run_start)
                    run_first <= start_column;
                if (labeled_now) begin
                    first_label <= new_label;
                    if (~reuse_anchor)
                        anchor <= new_label;
                    pl_label <= reuse_anchor ? anchor : new_label;
                end
            end
            if (merge_valid & s1_last)
                pending_root <= head_root;
            if (merge & (loser == own_root) & (anchor != loser)) begin
                hint_addr <= anchor;
                hint_data <= winner;
            end
        end
    end

    // EQ write-back: merge-stage write first, a waiting anchor write otherwise
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb0_valid <= 1'b0;
            wb1_valid <= 1'b0;
            wb2_valid <= 1'b0;
        end else if (p2_start) begin
            wb0_valid <= 1'b0;
            wb1_valid <= 1'b0;
            wb2_valid <= 1'b0;
        end else if (tick) begin
            wb0_valid <= m_write | hint_valid;
            wb1_valid <= wb0_valid;
            wb2_valid <= wb1_valid;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            wb0_addr <= m_write ? m_write_addr : hint_addr;
            wb0_data <= m_write ? m_write_data : hint_data;
            wb1_addr <= wb0_addr;
            wb1_data <= wb0_data;
            wb2_addr <= wb1_addr;
            wb2_data <= wb1_data;
        end
    end

    // run records
    wire [9:0]  run_last      = {s1_x, c[1]};
    wire [9:0]  run_first_now = run_start ? start_column : run_first;
    wire [10:0] run_length    = {1'b0, run_last} - {1'b0, run_first_now} + 11'd1;
    wire        run_labeled = (state_next == LABELED);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run_valid <= 1'b0;
        else
            run_valid <= tick & emit;
    end

    always @(posedge clk) begin
        if (tick & emit)
            run_data <= {2'b00, 21'd0, ~run_labeled, s1_y, run_first_now, run_length,
                         run_labeled ? run_label : 9'd0};
    end

    // PL write: word j two ticks after its merge stage, with the label known
    // by then (a run that waits for its first label settles one pair later)
    reg        snap_valid;
    reg [8:0]  snap_word;
    reg [1:0]  snap_bits;
    reg [1:0]  snap_state;
    reg [8:0]  snap_label;
    reg        pl_write_men;
    reg [8:0]  pl_write_addr;
    reg [10:0] pl_write_data;

    wire [1:0] settled_state = (snap_state == WAITING) ? state : snap_state;
    wire [8:0] settled_label = (snap_state == WAITING) ? pl_label : snap_label;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_valid   <= 1'b0;
            pl_write_men <= 1'b0;
        end else if (p2_start) begin
            snap_valid   <= 1'b0;
            pl_write_men <= 1'b0;
        end else if (tick) begin
            snap_valid   <= s2_valid;
            pl_write_men <= snap_valid;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            snap_word     <= s2_x;
            snap_bits     <= s2_bits;
            snap_state    <= state;
            snap_label    <= pl_label;
            pl_write_addr <= snap_word;
            pl_write_data <= {settled_label, snap_bits & {2{settled_state == LABELED}}};
        end
    end

    // descriptors: one accumulator per run in turn, the root's word read at
    // each first label and merge, the sum written three ticks after the run
    reg        slot;
    reg [60:0] hot0;
    reg [60:0] hot1;
    reg        ds_read_men;
    reg [8:0]  ds_read_addr;
    reg [2:0]  ds_back_valid;
    reg [2:0]  back_hit;
    reg [2:0]  ds_back_slot;
    reg [17:0] ds_back_addr;
    reg [2:0]  final_valid;
    reg [2:0]  final_slot;
    reg [26:0] final_addr;
    reg [50:0] run_part0;
    reg [50:0] run_part1;
    reg        ds_wb0_valid;
    reg [8:0]  ds_wb0_addr;
    reg [60:0] ds_wb0_data;
    reg        ds_wb1_valid;
    reg [8:0]  ds_wb1_addr;
    reg [60:0] ds_wb1_data;
    reg [60:0] ds_wb2_data;

    function [60:0] combine;
        input [60:0] a;
        input [60:0] b;
        begin
            combine[9:0]   = (a[9:0] < b[9:0]) ? a[9:0] : b[9:0];
            combine[19:10] = (a[19:10] > b[19:10]) ? a[19:10] : b[19:10];
            combine[29:20] = (a[29:20] < b[29:20]) ? a[29:20] : b[29:20];
            combine[39:30] = (a[39:30] > b[39:30]) ? a[39:30] : b[39:30];
            combine[60:40] = a[60:40] + b[60:40];
        end
    endfunction

    // three-way combine for the final sum, so the returning read and the run
    // are added in one step
    function [60:0] combine3;
        input [60:0] x;
        input [60:0] y;
        input [60:0] z;
        reg   [9:0]  xz;
        reg   [9:0]  yz;
        begin
            xz = (x[9:0] < z[9:0]) ? x[9:0] : z[9:0];
            yz = (y[9:0] < z[9:0]) ? y[9:0] : z[9:0];
            combine3[9:0] = (x[9:0] < y[9:0]) ? xz : yz;
            xz = (x[19:10] > z[19:10]) ? x[19:10] : z[19:10];
            yz = (y[19:10] > z[19:10]) ? y[19:10] : z[19:10];
            combine3[19:10] = (x[19:10] > y[19:10]) ? xz : yz;
            xz = (x[29:20] < z[29:20]) ? x[29:20] : z[29:20];
            yz = (y[29:20] < z[29:20]) ? y[29:20] : z[29:20];
            combine3[29:20] = (x[29:20] < y[29:20]) ? xz : yz;
            xz = (x[39:30] > z[39:30]) ? x[39:30] : z[39:30];
            yz = (y[39:30] > z[39:30]) ? y[39:30] : z[39:30];
            combine3[39:30] = (x[39:30] > y[39:30]) ? xz : yz;
            combine3[60:40] = x[60:40] + y[60:40] + z[60:40];
        end
    endfunction

    wire       ds_read_now = take_root | merge;
    wire       slot_next   = labeled_now ? ~slot : slot;
    // The forwarding compares for the returning read are made a tick early,
    // against the writes that will then be in the window, to keep them off
    // the combine path.
    wire [8:0] back_next = ds_back_addr[17:9];
    wire [2:0] back_hit_next = {ds_wb1_valid & (ds_wb1_addr == back_next),
                                ds_wb0_valid & (ds_wb0_addr == back_next),
                                final_valid[2] & (final_addr[26:18] == back_next)};
    wire [60:0] back_value = back_hit[0] ? ds_wb0_data :
                             back_hit[1] ? ds_wb1_data :
                             back_hit[2] ? ds_wb2_data : ds_data;
    wire        back_valid = ds_back_valid[2];
    wire        back_slot  = ds_back_slot[2];
    wire [60:0] back_sum   = combine(back_slot ? hot1 : hot0, back_value);
    wire [60:0] hot0_in    = (back_valid & ~back_slot) ? back_sum : hot0;
    wire [60:0] hot1_in    = (back_valid & back_slot) ? back_sum : hot1;
    wire [50:0] final_run  = final_slot[2] ? run_part1 : run_part0;
    wire        final_back  = back_valid & (back_slot == final_slot[2]);
    wire [60:0] final_value = combine3(final_slot[2] ? hot1 : hot0, final_back ? back_value : EMPTY,
                                       {10'd0, final_run});
    wire [50:0] run_descriptor = {run_length, s1_y, s1_y, run_last, run_first_now};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot          <= 1'b0;
            ds_read_men   <= 1'b0;
            ds_back_valid <= 3'd0;
            final_valid   <= 3'd0;
            back_hit      <= 3'd0;
            ds_wb0_valid  <= 1'b0;
            ds_wb1_valid  <= 1'b0;
        end else if (p2_start) begin
            ds_read_men   <= 1'b0;
            ds_back_valid <= 3'd0;
            final_valid   <= 3'd0;
            back_hit      <= 3'd0;
            ds_wb0_valid  <= 1'b0;
            ds_wb1_valid  <= 1'b0;
        end else if (tick) begin
            slot          <= slot_next;
            ds_read_men   <= ds_read_now;
            ds_back_valid <= {ds_back_valid[1:0], ds_read_now};
            final_valid   <= {final_valid[1:0], emit & run_labeled};
            back_hit      <= back_hit_next;
            ds_wb0_valid  <= final_valid[2];
            ds_wb1_valid  <= ds_wb0_valid;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            hot0 <= (labeled_now & slot) ? EMPTY : hot0_in;
            hot1 <= (labeled_now & ~slot) ? EMPTY : hot1_in;
            ds_read_addr <= other_root;
            ds_back_slot <= {ds_back_slot[1:0], slot_next};
            ds_back_addr <= {ds_back_addr[8:0], other_root};
            final_slot   <= {final_slot[1:0], slot_next};
            final_addr   <= {final_addr[17:0], root_next};
            if (emit & ~slot_next)
                run_part0 <= run_descriptor;
            if (emit & slot_next)
                run_part1 <= run_descriptor;
            ds_wb0_addr  <= final_addr[26:18];
            ds_wb0_data  <= final_value;
            ds_wb1_addr  <= ds_wb0_addr;
            ds_wb1_data  <= ds_wb0_data;
            ds_wb2_data  <= ds_wb1_data;
        end
    end

    // memory ports; every enable is held low between ticks
    assign eq0_a_men  = lane_start[1] & tick;
    assign eq0_a_wen  = 1'b0;
    assign eq0_a_ren  = 1'b1;
    assign eq0_a_addr = lane_value[1];
    assign eq0_a_din  = 16'd0;
    assign eq1_a_men  = lane_start[4] & tick;
    assign eq1_a_wen  = 1'b0;
    assign eq1_a_ren  = 1'b1;
    assign eq1_a_addr = lane_value[4];
    assign eq1_a_din  = 16'd0;
    assign eq2_a_men  = lane_start[7] & tick;
    assign eq2_a_wen  = 1'b0;
    assign eq2_a_ren  = 1'b1;
    assign eq2_a_addr = lane_value[7];
    assign eq2_a_din  = 16'd0;
    assign eq3_a_men  = lane_start[10] & tick;
    assign eq3_a_wen  = 1'b0;
    assign eq3_a_ren  = 1'b1;
    assign eq3_a_addr = lane_value[10];
    assign eq3_a_din  = 16'd0;

    assign eq0_b_men  = wb0_valid & tick;
    assign eq0_b_wen  = 1'b1;
    assign eq0_b_ren  = 1'b0;
    assign eq0_b_addr = wb0_addr;
    assign eq0_b_din  = {7'd0, wb0_data};
    assign eq1_b_men  = wb0_valid & tick;
    assign eq1_b_wen  = 1'b1;
    assign eq1_b_ren  = 1'b0;
    assign eq1_b_addr = wb0_addr;
    assign eq1_b_din  = {7'd0, wb0_data};
    assign eq2_b_men  = wb0_valid & tick;
    assign eq2_b_wen  = 1'b1;
    assign eq2_b_ren  = 1'b0;
    assign eq2_b_addr = wb0_addr;
    assign eq2_b_din  = {7'd0, wb0_data};
    assign eq3_b_men  = wb0_valid & tick;
    assign eq3_b_wen  = 1'b1;
    assign eq3_b_ren  = 1'b0;
    assign eq3_b_addr = wb0_addr;
    assign eq3_b_din  = {7'd0, wb0_data};

    assign pl_a_men  = pl_read_men & tick;
    assign pl_a_wen  = 1'b0;
    assign pl_a_ren  = 1'b1;
    assign pl_a_addr = pl_read_addr;
    assign pl_a_din  = 32'd0;
    assign pl_b_men  = pl_write_men & tick;
    assign pl_b_wen  = 1'b1;
    assign pl_b_ren  = 1'b0;
    assign pl_b_addr = pl_write_addr;
    assign pl_b_din  = {21'd0, pl_write_data};

    assign ds0_a_men  = ds_read_men & tick;
    assign ds0_a_wen  = 1'b0;
    assign ds0_a_ren  = 1'b1;
    assign ds0_a_addr = ds_read_addr;
    assign ds0_a_din  = 32'd0;
    assign ds1_a_men  = ds_read_men & tick;
    assign ds1_a_wen  = 1'b0;
    assign ds1_a_ren  = 1'b1;
    assign ds1_a_addr = ds_read_addr;
    assign ds1_a_din  = 32'd0;
    assign ds0_b_men  = ds_wb0_valid & tick;
    assign ds0_b_wen  = 1'b1;
    assign ds0_b_ren  = 1'b0;
    assign ds0_b_addr = ds_wb0_addr;
    assign ds0_b_din  = {2'd0, ds_wb0_data[29:0]};
    assign ds1_b_men  = ds_wb0_valid & tick;
    assign ds1_b_wen  = 1'b1;
    assign ds1_b_ren  = 1'b0;
    assign ds1_b_addr = ds_wb0_addr;
    assign ds1_b_din  = {1'b0, ds_wb0_data[60:30]};

    // verilator lint_off UNUSEDSIGNAL
    wire unused_bits = ^{eq0_a_rdata[15:9], eq1_a_rdata[15:9], eq2_a_rdata[15:9], eq3_a_rdata[15:9],
                         eq0_b_rdata, eq1_b_rdata, eq2_b_rdata, eq3_b_rdata, pl_a_rdata[31:11],
                         pl_b_rdata, ds0_a_rdata[31:30], ds1_a_rdata[31], ds0_b_rdata, ds1_b_rdata,
                         f_width[0]};
    // verilator lint_on UNUSEDSIGNAL

endmodule
