// First frame after power-up in four-state simulation
`timescale 1ns / 1ps
module powerup_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 16.666;
    localparam real SKEW        = 1.0;
    localparam MAX_PIXELS  = 256 * 256;
    localparam MAX_RECORDS = 8192;
    localparam MAX_CYCLES  = 400000;
    localparam MAX_REPORTS = 5;

    // summary fields judged in a chain-error case: type, overflow, stream
    // error, chain error and frame number
    localparam [63:0] SUMMARY_FLAGS = 64'hF000_0080_0000_FFFF;

    localparam [11:0] ADDR_SIZE   = 12'h004;
    localparam [11:0] ADDR_THRESH = 12'h008;
    localparam [11:0] ADDR_SEARCH = 12'h00C;
    localparam [11:0] ADDR_GAIN   = 12'h010;
    localparam [11:0] ADDR_SHIFT  = 12'h018;
    localparam [11:0] ADDR_STATUS = 12'h01C;
    localparam [11:0] ADDR_IRQ_EN = 12'h020;
    localparam [11:0] ADDR_RESULT = 12'h024;
    localparam [11:0] ADDR_FRAMES = 12'h028;

    // Every register, memory and port starts unknown, as the simulator has it.
    reg         clk;
    reg         hclk;
    reg         rst_n;
    reg         hresetn;
    reg  [15:0] s_def_tdata;
    reg         s_def_tvalid;
    wire        s_def_tready;
    reg         s_def_tuser;
    reg         s_def_tlast;
    reg  [15:0] s_ref_tdata;
    reg         s_ref_tvalid;
    wire        s_ref_tready;
    reg         s_ref_tuser;
    reg         s_ref_tlast;
    wire [63:0] m_rec_tdata;
    wire        m_rec_tvalid;
    reg         m_rec_tready;
    wire        m_rec_tlast;
    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        irq;
    reg         scan_en;
    reg         test_mode;
    reg  [8:0]  scan_in;
    wire [8:0]  scan_out;

    pelotas_dse dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .s_def_tdata  (s_def_tdata),
        .s_def_tvalid (s_def_tvalid),
        .s_def_tready (s_def_tready),
        .s_def_tuser  (s_def_tuser),
        .s_def_tlast  (s_def_tlast),
        .s_ref_tdata  (s_ref_tdata),
        .s_ref_tvalid (s_ref_tvalid),
        .s_ref_tready (s_ref_tready),
        .s_ref_tuser  (s_ref_tuser),
        .s_ref_tlast  (s_ref_tlast),
        .m_rec_tdata  (m_rec_tdata),
        .m_rec_tvalid (m_rec_tvalid),
        .m_rec_tready (m_rec_tready),
        .m_rec_tlast  (m_rec_tlast),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hreadyout),
        .hreadyout    (hreadyout),
        .hrdata       (hrdata),
        .hresp        (hresp),
        .irq          (irq),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // case data
    reg [1023:0] case_folder;
    reg [31:0]   cfg [0:7];
    reg [15:0]   beats [0:MAX_PIXELS/2-1];
    reg [7:0]    def_pixel [0:MAX_PIXELS-1];
    reg [7:0]    ref_pixel [0:MAX_PIXELS-1];
    reg [63:0]   expected [0:MAX_RECORDS-1];
    integer      width;
    integer      height;
    integer      record_total;
    reg          flags_only;

    // progress
    reg [8*16:1] phase;
    integer      cycle;
    integer      errors;
    reg          checking;

    task stop;
        input [8*120:1] message;
        begin
            errors = errors + 1;
            $display("ERROR at %0.3f ns (clk cycle %0d, %0s): %0s", $realtime, cycle, phase, message);
            $display("POWERUP FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // Case files

    task need_file;
        input [1023:0] path;
        integer fd;
        begin
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("ERROR: missing case file %0s", path);
                stop("missing case file");
            end
            $fclose(fd);
        end
    endtask

    task load_beats;
        input [1023:0] path;
        input          is_ref;
        integer k;
        begin
            need_file(path);
            for (k = 0; k < MAX_PIXELS / 2; k = k + 1)
                beats[k] = 16'bx;
            $readmemh(path, beats);
            for (k = 0; k < width * height / 2; k = k + 1) begin
                if (^beats[k] === 1'bx) begin
                    $display("ERROR: %0s holds fewer than %0d beats", path, width * height / 2);
                    stop("short or unreadable image file");
                end
                if (is_ref) begin
                    ref_pixel[2*k]     = beats[k][7:0];
                    ref_pixel[2*k + 1] = beats[k][15:8];
                end else begin
                    def_pixel[2*k]     = beats[k][7:0];
                    def_pixel[2*k + 1] = beats[k][15:8];
                end
            end
        end
    endtask

    task load_case;
        integer k;
        begin
            need_file({case_folder, "/cfg.hex"});
            for (k = 0; k < 8; k = k + 1)
                cfg[k] = 32'bx;
            $readmemh({case_folder, "/cfg.hex"}, cfg);
            for (k = 0; k < 8; k = k + 1)
                if (^cfg[k] === 1'bx)
                    stop("short or unreadable cfg.hex");
            width = cfg[0][10:0];
            height = cfg[0][26:16];
            record_total = cfg[5];
            flags_only = cfg[7][0];
            if (width < 48 || width % 2 != 0 || height < 48 || width * height > MAX_PIXELS)
                stop("SIZE of the case out of this bench's range");
            if (record_total < 1 || record_total > MAX_RECORDS)
                stop("record count of the case out of range");

            load_beats({case_folder, "/def.hex"}, 1'b0);
            load_beats({case_folder, "/ref.hex"}, 1'b1);

            need_file({case_folder, "/rec.hex"});
            for (k = 0; k < MAX_RECORDS; k = k + 1)
                expected[k] = 64'bx;
            $readmemh({case_folder, "/rec.hex"}, expected);
            for (k = 0; k < record_total; k = k + 1)
                if (^expected[k] === 1'bx)
                    stop("short or unreadable rec.hex");
        end
    endtask

    // The bench's SRAM models start from random contents. Power-up leaves
    // them unknown, so we overwrite every word and output register with X.
    integer word;

    task unknown_memories;
        begin
            for (word = 0; word < 512; word = word + 1) begin
                dut.u_ld_ref.u_macro.mem[word] = 'bx;
                dut.u_ld_def.u_macro.mem[word] = 'bx;
                dut.u_cl.u_macro.mem[word] = 'bx;
                dut.u_eq0.u_macro.mem[word] = 'bx;
                dut.u_eq1.u_macro.mem[word] = 'bx;
                dut.u_eq2.u_macro.mem[word] = 'bx;
                dut.u_eq3.u_macro.mem[word] = 'bx;
                dut.u_cp_def.u_macro.mem[word] = 'bx;
                dut.u_cp_ref.u_macro.mem[word] = 'bx;
                dut.u_pl.u_macro.mem[word] = 'bx;
                dut.u_ds0.u_macro.mem[word] = 'bx;
                dut.u_ds1.u_macro.mem[word] = 'bx;
                dut.u_rp.u_macro.mem[word] = 'bx;
            end
            dut.u_ld_ref.u_macro.a_dout_q = 'bx;
            dut.u_ld_ref.u_macro.b_dout_q = 'bx;
            dut.u_ld_def.u_macro.a_dout_q = 'bx;
            dut.u_ld_def.u_macro.b_dout_q = 'bx;
            dut.u_cl.u_macro.a_dout_q = 'bx;
            dut.u_cl.u_macro.b_dout_q = 'bx;
            dut.u_eq0.u_macro.a_dout_q = 'bx;
            dut.u_eq0.u_macro.b_dout_q = 'bx;
            dut.u_eq1.u_macro.a_dout_q = 'bx;
            dut.u_eq1.u_macro.b_dout_q = 'bx;
            dut.u_eq2.u_macro.a_dout_q = 'bx;
            dut.u_eq2.u_macro.b_dout_q = 'bx;
            dut.u_eq3.u_macro.a_dout_q = 'bx;
            dut.u_eq3.u_macro.b_dout_q = 'bx;
            dut.u_cp_def.u_macro.a_dout_q = 'bx;
            dut.u_cp_def.u_macro.b_dout_q = 'bx;
            dut.u_cp_ref.u_macro.a_dout_q = 'bx;
            dut.u_cp_ref.u_macro.b_dout_q = 'bx;
            dut.u_pl.u_macro.a_dout_q = 'bx;
            dut.u_pl.u_macro.b_dout_q = 'bx;
            dut.u_ds0.u_macro.a_dout_q = 'bx;
            dut.u_ds0.u_macro.b_dout_q = 'bx;
            dut.u_ds1.u_macro.a_dout_q = 'bx;
            dut.u_ds1.u_macro.b_dout_q = 'bx;
            dut.u_rp.u_macro.dout_q = 'bx;
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks and watchdog

    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD / 2) clk = 1'b1;
            #(CLK_PERIOD / 2) clk = 1'b0;
        end
    end

    initial begin
        hclk = 1'b0;
        #(2.345);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2) hclk = 1'b0;
            #(HCLK_PERIOD / 2);
        end
    end

    initial cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > MAX_CYCLES)
            stop("watchdog: the frame did not finish");
    end

    // ------------------------------------------------------------------
    // Outputs that must be known once the resets have acted

    reg [7:0] output_seen;
    integer   unknown_samples;

    task unknown_output;
        input integer      index;
        input [8*16:1]     name;
        begin
            unknown_samples = unknown_samples + 1;
            if (!output_seen[index]) begin
                output_seen[index] = 1'b1;
                errors = errors + 1;
                $display("X: %0s unknown at %0.3f ns (clk cycle %0d, %0s)", name, $realtime, cycle, phase);
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (^s_def_tready === 1'bx) unknown_output(0, "s_def_tready");
            if (^s_ref_tready === 1'bx) unknown_output(1, "s_ref_tready");
            if (^m_rec_tvalid === 1'bx) unknown_output(2, "m_rec_tvalid");
            if (^m_rec_tlast === 1'bx) unknown_output(3, "m_rec_tlast");
            if (m_rec_tvalid === 1'b1 && ^m_rec_tdata === 1'bx) unknown_output(4, "m_rec_tdata");
        end
    end

    always @(negedge hclk) begin
        if (checking && ^irq === 1'bx)
            unknown_output(5, "irq");
    end

    // hrdata is judged on the edge that ends a read's data phase
    reg read_phase;

    always @(posedge hclk) begin
        if (checking && read_phase && ^hrdata === 1'bx)
            unknown_output(6, "hrdata");
        read_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0 && hreadyout === 1'b1;
    end

    // Unit boundaries inside the top, reported once each and not judged, to
    // show where an unknown enters and how it spreads.
    reg [31:0] inside_seen;

    task unknown_inside;
        input integer  index;
        input [8*24:1] name;
        begin
            if (!inside_seen[index]) begin
                inside_seen[index] = 1'b1;
                $display("   inside: %0s unknown at %0.3f ns (clk cycle %0d, %0s)", name, $realtime, cycle, phase);
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (^dut.frame_start === 1'bx) unknown_inside(0, "frame_start");
            if (^dut.p1_valid === 1'bx) unknown_inside(1, "p1_valid");
            if (^dut.ce_proj === 1'bx) unknown_inside(2, "ce_proj");
            if (^dut.proj_done === 1'bx) unknown_inside(3, "proj_done");
            if (^{dut.sum_col_def, dut.sum_col_ref} === 1'bx) unknown_inside(4, "sum_col_def/ref");
            if (^{dut.sum_row_def, dut.sum_row_ref} === 1'bx) unknown_inside(5, "sum_row_def/ref");
            if (^dut.ce_corr === 1'bx) unknown_inside(6, "ce_corr");
            if (^dut.corr_done === 1'bx) unknown_inside(7, "corr_done");
            if (^{dut.corr_shift_x, dut.corr_shift_y} === 1'bx) unknown_inside(8, "corr_shift_x/y");
            if (^dut.ce_front === 1'bx) unknown_inside(9, "ce_front");
            if (^dut.p2_valid === 1'bx) unknown_inside(10, "p2_valid");
            if (^dut.ri_valid === 1'bx) unknown_inside(11, "ri_valid");
            if (dut.ri_valid === 1'b1 && ^dut.ri_pair === 1'bx) unknown_inside(12, "ri_pair");
            if (^dut.q_valid === 1'bx) unknown_inside(13, "q_valid");
            if (dut.q_valid === 1'b1 && ^dut.q_pair === 1'bx) unknown_inside(14, "q_pair");
            if (^dut.mask_valid === 1'bx) unknown_inside(15, "mask_valid");
            if (dut.mask_valid === 1'b1 && ^dut.mask_bits === 1'bx) unknown_inside(16, "mask_bits");
            if (^dut.cl_valid === 1'bx) unknown_inside(17, "cl_valid");
            if (dut.cl_valid === 1'b1 && ^dut.cl_mask === 1'bx) unknown_inside(18, "cl_mask");
            if (^dut.ce_label === 1'bx) unknown_inside(19, "ce_label");
            if (^dut.run_valid === 1'bx) unknown_inside(20, "run_valid");
            if (dut.run_valid === 1'b1 && ^dut.run_data === 1'bx) unknown_inside(21, "run_data");
            if (^{dut.lab_done, dut.labels_used, dut.overflow} === 1'bx) unknown_inside(22, "lab_done/labels/overflow");
            if (^dut.ce_resolve === 1'bx) unknown_inside(23, "ce_resolve");
            if (^dut.res_valid === 1'bx) unknown_inside(24, "res_valid");
            if (dut.res_valid === 1'b1 && ^dut.res_data === 1'bx) unknown_inside(25, "res_data");
            if (^{dut.res_done, dut.regions} === 1'bx) unknown_inside(26, "res_done/regions");
            if (^dut.frame_done === 1'bx) unknown_inside(27, "frame_done");
        end
    end

    // ------------------------------------------------------------------
    // AHB-Lite master, one transfer at a time

    task ahb_write;
        input [11:0] addr;
        input [31:0] data;
        begin
            @(posedge hclk);
            #(SKEW);
            hsel = 1'b1;
            haddr = addr;
            htrans = 2'b10;
            hwrite = 1'b1;
            hsize = 3'd2;
            @(posedge hclk);
            #(SKEW);
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = data;
            @(posedge hclk);
        end
    endtask

    task ahb_read;
        input  [11:0] addr;
        output [31:0] data;
        begin
            @(posedge hclk);
            #(SKEW);
            hsel = 1'b1;
            haddr = addr;
            htrans = 2'b10;
            hwrite = 1'b0;
            hsize = 3'd2;
            @(posedge hclk);
            #(SKEW);
            hsel = 1'b0;
            htrans = 2'b00;
            @(posedge hclk);
            data = hrdata;
        end
    endtask

    // ------------------------------------------------------------------
    // Frame-memory reader: both inputs together, no gaps

    reg     drive_on;
    integer drive_pass;
    integer drive_beat;
    integer drive_total;
    integer drive_ix;
    integer drive_iy;

    function integer clamp;
        input integer value;
        input integer high;
        begin
            clamp = value < 0 ? 0 : (value > high ? high : value);
        end
    endfunction

    task present_beat;
        integer x;
        integer y;
        integer ry;
        begin
            x = (drive_beat % (width / 2)) * 2;
            y = drive_beat / (width / 2);
            s_def_tdata <= #(SKEW) {def_pixel[y*width + x + 1], def_pixel[y*width + x]};
            if (drive_pass == 1) begin
                s_ref_tdata <= #(SKEW) {ref_pixel[y*width + x + 1], ref_pixel[y*width + x]};
            end else begin
                ry = clamp(y + drive_iy, height - 1);
                s_ref_tdata <= #(SKEW) {ref_pixel[ry*width + clamp(x + 1 + drive_ix, width - 1)],
                                        ref_pixel[ry*width + clamp(x + drive_ix, width - 1)]};
            end
            s_def_tuser <= #(SKEW) drive_beat == 0;
            s_ref_tuser <= #(SKEW) drive_beat == 0;
            s_def_tlast <= #(SKEW) x == width - 2;
            s_ref_tlast <= #(SKEW) x == width - 2;
            s_def_tvalid <= #(SKEW) 1'b1;
            s_ref_tvalid <= #(SKEW) 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (drive_on) begin
            if (s_def_tvalid === 1'b1 && s_def_tready === 1'b1 && s_ref_tready === 1'b1)
                drive_beat = drive_beat + 1;
            if (drive_beat == drive_total) begin
                drive_on = 1'b0;
                s_def_tvalid <= #(SKEW) 1'b0;
                s_ref_tvalid <= #(SKEW) 1'b0;
            end else begin
                present_beat;
            end
        end
    end

    task run_pass;
        input integer pass;
        input integer ix;
        input integer iy;
        begin
            drive_pass = pass;
            drive_ix = ix;
            drive_iy = iy;
            drive_beat = 0;
            drive_total = width * height / 2;
            drive_on = 1'b1;
            while (drive_on)
                @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Record sink

    integer record_index;
    integer record_errors;
    reg     summary_seen;

    // A chain-error case defines only the summary's flags.
    reg bad_record;

    always @(posedge clk) begin
        if (checking && rst_n === 1'b1 && m_rec_tvalid === 1'b1 && m_rec_tready) begin
            if (flags_only)
                bad_record = m_rec_tlast === 1'b1 ?
                             (m_rec_tdata & SUMMARY_FLAGS) !== (expected[record_total - 1] & SUMMARY_FLAGS) :
                             m_rec_tlast !== 1'b0 || m_rec_tdata[63:62] === 2'd3;
            else
                bad_record = record_index >= record_total || m_rec_tdata !== expected[record_index] ||
                             m_rec_tlast !== (record_index == record_total - 1);
            if (bad_record && record_errors < MAX_REPORTS) begin
                if (flags_only)
                    $display("ERROR at %0.3f ns: record %0d is %016h tlast %b, summary flags %016h expected",
                             $realtime, record_index, m_rec_tdata, m_rec_tlast,
                             expected[record_total - 1] & SUMMARY_FLAGS);
                else if (record_index >= record_total)
                    $display("ERROR at %0.3f ns: record %0d is %016h tlast %b, beyond the %0d expected",
                             $realtime, record_index, m_rec_tdata, m_rec_tlast, record_total);
                else
                    $display("ERROR at %0.3f ns: record %0d is %016h tlast %b, expected %016h tlast %b",
                             $realtime, record_index, m_rec_tdata, m_rec_tlast,
                             expected[record_index], record_index == record_total - 1);
            end
            if (bad_record)
                record_errors = record_errors + 1;
            if (m_rec_tlast === 1'b1)
                summary_seen = 1'b1;
            record_index = record_index + 1;
        end
    end

    // ------------------------------------------------------------------
    // Main

    reg [31:0] value;
    reg [31:0] shift;
    integer    polls;

    initial begin
        errors = 0;
        checking = 1'b0;
        output_seen = 8'd0;
        inside_seen = 32'd0;
        unknown_samples = 0;
        read_phase = 1'b0;
        drive_on = 1'b0;
        record_index = 0;
        record_errors = 0;
        summary_seen = 1'b0;
        phase = "power-up";

        if (!$value$plusargs("case=%s", case_folder))
            stop("no +case=FOLDER");
        load_case;
        $display("case %0s: %0dx%0d, %0d records%0s, SHIFT %08h", case_folder, width, height, record_total,
                 flags_only ? " (summary flags only)" : "", cfg[4]);

        // quiet inputs, resets not yet asserted
        rst_n = 1'b1;
        hresetn = 1'b1;
        s_def_tvalid = 1'b0;
        s_ref_tvalid = 1'b0;
        s_def_tdata = 16'd0;
        s_ref_tdata = 16'd0;
        s_def_tuser = 1'b0;
        s_ref_tuser = 1'b0;
        s_def_tlast = 1'b0;
        s_ref_tlast = 1'b0;
        m_rec_tready = 1'b1;
        hsel = 1'b0;
        haddr = 12'd0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = 32'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 9'd0;

        #(0.1);
        unknown_memories;

        // both resets asserted between clock edges, held for eight clk cycles
        phase = "reset";
        repeat (3) @(posedge clk);
        #(CLK_PERIOD * 0.37);
        rst_n = 1'b0;
        hresetn = 1'b0;
        #(0.5);
        checking = 1'b1;
        repeat (8) @(posedge clk);

        // the fabric releases hresetn on an hclk edge, rst_n rises between clk edges
        @(posedge hclk);
        #(SKEW);
        hresetn = 1'b1;
        @(posedge clk);
        #(CLK_PERIOD * 0.37);
        rst_n = 1'b1;

        // configuration, then 0.4 us for the crossing
        phase = "configuration";
        ahb_write(ADDR_SIZE, cfg[0]);
        ahb_write(ADDR_THRESH, cfg[1]);
        ahb_write(ADDR_SEARCH, cfg[2]);
        ahb_write(ADDR_GAIN, cfg[3]);
        ahb_write(ADDR_IRQ_EN, 32'hF);
        #(400.0);

        phase = "pass one";
        run_pass(1, 0, 0);

        phase = "shift";
        polls = 0;
        value = 32'd0;
        while (value[0] !== 1'b1) begin
            ahb_read(ADDR_STATUS, value);
            polls = polls + 1;
            if (polls > 2000)
                stop("STATUS.shift_ready never set");
        end
        ahb_read(ADDR_SHIFT, shift);
        if (shift !== cfg[4]) begin
            $display("ERROR: SHIFT %08h, expected %08h", shift, cfg[4]);
            errors = errors + 1;
        end else begin
            $display("SHIFT %08h as expected", shift);
        end
        ahb_write(ADDR_STATUS, 32'h1);

        // With an unknown shift the reader still sends pass two, moved by the
        // expected shift, so the run goes on to show the records.
        if (^shift === 1'bx)
            shift = cfg[4];
        phase = "pass two";
        run_pass(2, $signed(shift[15:0]) >>> 4, $signed(shift[31:16]) >>> 4);

        phase = "end records";
        while (!summary_seen)
            @(posedge clk);

        phase = "after frame";
        polls = 0;
        value = 32'd0;
        while (value[1] !== 1'b1) begin
            ahb_read(ADDR_STATUS, value);
            polls = polls + 1;
            if (polls > 200)
                stop("STATUS.frame_done never set");
        end
        ahb_read(ADDR_RESULT, value);
        ahb_read(ADDR_FRAMES, value);
        ahb_read(ADDR_SHIFT, value);
        ahb_write(ADDR_STATUS, 32'hF);
        repeat (20) @(posedge clk);

        if (flags_only)
            $display("records: %0d received, summary flags compared, %0d wrong", record_index, record_errors);
        else
            $display("records: %0d received, %0d expected, %0d wrong", record_index, record_total, record_errors);
        $display("unknown outputs: %0d samples", unknown_samples);
        if (record_index != record_total && !flags_only && record_errors == 0)
            record_errors = 1;
        errors = errors + record_errors;
        if (errors == 0)
            $display("POWERUP PASS");
        else
            $display("POWERUP FAIL: %0d errors", errors);
        $finish;
    end

endmodule
