// Frame-end resolver: flattens EQ in label order and streams the end records
//
// Labels go in one per clock from 0. A label whose EQ word points to itself is
// a root and gets a region record from its descriptor. Any other label reads
// its parent's word, which is already flat because every parent is smaller
// than its child, and gets a map record; its flat root is written back for the
// labels after it. The pipeline stops as a whole while a record waits for
// rec_ready.
module resolver (
    input             clk,
    input             rst_n,
    input             start,
    input      [9:0]  labels_used,

    output reg        rec_valid,
    output reg [63:0] rec_data,
    input             rec_ready,
    output reg        res_done,
    output reg [9:0]  regions,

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

    // the whole pipeline moves when the record register is free or taken
    wire advance = ~rec_valid | rec_ready;

    reg        active;
    reg  [9:0] total;
    reg  [9:0] issued;
    reg  [9:0] delivered;

    // read data held across stalls
    wire [8:0]  label_word;
    wire [8:0]  parent_word;
    wire [60:0] descriptor;

    rdata_hold #(.WIDTH(9)) u_hold_label (.clk(clk), .rst_n(rst_n), .p2_en(advance), .rdata(eq0_a_rdata[8:0]), .data(label_word));
    rdata_hold #(.WIDTH(9)) u_hold_parent (.clk(clk), .rst_n(rst_n), .p2_en(advance), .rdata(eq1_a_rdata[8:0]), .data(parent_word));
    rdata_hold #(.WIDTH(61)) u_hold_ds (.clk(clk), .rst_n(rst_n), .p2_en(advance),
                                        .rdata({ds1_a_rdata[30:0], ds0_a_rdata[29:0]}), .data(descriptor));

    // stage valids: a issues EQ[L], d gets it and issues EQ[parent] and DS[L],
    // g gets those and forms the record
    reg [5:0] valid;
    reg [8:0] label_a;
    reg [8:0] label_b;
    reg [8:0] label_c;
    reg [8:0] label_d;
    reg [8:0] label_e;
    reg [8:0] label_f;
    reg [8:0] parent_d;
    reg [8:0] parent_e;
    reg [8:0] parent_f;
    reg       root_d;
    reg       root_e;
    reg       root_f;

    // write-back of flat roots and the two before it
    reg       count_root;
    reg       wb0_valid;
    reg [8:0] wb0_label;
    reg [8:0] wb0_root;
    reg       wb1_valid;
    reg [8:0] wb1_label;
    reg [8:0] wb1_root;
    reg       wb2_valid;
    reg [8:0] wb2_label;
    reg [8:0] wb2_root;

    wire issue = active & (issued != total);

    // The parent read misses the three write-backs registered after it, the
    // oldest landing on its own sampling edge, so those are forwarded.
    wire [8:0] parent_root = (wb0_valid && wb0_label == parent_f) ? wb0_root :
                             (wb1_valid && wb1_label == parent_f) ? wb1_root :
                             (wb2_valid && wb2_label == parent_f) ? wb2_root : parent_word;
    wire [8:0] flat_root   = root_f ? label_f : parent_root;

    wire [63:0] region_record = {2'b10, 1'b0, descriptor[60:0]};
    wire [63:0] map_record    = {2'b01, 44'd0, flat_root, label_f};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            total     <= 10'd0;
            issued    <= 10'd0;
            delivered <= 10'd0;
            valid     <= 6'd0;
            wb0_valid <= 1'b0;
            wb1_valid <= 1'b0;
            wb2_valid <= 1'b0;
            rec_valid <= 1'b0;
            res_done  <= 1'b0;
            regions   <= 10'd0;
            count_root <= 1'b0;
        end else begin
            res_done <= 1'b0;
            if (start) begin
                active    <= 1'b1;
                total     <= labels_used;
                issued    <= 10'd0;
                delivered <= 10'd0;
                regions   <= 10'd0;
            end else if (active & (delivered == total)) begin
                active   <= 1'b0;
                res_done <= 1'b1;
            end
            if (rec_valid & rec_ready)
                delivered <= delivered + 10'd1;
            if (advance) begin
                if (issue)
                    issued <= issued + 10'd1;
                valid     <= {valid[4:0], issue};
                wb0_valid <= valid[5];
                wb1_valid <= wb0_valid;
                wb2_valid <= wb1_valid;
                rec_valid <= valid[5];
            end

            // The region count runs a cycle behind its record, so that the
            // record handshake stays out of the counter's carry chain. It
            // is complete well before res_done, which waits for delivery.
            count_root <= advance & valid[5] & root_f;
            if (count_root)
                regions <= regions + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            label_a   <= issued[8:0];
            label_b   <= label_a;
            label_c   <= label_b;
            label_d   <= label_c;
            parent_d  <= label_word;
            root_d    <= label_word == label_c;
            label_e   <= label_d;
            parent_e  <= parent_d;
            root_e    <= root_d;
            label_f   <= label_e;
            parent_f  <= parent_e;
            root_f    <= root_e;
            wb0_label <= label_f;
            wb0_root  <= flat_root;
            wb1_label <= wb0_label;
            wb1_root  <= wb0_root;
            wb2_label <= wb1_label;
            wb2_root  <= wb1_root;
            if (valid[5])
                rec_data <= root_f ? region_record : map_record;
        end
    end

    assign eq0_a_men  = valid[0] & advance;
    assign eq0_a_wen  = 1'b0;
    assign eq0_a_ren  = 1'b1;
    assign eq0_a_addr = label_a;
    assign eq0_a_din  = 16'd0;
    assign eq1_a_men  = valid[3] & ~root_d & advance;
    assign eq1_a_wen  = 1'b0;
    assign eq1_a_ren  = 1'b1;
    assign eq1_a_addr = parent_d;
    assign eq1_a_din  = 16'd0;
    assign eq2_a_men  = 1'b0;
    assign eq2_a_wen  = 1'b0;
    assign eq2_a_ren  = 1'b0;
    assign eq2_a_addr = 9'd0;
    assign eq2_a_din  = 16'd0;
    assign eq3_a_men  = 1'b0;
    assign eq3_a_wen  = 1'b0;
    assign eq3_a_ren  = 1'b0;
    assign eq3_a_addr = 9'd0;
    assign eq3_a_din  = 16'd0;

    assign eq0_b_men  = wb0_valid & advance;
    assign eq0_b_wen  = 1'b1;
    assign eq0_b_ren  = 1'b0;
    assign eq0_b_addr = wb0_label;
    assign eq0_b_din  = {7'd0, wb0_root};
    assign eq1_b_men  = wb0_valid & advance;
    assign eq1_b_wen  = 1'b1;
    assign eq1_b_ren  = 1'b0;
    assign eq1_b_addr = wb0_label;
    assign eq1_b_din  = {7'd0, wb0_root};
    assign eq2_b_men  = wb0_valid & advance;
    assign eq2_b_wen  = 1'b1;
    assign eq2_b_ren  = 1'b0;
    assign eq2_b_addr = wb0_label;
    assign eq2_b_din  = {7'd0, wb0_root};
    assign eq3_b_men  = wb0_valid & advance;
    assign eq3_b_wen  = 1'b1;
    assign eq3_b_ren  = 1'b0;
    assign eq3_b_addr = wb0_label;
    assign eq3_b_din  = {7'd0, wb0_root};

    assign ds0_a_men  = valid[3] & root_d & advance;
    assign ds0_a_wen  = 1'b0;
    assign ds0_a_ren  = 1'b1;
    assign ds0_a_addr = label_d;
    assign ds0_a_din  = 32'd0;
    assign ds1_a_men  = valid[3] & root_d & advance;
    assign ds1_a_wen  = 1'b0;
    assign ds1_a_ren  = 1'b1;
    assign ds1_a_addr = label_d;
    assign ds1_a_din  = 32'd0;
    assign ds0_b_men  = 1'b0;
    assign ds0_b_wen  = 1'b0;
    assign ds0_b_ren  = 1'b0;
    assign ds0_b_addr = 9'd0;
    assign ds0_b_din  = 32'd0;
    assign ds1_b_men  = 1'b0;
    assign ds1_b_wen  = 1'b0;
    assign ds1_b_ren  = 1'b0;
    assign ds1_b_addr = 9'd0;
    assign ds1_b_din  = 32'd0;

    // verilator lint_off UNUSEDSIGNAL
    wire unused_bits = ^{eq0_a_rdata[15:9], eq1_a_rdata[15:9], eq2_a_rdata, eq3_a_rdata,
                         eq0_b_rdata, eq1_b_rdata, eq2_b_rdata, eq3_b_rdata,
                         ds0_a_rdata[31:30], ds1_a_rdata[31], ds0_b_rdata, ds1_b_rdata, issued[9]};
    // verilator lint_on UNUSEDSIGNAL

endmodule
