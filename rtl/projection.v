// Pass-one row and column profiles of both images
//
// Column sums build up in memory: for each pixel pair the running 18-bit
// sums are read from CP (upper 16 bits) and LD (lower 2 bits) on port A,
// the pixels are added, and port B writes them back three cycles later. The
// first row starts from zero, the last row writes the rounded profile
// (S + 2) >> 2 into CP. Row sums build up in registers and go to RP in
// pairs of rows. The profile sums for the correlator's means accumulate on
// the way, and proj_done pulses once the last profile word is written.
module projection (
    input             clk,
    input             rst_n,
    input             frame_start,
    input             p1_valid,
    input      [8:0]  p1_x,
    input      [9:0]  p1_y,
    input      [15:0] p1_def,
    input      [15:0] p1_ref,
    input      [10:0] f_width,
    input      [10:0] f_height,
    output reg        proj_done,
    output reg [25:0] sum_col_def,
    output reg [25:0] sum_col_ref,
    output reg [25:0] sum_row_def,
    output reg [25:0] sum_row_ref,

    output reg        cp_def_a_men,
    output            cp_def_a_wen,
    output reg        cp_def_a_ren,
    output reg [8:0]  cp_def_a_addr,
    output     [31:0] cp_def_a_din,
    input      [31:0] cp_def_a_rdata,
    output reg        cp_def_b_men,
    output reg        cp_def_b_wen,
    output            cp_def_b_ren,
    output reg [8:0]  cp_def_b_addr,
    output reg [31:0] cp_def_b_din,
    input      [31:0] cp_def_b_rdata,

    output            cp_ref_a_men,
    output            cp_ref_a_wen,
    output            cp_ref_a_ren,
    output     [8:0]  cp_ref_a_addr,
    output     [31:0] cp_ref_a_din,
    input      [31:0] cp_ref_a_rdata,
    output            cp_ref_b_men,
    output            cp_ref_b_wen,
    output            cp_ref_b_ren,
    output     [8:0]  cp_ref_b_addr,
    output reg [31:0] cp_ref_b_din,
    input      [31:0] cp_ref_b_rdata,

    output            ld_def_a_men,
    output            ld_def_a_wen,
    output            ld_def_a_ren,
    output     [8:0]  ld_def_a_addr,
    output     [15:0] ld_def_a_din,
    input      [15:0] ld_def_a_rdata,
    output            ld_def_b_men,
    output            ld_def_b_wen,
    output            ld_def_b_ren,
    output     [8:0]  ld_def_b_addr,
    output reg [15:0] ld_def_b_din,
    input      [15:0] ld_def_b_rdata,

    output            ld_ref_a_men,
    output            ld_ref_a_wen,
    output            ld_ref_a_ren,
    output     [8:0]  ld_ref_a_addr,
    output     [15:0] ld_ref_a_din,
    input      [15:0] ld_ref_a_rdata,
    output            ld_ref_b_men,
    output            ld_ref_b_wen,
    output            ld_ref_b_ren,
    output     [8:0]  ld_ref_b_addr,
    output reg [15:0] ld_ref_b_din,
    input      [15:0] ld_ref_b_rdata,

    output reg        rp_men,
    output reg        rp_wen,
    output            rp_ren,
    output reg [8:0]  rp_addr,
    output reg [63:0] rp_din,
    input      [63:0] rp_rdata
);

    // Frame constants
    // Decoded from the frame registers, which hold for the whole frame. A
    // register here would load only on this gated clock, and the first edge
    // after power-up would compare the first pair with its power-up value.
    wire [9:0]  pair_count = f_width[10:1];
    wire [9:0]  last_pair_full = pair_count - 10'd1;
    wire [10:0] last_row_full = f_height - 11'd1;
    wire [8:0]  last_pair = last_pair_full[8:0];
    wire [9:0]  last_row = last_row_full[9:0];

    // Stage 1: pair accepted, column reads issued
    reg        valid_1;
    reg        row_start_1;
    reg        row_end_1;
    reg        first_row_1;
    reg        last_row_1;
    reg        odd_row_1;
    reg [8:0]  pair_1;
    reg [8:0]  word_1;
    reg [15:0] def_1;
    reg [15:0] ref_1;

    wire read_sums = p1_valid && (p1_y != 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            cp_def_a_men <= 1'b0;
            cp_def_a_ren <= 1'b0;
            cp_def_a_addr <= 9'd0;
        end else begin
            valid_1 <= p1_valid;
            cp_def_a_men <= read_sums;
            cp_def_a_ren <= read_sums;
            cp_def_a_addr <= read_sums ? p1_x : 9'd0;
        end
    end

    always @(posedge clk) begin
        row_start_1 <= (p1_x == 9'd0);
        row_end_1 <= (p1_x == last_pair);
        first_row_1 <= (p1_y == 10'd0);
        last_row_1 <= (p1_y == last_row);
        odd_row_1 <= p1_y[0];
        pair_1 <= p1_x;
        word_1 <= p1_y[9:1];
        def_1 <= p1_def;
        ref_1 <= p1_ref;
    end

    // CP_REF and both LD memories read the same word
    assign cp_ref_a_men = cp_def_a_men;
    assign cp_ref_a_ren = cp_def_a_ren;
    assign cp_ref_a_addr = cp_def_a_addr;
    assign ld_def_a_men = cp_def_a_men;
    assign ld_def_a_ren = cp_def_a_ren;
    assign ld_def_a_addr = cp_def_a_addr;
    assign ld_ref_a_men = cp_def_a_men;
    assign ld_ref_a_ren = cp_def_a_ren;
    assign ld_ref_a_addr = cp_def_a_addr;
    assign cp_def_a_wen = 1'b0;
    assign cp_ref_a_wen = 1'b0;
    assign ld_def_a_wen = 1'b0;
    assign ld_ref_a_wen = 1'b0;
    assign cp_def_a_din = 32'd0;
    assign cp_ref_a_din = 32'd0;
    assign ld_def_a_din = 16'd0;
    assign ld_ref_a_din = 16'd0;

    // Stages 2 and 3: wait for the read data
    reg        valid_2;
    reg        valid_3;
    reg        first_row_2;
    reg        first_row_3;
    reg        last_row_2;
    reg        last_row_3;
    reg        frame_end_2;
    reg        frame_end_3;
    reg [8:0]  pair_2;
    reg [8:0]  pair_3;
    reg [15:0] def_2;
    reg [15:0] def_3;
    reg [15:0] ref_2;
    reg [15:0] ref_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            frame_end_2 <= 1'b0;
            frame_end_3 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            frame_end_2 <= valid_1 & last_row_1 & row_end_1;
            frame_end_3 <= frame_end_2;
        end
    end

    always @(posedge clk) begin
        first_row_2 <= first_row_1;
        first_row_3 <= first_row_2;
        last_row_2 <= last_row_1;
        last_row_3 <= last_row_2;
        pair_2 <= pair_1;
        pair_3 <= pair_2;
        def_2 <= def_1;
        def_3 <= def_2;
        ref_2 <= ref_1;
        ref_3 <= ref_2;
    end

    // Stage 4: column sums written back
    // On the last row the + 2 of the rounding rides along, so the upper 16
    // bits are the rounded profile. LD then holds meaningless low bits,
    // which nothing reads.
    wire [17:0] old_def_lo = first_row_3 ? 18'd0 : {cp_def_a_rdata[15:0], ld_def_a_rdata[1:0]};
    wire [17:0] old_def_hi = first_row_3 ? 18'd0 : {cp_def_a_rdata[31:16], ld_def_a_rdata[3:2]};
    wire [17:0] old_ref_lo = first_row_3 ? 18'd0 : {cp_ref_a_rdata[15:0], ld_ref_a_rdata[1:0]};
    wire [17:0] old_ref_hi = first_row_3 ? 18'd0 : {cp_ref_a_rdata[31:16], ld_ref_a_rdata[3:2]};
    wire [17:0] round_add = last_row_3 ? 18'd2 : 18'd0;

    wire [17:0] new_def_lo = old_def_lo + {10'd0, def_3[7:0]} + round_add;
    wire [17:0] new_def_hi = old_def_hi + {10'd0, def_3[15:8]} + round_add;
    wire [17:0] new_ref_lo = old_ref_lo + {10'd0, ref_3[7:0]} + round_add;
    wire [17:0] new_ref_hi = old_ref_hi + {10'd0, ref_3[15:8]} + round_add;

    reg last_row_4;
    reg frame_end_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cp_def_b_men <= 1'b0;
            cp_def_b_wen <= 1'b0;
            cp_def_b_addr <= 9'd0;
            cp_def_b_din <= 32'd0;
            cp_ref_b_din <= 32'd0;
            ld_def_b_din <= 16'd0;
            ld_ref_b_din <= 16'd0;
            last_row_4 <= 1'b0;
            frame_end_4 <= 1'b0;
        end else begin
            cp_def_b_men <= valid_3;
            cp_def_b_wen <= valid_3;
            cp_def_b_addr <= valid_3 ? pair_3 : 9'd0;
            cp_def_b_din <= valid_3 ? {new_def_hi[17:2], new_def_lo[17:2]} : 32'd0;
            cp_ref_b_din <= valid_3 ? {new_ref_hi[17:2], new_ref_lo[17:2]} : 32'd0;
            ld_def_b_din <= valid_3 ? {12'd0, new_def_hi[1:0], new_def_lo[1:0]} : 16'd0;
            ld_ref_b_din <= valid_3 ? {12'd0, new_ref_hi[1:0], new_ref_lo[1:0]} : 16'd0;
            last_row_4 <= valid_3 & last_row_3;
            frame_end_4 <= frame_end_3;
        end
    end

    assign cp_def_b_ren = 1'b0;
    assign cp_ref_b_men = cp_def_b_men;
    assign cp_ref_b_wen = cp_def_b_wen;
    assign cp_ref_b_ren = 1'b0;
    assign cp_ref_b_addr = cp_def_b_addr;
    assign ld_def_b_men = cp_def_b_men;
    assign ld_def_b_wen = cp_def_b_wen;
    assign ld_def_b_ren = 1'b0;
    assign ld_def_b_addr = cp_def_b_addr;
    assign ld_ref_b_men = cp_def_b_men;
    assign ld_ref_b_wen = cp_def_b_wen;
    assign ld_ref_b_ren = 1'b0;
    assign ld_ref_b_addr = cp_def_b_addr;

    // Row sums
    reg [17:0] row_def;
    reg [17:0] row_ref;
    reg        row_done_2;
    reg        odd_row_2;
    reg        last_row_row_2;
    reg [8:0]  word_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row_done_2 <= 1'b0;
        else
            row_done_2 <= valid_1 & row_end_1;
    end

    always @(posedge clk) begin
        if (valid_1) begin
            row_def <= (row_start_1 ? 18'd0 : row_def) + {10'd0, def_1[7:0]} + {10'd0, def_1[15:8]};
            row_ref <= (row_start_1 ? 18'd0 : row_ref) + {10'd0, ref_1[7:0]} + {10'd0, ref_1[15:8]};
        end
        odd_row_2 <= odd_row_1;
        last_row_row_2 <= last_row_1;
        word_2 <= word_1;
    end

    // Rounded row profiles, written to RP after every odd row and after
    // an even last row
    reg        row_done_3;
    reg        write_row_3;
    reg        odd_row_3;
    reg [8:0]  word_3;
    reg [15:0] prof_def_3;
    reg [15:0] prof_ref_3;
    reg [15:0] even_def;
    reg [15:0] even_ref;

    wire [17:0] row_def_round = row_def + 18'd2;
    wire [17:0] row_ref_round = row_ref + 18'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_done_3 <= 1'b0;
            write_row_3 <= 1'b0;
        end else begin
            row_done_3 <= row_done_2;
            write_row_3 <= row_done_2 & (odd_row_2 | last_row_row_2);
        end
    end

    always @(posedge clk) begin
        odd_row_3 <= odd_row_2;
        word_3 <= word_2;
        prof_def_3 <= row_def_round[17:2];
        prof_ref_3 <= row_ref_round[17:2];
        if (row_done_3 && !odd_row_3) begin
            even_def <= prof_def_3;
            even_ref <= prof_ref_3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rp_men <= 1'b0;
            rp_wen <= 1'b0;
            rp_addr <= 9'd0;
            rp_din <= 64'd0;
        end else begin
            rp_men <= write_row_3;
            rp_wen <= write_row_3;
            rp_addr <= write_row_3 ? word_3 : 9'd0;
            if (!write_row_3)
                rp_din <= 64'd0;
            else if (odd_row_3)
                rp_din <= {prof_ref_3, prof_def_3, even_ref, even_def};
            else
                rp_din <= {32'd0, prof_ref_3, prof_def_3};
        end
    end

    assign rp_ren = 1'b0;

    // Profile sums
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_col_def <= 26'd0;
            sum_col_ref <= 26'd0;
            sum_row_def <= 26'd0;
            sum_row_ref <= 26'd0;
            proj_done <= 1'b0;
        end else begin
            proj_done <= frame_end_4;
            if (frame_start) begin
                sum_col_def <= 26'd0;
                sum_col_ref <= 26'd0;
                sum_row_def <= 26'd0;
                sum_row_ref <= 26'd0;
            end else begin
                if (last_row_4) begin
                    sum_col_def <= sum_col_def + {10'd0, cp_def_b_din[31:16]} + {10'd0, cp_def_b_din[15:0]};
                    sum_col_ref <= sum_col_ref + {10'd0, cp_ref_b_din[31:16]} + {10'd0, cp_ref_b_din[15:0]};
                end
                if (row_done_3) begin
                    sum_row_def <= sum_row_def + {10'd0, prof_def_3};
                    sum_row_ref <= sum_row_ref + {10'd0, prof_ref_3};
                end
            end
        end
    end

    wire unused_bits = ^{cp_def_b_rdata, cp_ref_b_rdata, ld_def_b_rdata, ld_ref_b_rdata, rp_rdata,
                         ld_def_a_rdata[15:4], ld_ref_a_rdata[15:4], f_width[0], last_pair_full[9],
                         last_row_full[10], row_def_round[1:0], row_ref_round[1:0]};

endmodule
