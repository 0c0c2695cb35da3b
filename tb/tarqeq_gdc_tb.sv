// ============================================================================
// tarqeq_gdc_tb.sv  Self-checking top-level testbench
// ============================================================================

module tarqeq_gdc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import gdc_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks, resets and settings
    // ------------------------------------------------------------------------

    localparam realtime REG_PERIOD        = 20.0;
    localparam realtime RESET_LENGTH      = 120.0;
    localparam realtime REG_DRIVE_DELAY   = 2.0;
    localparam realtime STATUS_WAIT       = 320.0;
    localparam int      PROGRESS_LIMIT    = 5000;
    localparam int      ACK_LIMIT         = 200;
    localparam int      CYCLES_MARGIN     = 16;
    localparam int      MESH_RUN_WIDE     = 22;
    localparam real     REQUIRED_RATE     = 1.4;
    localparam int      LINE_BEATS        = 4;
    localparam int      RELEASE_LIMIT     = 5;
    localparam int      WRAP_STALL        = 2500;
    localparam int      WRAP_LATENCY_MIN  = 20;
    localparam int      WRAP_LATENCY_MAX  = 28;
    localparam int      WRAP_HOLD_LATENCY = 150;
    localparam int      WRAP_BEAT_PAIRS   = 8;
    localparam int      WRAP_AR_DELAY     = 8;

    // A beat's pairs take at most a line's beats each when nothing else holds
    // them. A held beat may take one fill from allocation to its last beat,
    // the release, and the line beats of the other pairs of the beat.
    localparam int      WRAP_HOLD_MIN     = WRAP_BEAT_PAIRS * LINE_BEATS;
    localparam int      WRAP_HOLD_MARGIN  = WRAP_AR_DELAY + RELEASE_LIMIT + (WRAP_BEAT_PAIRS - 1) * LINE_BEATS;

    // Edges the master waits for reg_ack, from the port's first sample of a
    // request (8 and one to see it) or from the rise of core_rst_n (12)
    localparam int      ACK_EDGES         = 9;
    localparam int      ACK_EDGES_RELEASE = 12;

    realtime core_period = 7.407;
    realtime reg_phase   = 0.0;
    realtime watchdog_us = 3000.0;
    string   case_dir    = "tests/cases";
    string   case_name   = "";
    int      seed        = 1;

    bit   master_active = 0;
    logic core_clk      = 1'b0;
    logic reg_clk       = 1'b0;
    logic core_rst_n    = 1'b1;
    logic reg_rst_n     = 1'b1;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    wire  [31:0]  rd_axi_araddr;
    wire  [7:0]   rd_axi_arlen;
    wire          rd_axi_arvalid;
    wire          rd_axi_arready;
    wire  [127:0] rd_axi_rdata;
    wire  [1:0]   rd_axi_rresp;
    wire          rd_axi_rlast;
    wire          rd_axi_rvalid;
    wire          rd_axi_rready;
    wire  [31:0]  wr_axi_awaddr;
    wire  [7:0]   wr_axi_awlen;
    wire          wr_axi_awvalid;
    wire          wr_axi_awready;
    wire  [127:0] wr_axi_wdata;
    wire  [15:0]  wr_axi_wstrb;
    wire          wr_axi_wlast;
    wire          wr_axi_wvalid;
    wire          wr_axi_wready;
    wire  [1:0]   wr_axi_bresp;
    wire          wr_axi_bvalid;
    wire          wr_axi_bready;
    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [9:0]   reg_addr  = '0;
    logic [15:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [15:0]  reg_rdata;
    wire          irq;
    logic         scan_en   = 1'b0;
    logic         scan_mode = 1'b0;
    logic [8:0]   scan_in   = '0;
    wire  [8:0]   scan_out;

    tarqeq_gdc dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .rd_axi_araddr  (rd_axi_araddr),
        .rd_axi_arlen   (rd_axi_arlen),
        .rd_axi_arvalid (rd_axi_arvalid),
        .rd_axi_arready (rd_axi_arready),
        .rd_axi_rdata   (rd_axi_rdata),
        .rd_axi_rresp   (rd_axi_rresp),
        .rd_axi_rlast   (rd_axi_rlast),
        .rd_axi_rvalid  (rd_axi_rvalid),
        .rd_axi_rready  (rd_axi_rready),
        .wr_axi_awaddr  (wr_axi_awaddr),
        .wr_axi_awlen   (wr_axi_awlen),
        .wr_axi_awvalid (wr_axi_awvalid),
        .wr_axi_awready (wr_axi_awready),
        .wr_axi_wdata   (wr_axi_wdata),
        .wr_axi_wstrb   (wr_axi_wstrb),
        .wr_axi_wlast   (wr_axi_wlast),
        .wr_axi_wvalid  (wr_axi_wvalid),
        .wr_axi_wready  (wr_axi_wready),
        .wr_axi_bresp   (wr_axi_bresp),
        .wr_axi_bvalid  (wr_axi_bvalid),
        .wr_axi_bready  (wr_axi_bready),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .irq            (irq),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Memory fabric, reset with the core
    // ------------------------------------------------------------------------

    gdc_tb_axi_read u_read (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .araddr  (rd_axi_araddr),
        .arlen   (rd_axi_arlen),
        .arvalid (rd_axi_arvalid),
        .arready (rd_axi_arready),
        .rdata   (rd_axi_rdata),
        .rresp   (rd_axi_rresp),
        .rlast   (rd_axi_rlast),
        .rvalid  (rd_axi_rvalid),
        .rready  (rd_axi_rready)
    );

    gdc_tb_axi_write u_write (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .awaddr  (wr_axi_awaddr),
        .awlen   (wr_axi_awlen),
        .awvalid (wr_axi_awvalid),
        .awready (wr_axi_awready),
        .wdata   (wr_axi_wdata),
        .wstrb   (wr_axi_wstrb),
        .wlast   (wr_axi_wlast),
        .wvalid  (wr_axi_wvalid),
        .wready  (wr_axi_wready),
        .bresp   (wr_axi_bresp),
        .bvalid  (wr_axi_bvalid),
        .bready  (wr_axi_bready)
    );

    // ------------------------------------------------------------------------
    // Core domain monitors
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
        core_cycle++;
    end

    function automatic void check_quiet_in_reset();
        if (rd_axi_arvalid !== 1'b0 || rd_axi_rready !== 1'b0 || wr_axi_awvalid !== 1'b0
                || wr_axi_wvalid !== 1'b0 || wr_axi_bready !== 1'b0) begin
            bench::fail($sformatf("AXI handshake output high during core reset (arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                                  rd_axi_arvalid, rd_axi_rready, wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready));
        end
    endfunction

    always @(posedge core_clk or negedge core_clk) begin
        if (checks_armed && !core_rst_n) begin
            check_quiet_in_reset();
        end
    end

    // A reset that is low from power-up holds every flop in silicon, while a
    // simulator applies it to a random start only at the next clock edge. The
    // checks therefore start at the falling clock edge after the first rising
    // edge in reset, and every later reset is checked from its fall.
    bit core_reset_edge = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_reset_edge = 1;
        end
    end

    always @(negedge core_clk) begin
        if (!core_rst_n && core_reset_edge && !checks_armed) begin
            checks_armed = 1;
            check_quiet_in_reset();
        end
    end

    always @(negedge core_rst_n) begin
        chaos_inputs = 0;
        bench::abandon_frame();
        bench::reset_register_model();
        bench::irq_settle(3 * REG_PERIOD + 1.0);
        #0.5;
        if (checks_armed && !core_rst_n) begin
            check_quiet_in_reset();
        end
    end

    always @(posedge core_clk) begin
        if (checks_armed) begin
            if ($isunknown({rd_axi_arvalid, rd_axi_rready, wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready})) begin
                bench::fail("AXI valid or ready output is unknown");
            end
            if (rd_axi_arvalid === 1'b1 && $isunknown({rd_axi_araddr, rd_axi_arlen})) begin
                bench::fail("read address or length is unknown while arvalid is high");
            end
            if (wr_axi_awvalid === 1'b1 && $isunknown({wr_axi_awaddr, wr_axi_awlen})) begin
                bench::fail("write address or length is unknown while awvalid is high");
            end
            if (wr_axi_wvalid === 1'b1 && $isunknown({wr_axi_wstrb, wr_axi_wlast})) begin
                bench::fail("write strobes or wlast unknown while wvalid is high");
            end
        end
        if (checks_armed && core_rst_n && !chaos_inputs && !frame_active
                && (rd_axi_arvalid === 1'b1 || wr_axi_awvalid === 1'b1 || wr_axi_wvalid === 1'b1)) begin
            bench::fail("AXI request while no frame is in progress");
        end
        if (write_channels_held || !frame_active) begin
            last_progress = core_cycle;
        end else if (core_cycle - last_progress > PROGRESS_LIMIT) begin
            bench::fail($sformatf("no AXI handshake for %0d core cycles in a frame", PROGRESS_LIMIT));
            $finish;
        end
        if (frame_active && core_cycle - frame_start_cycle > 20000 + 40 * longint'(frame_samples)) begin
            bench::fail($sformatf("frame not finished after %0d core cycles, %0d bytes missing",
                                  core_cycle - frame_start_cycle, bench::missing_bytes()));
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence wrap monitor
    // ------------------------------------------------------------------------

    // When the seqwrap frame's first write stall ends with no fill
    // outstanding, every slot committed by then waits on a completed fill.
    // A write beat of such samples that follows a long silence on the write
    // data channel was held by a later fill that reuses a sequence number.
    bit          wrap_watch         = 0;
    bit          wrap_stalled       = 0;
    longint      wrap_stall_end     = -1;
    int          wrap_committed     = 0;
    int          wrap_fills_open    = 0;
    int          wrap_longest_fill  = 0;
    int          wrap_held_beats    = 0;
    int          wrap_longest_hold  = 0;
    longint      wrap_last_beat     = -1;
    logic [31:0] wrap_last_fill     = '0;
    logic [31:0] wrap_read_address  [$];
    longint      wrap_read_cycle    [$];
    logic [31:0] wrap_write_address [$];
    int          wrap_write_index   = 0;
    longint      wrap_line_done     [logic [31:0]];

    function automatic void wrap_clear();
        wrap_stalled = 0;
        wrap_stall_end = -1;
        wrap_committed = 0;
        wrap_fills_open = 0;
        wrap_longest_fill = 0;
        wrap_held_beats = 0;
        wrap_longest_hold = 0;
        wrap_last_beat = -1;
        wrap_read_address.delete();
        wrap_read_cycle.delete();
        wrap_write_address.delete();
        wrap_write_index = 0;
        wrap_line_done.delete();
    endfunction

    function automatic bit is_fill(logic [31:0] address);
        return address >= SOURCE_WINDOW_BASE && address <= SOURCE_WINDOW_LAST;
    endfunction

    // Slots commit in order, so every sample ahead of the first pair that
    // reads the newest requested line has been committed
    function automatic void wrap_stall_ended();
        plane_geometry_t geometry;
        int              index;
        geometry = frame_geometry[0];
        if (wrap_fills_open != 0) begin
            bench::fail($sformatf("the first write stall ended with %0d line fills outstanding", wrap_fills_open));
        end
        wrap_committed = -1;
        index = 0;
        for (int out_y = 0; out_y < geometry.dst_height && wrap_committed < 0; out_y++) begin
            for (int out_x = 0; out_x < geometry.dst_width && wrap_committed < 0; out_x++) begin
                for (int line = 0; line < 4; line++) begin
                    if (bench::sample_line(geometry, out_x, out_y, line / 2, line % 2) == wrap_last_fill) begin
                        wrap_committed = index & ~1;
                    end
                end
                index++;
            end
        end
        if (wrap_committed < 0) begin
            bench::fail($sformatf("no sample reads the line %08x fetched last before the write stall ended", wrap_last_fill));
        end

        // Slow fills from here on make a held beat stand out
        read_latency_min = WRAP_HOLD_LATENCY;
        read_latency_max = WRAP_HOLD_LATENCY;
    endfunction

    // A beat counts as held when all of its samples were committed before
    // the stall ended and every line they read was complete before the silence
    function automatic void wrap_judge_beat(logic [31:0] address, int gap);
        plane_geometry_t geometry;
        int              offset;
        int              out_y;
        int              first_x;
        logic [31:0]     line;
        geometry = frame_geometry[0];
        offset = int'(address - geometry.dst_base);
        out_y = offset / geometry.dst_stride;
        first_x = offset % geometry.dst_stride;
        for (int out_x = first_x; out_x < first_x + 16 && out_x < geometry.dst_width; out_x++) begin
            if (out_y * geometry.dst_width + out_x >= wrap_committed) begin
                return;
            end
            for (int index = 0; index < 4; index++) begin
                line = bench::sample_line(geometry, out_x, out_y, index / 2, index % 2);
                if (!wrap_line_done.exists(line) || wrap_line_done[line] >= core_cycle - longint'(gap)) begin
                    return;
                end
            end
        end
        wrap_held_beats++;
        if (gap > wrap_longest_hold) begin
            wrap_longest_hold = gap;
        end
    endfunction

    always @(posedge core_clk) begin
        logic [31:0] address;
        longint      requested;
        int          gap;
        if (!core_rst_n || !wrap_watch) begin
            wrap_read_address.delete();
            wrap_read_cycle.delete();
            wrap_write_address.delete();
            wrap_write_index = 0;
        end else begin
            // Read side
            if (rd_axi_arvalid === 1'b1 && rd_axi_arready === 1'b1) begin
                wrap_read_address.push_back(rd_axi_araddr);
                wrap_read_cycle.push_back(core_cycle);
                if (is_fill(rd_axi_araddr)) begin
                    wrap_fills_open++;
                    wrap_last_fill = rd_axi_araddr;
                end
            end
            if (rd_axi_rvalid === 1'b1 && rd_axi_rready === 1'b1 && rd_axi_rlast === 1'b1 && wrap_read_address.size() > 0) begin
                address = wrap_read_address.pop_front();
                requested = wrap_read_cycle.pop_front();
                if (is_fill(address)) begin
                    wrap_fills_open--;
                    wrap_line_done[address] = core_cycle;
                    if (core_cycle - requested > longint'(wrap_longest_fill)) begin
                        wrap_longest_fill = int'(core_cycle - requested);
                    end
                end
            end

            // First write stall
            if (wrap_stall_end < 0 && wr_axi_wvalid === 1'b1 && wr_axi_wready !== 1'b1) begin
                wrap_stalled = 1;
            end
            if (wrap_stalled && wr_axi_wready === 1'b1) begin
                wrap_stalled = 0;
                wrap_stall_end = core_cycle;
                wrap_stall_ended();
            end

            // Write side, address ahead of data
            if (wr_axi_awvalid === 1'b1 && wr_axi_awready === 1'b1) begin
                wrap_write_address.push_back(wr_axi_awaddr);
            end
            if (wr_axi_wvalid === 1'b1 && wr_axi_wready === 1'b1 && wrap_write_address.size() > 0) begin
                address = wrap_write_address[0] + 32'(16 * wrap_write_index);
                wrap_write_index++;
                if (wr_axi_wlast === 1'b1) begin
                    void'(wrap_write_address.pop_front());
                    wrap_write_index = 0;
                end
                gap = (wrap_last_beat < 0) ? 0 : int'(core_cycle - wrap_last_beat - 1);
                wrap_last_beat = core_cycle;
                if (wrap_stall_end >= 0 && gap >= WRAP_HOLD_MIN) begin
                    wrap_judge_beat(address, gap);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port monitors
    // ------------------------------------------------------------------------

    bit      reg_checks_armed    = 0;
    realtime last_reg_edge       = -1.0;
    realtime last_reg_reset_fall = -1.0;
    int      edges_since_fall    = 0;
    int      edges_since_rise    = 0;
    bit      core_reset_seen     = 0;
    int      edges_since_release = 0;

    always @(posedge reg_clk) begin
        last_reg_edge = $realtime;
    end

    // reg_ack, reg_rdata and irq change on reg_clk edges, or at once when reg_rst_n falls
    always @(reg_ack or reg_rdata or irq) begin
        if (reg_checks_armed && $realtime != last_reg_edge && $realtime != last_reg_reset_fall) begin
            bench::fail($sformatf("register port output changed away from a reg_clk edge (ack %b rdata %04x irq %b)",
                                  reg_ack, reg_rdata, irq));
        end
    end

    // The first reg_rst_n is judged from the first reg_clk edge in it, as for the core
    bit reg_reset_edge = 0;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_reset_edge = 1;
        end
    end

    always @(negedge reg_clk) begin
        if (!reg_rst_n && reg_reset_edge) begin
            reg_checks_armed = 1;
        end
    end

    always @(negedge reg_rst_n) begin
        last_reg_reset_fall = $realtime;
        if (!master_active) begin
            reg_req = 1'b0;
        end
        #0.5;
        if (reg_checks_armed && !reg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 16'h0000 || irq !== 1'b0)) begin
            bench::fail($sformatf("reg_rst_n did not clear reg_ack %b, reg_rdata %04x, irq %b", reg_ack, reg_rdata, irq));
        end
    end

    always @(posedge reg_rst_n) begin
        bench::irq_settle(4 * REG_PERIOD + 1.0);
    end

    always @(posedge core_rst_n) begin
        edges_since_rise = 0;
    end

    // Edges are counted as in the interface specification, edge 1 being the
    // first reg_clk edge after core_rst_n falls. Values before the edge are
    // taken on the rising edge and compared on the falling edge.
    logic ack_before     = 1'b0;
    logic request_before = 1'b0;
    logic core_in_reset  = 1'b0;

    always @(posedge reg_clk) begin
        ack_before = reg_ack;
        request_before = reg_req;
        core_in_reset = !core_rst_n;
        if (core_in_reset) begin
            edges_since_fall++;
            core_reset_seen = edges_since_fall >= 4;
        end else begin
            edges_since_fall = 0;
            edges_since_rise++;
        end
        edges_since_release = reg_rst_n ? edges_since_release + 1 : 0;
    end

    always @(negedge reg_clk) begin
        if (reg_checks_armed) begin
            if (!reg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 16'h0000 || irq !== 1'b0)) begin
                bench::fail($sformatf("reg_ack %b, reg_rdata %04x, irq %b during reg_rst_n", reg_ack, reg_rdata, irq));
            end
            if (checks_armed && ack_before === 1'b0 && reg_ack === 1'b1) begin
                if (core_in_reset && edges_since_fall >= 4) begin
                    bench::fail($sformatf("reg_ack raised at edge %0d of a core reset", edges_since_fall));
                end
                if (!core_in_reset && core_reset_seen && edges_since_rise <= 3) begin
                    bench::fail($sformatf("reg_ack raised %0d edges after core_rst_n rose", edges_since_rise));
                end
            end
            if (reg_rst_n && ack_before === 1'b1 && reg_ack === 1'b0 && request_before !== 1'b0) begin
                bench::fail("reg_ack fell before reg_req was sampled low");
            end
            if ($isunknown({reg_ack, irq})) begin
                bench::fail("reg_ack or irq is unknown");
            end
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
                bench::fail("reg_rdata is unknown while reg_ack is high");
            end
        end
    end

    // irq is DONE and IRQ_EN seen through the synchronizer
    always @(negedge reg_clk) begin
        if (reg_checks_armed && checks_armed && reg_rst_n && irq_hold == 0 && $realtime > irq_settle_time
                && irq !== (done_model && irq_enable_model)) begin
            bench::fail($sformatf("irq is %b, DONE %0b and IRQ_EN %0b", irq, done_model, irq_enable_model));
        end
    end

    // ------------------------------------------------------------------------
    // Register master, four-phase handshake on reg_clk
    // ------------------------------------------------------------------------

    realtime request_time  = 0;
    realtime ack_time      = 0;

    // Idle request lines carry noise, which the port must ignore
    always @(negedge reg_clk) begin
        if (!master_active) begin
            reg_we    = bench::random_chance(50);
            reg_addr  = 10'(bench::random_word());
            reg_wdata = 16'(bench::random_word());
            if (chaos_inputs) begin
                reg_req = bench::random_chance(50);
                scan_in = 9'(bench::random_word());
            end
        end
    end

    function automatic bit is_descriptor(logic [9:0] address);
        return address >= REG_PLANE0 && address < REG_PLANE0 + 10'h030 && address[3:0] < 4'(DESC_REGS);
    endfunction

    // Model update when a write request is raised. Returns 1 for a write that BUSY ignores.
    function automatic bit transfer_begin(bit write, logic [9:0] address, logic [15:0] data);
        if (!write) begin
            return 0;
        end
        if (address == REG_CTRL || address == REG_STATUS) begin
            irq_hold++;
        end
        if (address == REG_STATUS && data[1]) begin
            done_certain_time = never;
        end
        if (address == REG_STATUS && data[2]) begin
            read_error_certain_time = never;
        end
        if (address == REG_STATUS && data[3]) begin
            write_error_certain_time = never;
        end
        if (address == REG_CTRL) begin
            if (frame_active) begin
                return 1;
            end
            if (data[0]) begin
                bench::begin_frame();
            end
        end
        if (is_descriptor(address)) begin
            return frame_active;
        end
        return 0;
    endfunction

    // Model update once the write has been acknowledged. A write that BUSY
    // ignores changes IRQ_EN only.
    function automatic void transfer_end(bit write, logic [9:0] address, logic [15:0] data, bit ignored);
        if (!write) begin
            return;
        end
        if (address == REG_CTRL) begin
            irq_enable_model = data[1];
            if (!ignored) begin
                plane_enable_model = data[4:2];
            end
            if (data[0] && !ignored) begin
                if (busy_certain_time == never) begin
                    busy_certain_time = $realtime;
                end
                if (plane_certain_time == never && plane_order.size() > 0) begin
                    plane_certain_time = $realtime;
                end
                if (plane_order.size() == 0) begin
                    busy_certain_time = $realtime;
                    done_certain_time = $realtime;
                end
            end
        end
        if (address == REG_STATUS) begin
            if (data[1]) begin
                done_model = 0;
                done_certain_time = $realtime;
            end
            if (data[2]) begin
                read_error_model = 0;
                read_error_certain_time = $realtime;
            end
            if (data[3]) begin
                write_error_model = 0;
                write_error_certain_time = $realtime;
            end
        end
        if (address == REG_CTRL || address == REG_STATUS) begin
            irq_hold--;
            bench::irq_settle(3 * REG_PERIOD + 1.0);
        end
        if (is_descriptor(address) && !ignored) begin
            desc_written[(address - REG_PLANE0) >> 4][address[3:0]] = data;
        end
    endfunction

    // Transfers are queued to one master process, which keeps the bench small
    // to compile and fast to run, because Verilator copies a task body into
    // every place that calls it, with a trigger of its own for each wait.
    int          transfers_issued   = 0;
    int          transfers_finished = 0;
    event        transfer_done;
    bit          transfer_write     [int];
    logic [9:0]  transfer_address   [int];
    logic [15:0] transfer_data      [int];
    logic [15:0] transfer_result    [int];
    bit          transfer_completed [int];
    realtime     transfer_requested [int];

    initial begin : register_master
        int          number;
        int          waited;
        int          remaining;
        bit          write;
        bit          ignored;
        logic [9:0]  address;
        logic [15:0] data;

        number = 0;
        forever begin
            wait (transfers_issued > number);
            write   = transfer_write[number];
            address = transfer_address[number];
            data    = transfer_data[number];
            transfer_completed[number] = 0;
            transfer_result[number] = 16'h0000;
            master_active = 1;

            // Request
            do begin
                @(posedge reg_clk);
            end while (!reg_rst_n || reg_ack !== 1'b0);
            #(REG_DRIVE_DELAY);
            reg_we    = write;
            reg_addr  = address;
            reg_wdata = write ? data : 16'(bench::random_word());
            reg_req   = 1'b1;
            request_time = $realtime;
            transfer_requested[number] = request_time;
            ignored = transfer_begin(write, address, data);

            // Acknowledge, unless reg_rst_n cuts the transfer short. The
            // bounds count from the port's first sample of the request.
            waited = 0;
            remaining = ACK_EDGES + ((edges_since_release < 4) ? 4 - edges_since_release : 0);
            while (reg_rst_n) begin
                @(posedge reg_clk or negedge reg_rst_n);
                if (!reg_rst_n || reg_ack === 1'b1) begin
                    break;
                end
                remaining = core_rst_n ? remaining - 1 : ACK_EDGES_RELEASE;
                if (remaining == -1) begin
                    bench::fail($sformatf("reg_ack late for address %03x", address));
                end
                waited++;
                if (waited > ACK_LIMIT) begin
                    bench::fail($sformatf("no reg_ack within %0d reg_clk cycles for address %03x", ACK_LIMIT, address));
                    $finish;
                end
            end
            if (!reg_rst_n) begin
                reg_req = 1'b0;
                if (write && (address == REG_CTRL || address == REG_STATUS)) begin
                    irq_hold--;
                end
            end else begin
                transfer_result[number] = reg_rdata;
                ack_time = $realtime;

                // Release
                #(REG_DRIVE_DELAY);
                reg_req   = 1'b0;
                reg_we    = bench::random_chance(50);
                reg_addr  = 10'(bench::random_word());
                reg_wdata = 16'(bench::random_word());
                waited = 0;
                remaining = ACK_EDGES;
                forever begin
                    @(posedge reg_clk or negedge reg_rst_n);
                    if (!reg_rst_n || reg_ack === 1'b0) begin
                        break;
                    end
                    remaining = core_rst_n ? remaining - 1 : ACK_EDGES_RELEASE;
                    if (remaining == -1) begin
                        bench::fail($sformatf("reg_ack fell late for address %03x", address));
                    end
                    waited++;
                    if (waited > ACK_LIMIT) begin
                        bench::fail($sformatf("reg_ack held high for %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
                        $finish;
                    end
                end
                transfer_end(write, address, data, ignored);
                transfer_completed[number] = 1;
            end
            master_active = 0;
            number++;
            transfers_finished = number;
            -> transfer_done;
        end
    end

    task automatic register_transfer(input bit write, input logic [9:0] address, input logic [15:0] data,
                                     output logic [15:0] read_data, output bit completed);
        int number;
        number = transfers_issued;
        transfer_write[number]   = write;
        transfer_address[number] = address;
        transfer_data[number]    = data;
        transfers_issued = number + 1;
        while (transfers_finished <= number) begin
            @(transfer_done);
        end
        read_data = transfer_result[number];
        completed = transfer_completed[number];
    endtask

    task automatic reg_write(input logic [9:0] address, input logic [15:0] data);
        logic [15:0] unused;
        bit          completed;
        register_transfer(1'b1, address, data, unused, completed);
        if (!completed) begin
            bench::fail($sformatf("write of %03x cut short by reg_rst_n", address));
        end
    endtask

    task automatic reg_read(input logic [9:0] address, output logic [15:0] data);
        bit completed;
        register_transfer(1'b0, address, 16'h0000, data, completed);
        if (!completed) begin
            bench::fail($sformatf("read of %03x cut short by reg_rst_n", address));
        end
    endtask

    task automatic reg_check(input logic [9:0] address, input logic [15:0] expected);
        logic [15:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            bench::fail($sformatf("register %03x reads %04x, expected %04x", address, value, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Status, counters and frames
    // ------------------------------------------------------------------------

    task automatic read_status(output logic [15:0] value);
        realtime requested;
        reg_read(REG_STATUS, value);
        requested = request_time;
        bench::check_status(value, requested);
    endtask

    // PLANE and the upper bits are compared by check_status
    task automatic status_check(input logic [15:0] expected);
        logic [15:0] value;
        read_status(value);
        if (value[3:0] !== expected[3:0]) begin
            bench::fail($sformatf("STATUS reads %04x, expected %04x in bits 3:0", value, expected));
        end
    endtask

    task automatic read_counter(input logic [9:0] low_address, output longint value);
        logic [15:0] low;
        logic [15:0] high;
        reg_read(low_address, low);
        reg_read(low_address + 10'd1, high);
        value = longint'({high, low});
    endtask

    // CYCLES is compared with the bench's own count, which runs from the START request to the last write response
    task automatic check_counters();
        longint cycles;
        longint fills;
        longint measured;
        read_counter(REG_CYCLES_LO, cycles);
        read_counter(REG_FILLS_LO, fills);
        measured = frame_end_cycle - frame_start_cycle;
        if (plane_order.size() == 0 && cycles > 2) begin
            bench::fail($sformatf("CYCLES is %0d after a frame with no plane", cycles));
        end
        if (cycles > measured + CYCLES_MARGIN || cycles + CYCLES_MARGIN < measured) begin
            bench::fail($sformatf("CYCLES is %0d, the bench counted %0d", cycles, measured));
        end
        if (fills != longint'(frame_fills)) begin
            bench::fail($sformatf("FILLS is %0d, the bench saw %0d line fills", fills, frame_fills));
        end
    endtask

    // In a case whose fills need far less than the read bandwidth, the
    // samples ahead of a miss cover its fill, because fills never wait for the
    // request FIFO. A longer wait for write data inside a plane than one fill's
    // latency, beats and release means a fill was requested only after the
    // output had run dry.
    int frame_data_gap = 0;

    task automatic check_data_gap();
        int limit;
        limit = read_latency_max + LINE_BEATS + RELEASE_LIMIT;
        if (frame_data_gap > limit) begin
            bench::fail($sformatf("write data missing for %0d core cycles inside a plane, a line fill takes at most %0d",
                                  frame_data_gap, limit));
        end
    endtask

    // The frame's cycle limit is checked by the core domain monitor
    task automatic wait_frame_complete();
        wait (frame_complete || !frame_active);
    endtask

    task automatic check_frame_end();
        logic [15:0] status;
        $display("frame of planes %03b: %0d samples, %0d line fills, %0d core cycles, longest data gap %0d",
                 bench::case_planes_of_frame(), frame_samples, frame_fills, frame_end_cycle - frame_start_cycle,
                 longest_data_gap);
        frame_data_gap = longest_data_gap;
        longest_data_gap = 0;
        #(STATUS_WAIT);
        read_status(status);
        if (status[1:0] !== 2'b10) begin
            bench::fail($sformatf("STATUS %04x after the frame, expected DONE set and BUSY clear", status));
        end
        if (bench::missing_bytes() != 0) begin
            bench::fail($sformatf("%0d expected bytes never written", bench::missing_bytes()));
        end
        check_counters();
    endtask

    task automatic start_frame(input logic [2:0] plane_enable, input bit irq_enable);
        bench::prepare_frame(plane_enable);
        if (done_model || read_error_model || write_error_model) begin
            reg_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
        end
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, irq_enable, plane_enable));
    endtask

    task automatic run_frame(input logic [2:0] plane_enable, input bit irq_enable);
        start_frame(plane_enable, irq_enable);
        wait_frame_complete();
        check_frame_end();
    endtask

    task automatic clear_done();
        reg_write(REG_STATUS, STATUS_DONE);
    endtask

    // ------------------------------------------------------------------------
    // Test cases from files
    // ------------------------------------------------------------------------

    task automatic write_case_descriptors();
        for (int plane = 0; plane < 3; plane++) begin
            for (int index = 0; index < DESC_REGS; index++) begin
                reg_write(bench::desc_address(plane, index), case_desc[plane][index]);
            end
        end
    endtask

    function automatic string case_for(string fallback);
        return (case_name != "") ? case_name : fallback;
    endfunction

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------

    task automatic apply_reset(input bit core, input bit regs);
        if (core) begin
            core_rst_n = 1'b0;
        end
        if (regs) begin
            reg_rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        if (core) begin
            core_rst_n = 1'b1;
        end
        if (regs) begin
            reg_rst_n = 1'b1;
        end
    endtask

    task automatic start_run();
        logic [15:0] value;
        #(1.0 + 0.001 * real'(bench::random_range(0, 19999)));
        apply_reset(1'b1, 1'b1);
        reg_check(REG_VERSION, VERSION_VALUE);
        reg_read(REG_CONFIG, value);
        if (value[15:8] !== 8'd0 || value[7:0] < 8 || value[7:0] > 24) begin
            bench::fail($sformatf("CONFIG is %04x, MISS_DEPTH must be 8 to 24", value));
        end
        miss_depth = int'(value[7:0]);
        $display("CONFIG.MISS_DEPTH %0d", miss_depth);
    endtask

    // ------------------------------------------------------------------------
    // Runs on one case
    // ------------------------------------------------------------------------

    task automatic run_case(input string name);
        bench::load_case(case_dir, case_for(name));
        write_case_descriptors();
        run_frame(bench::case_planes(), 1'b1);
        clear_done();
    endtask

    task automatic test_case_frame(input string name);
        start_run();
        run_case(name);
    endtask

    task automatic test_workload();
        real rate;
        longint cycles;
        read_latency_min = 36;
        read_latency_max = 44;
        start_run();
        bench::load_case(case_dir, case_for("workload"));
        write_case_descriptors();
        run_frame(bench::case_planes(), 1'b1);
        check_data_gap();
        cycles = frame_end_cycle - frame_start_cycle;
        rate = real'(frame_samples) / real'(cycles);
        $display("FIGURE samples_per_cycle %0.4f", rate);
        $display("FIGURE cycles %0d", cycles);
        if (rate < REQUIRED_RATE) begin
            bench::fail($sformatf("%0.4f samples per core cycle, the workload needs %0.2f", rate, REQUIRED_RATE));
        end
        clear_done();
    endtask

    // Read data with no gaps, so that a band's mesh beats arrive back to back
    task automatic test_wide();
        read_latency_min = 16;
        read_latency_max = 16;
        test_case_frame("wide");
        check_data_gap();
        $display("longest run of mesh beats back to back: %0d", longest_mesh_run);
        if (longest_mesh_run < MESH_RUN_WIDE) begin
            bench::fail($sformatf("at most %0d mesh beats arrived back to back, the run needs %0d",
                                  longest_mesh_run, MESH_RUN_WIDE));
        end
        run_case("limits");
    endtask

    // Long read latency with a slow output side, so every tracker entry is used
    task automatic test_missheavy();
        read_latency_min = 80;
        read_latency_max = 120;
        awready_percent  = 70;
        wready_percent   = 50;
        test_case_frame("missheavy");
        $display("most line fills outstanding: %0d", peak_fills_open);
        if (peak_fills_open != miss_depth) begin
            bench::fail($sformatf("at most %0d line fills were outstanding, MISS_DEPTH is %0d", peak_fills_open, miss_depth));
        end
        wrap_frame();
    endtask

    // The write side stalls at the frame's first beat, so the request FIFO
    // fills up behind the output FIFO while every slot allocates new lines
    task automatic wrap_frame();
        int limit;
        bench::fabric_defaults();
        read_latency_min  = WRAP_LATENCY_MIN;
        read_latency_max  = WRAP_LATENCY_MAX;
        first_write_stall = WRAP_STALL;
        write_order       = WRITE_ADDRESS_FIRST;
        wrap_clear();
        wrap_watch = 1;
        run_case("seqwrap");
        wrap_watch = 0;
        limit = wrap_longest_fill + WRAP_HOLD_MARGIN;
        $display("sequence wrap: stall ended at cycle %0d with %0d samples committed, %0d beats held, longest hold %0d cycles, longest fill %0d cycles, limit %0d",
                 wrap_stall_end, wrap_committed, wrap_held_beats, wrap_longest_hold, wrap_longest_fill, limit);
        if (wrap_stall_end < 0) begin
            bench::fail("the seqwrap frame saw no first write stall");
        end
        if (wrap_held_beats == 0) begin
            bench::fail("no write beat was held by a reused sequence number");
        end
        if (wrap_longest_hold > limit) begin
            bench::fail($sformatf("a write beat was held %0d cycles, one fill takes at most %0d", wrap_longest_hold, limit));
        end
    endtask

    task automatic test_stalls();
        read_latency_min   = 30;
        read_latency_max   = 60;
        arready_percent    = 60;
        rvalid_gap_percent = 25;
        awready_percent    = 70;
        wready_percent     = 70;
        long_stall_per_10k = 3;
        long_stall_min     = 450;
        long_stall_max     = 800;
        first_write_stall  = 600;
        bvalid_delay_min   = 0;
        bvalid_delay_max   = 40;
        test_case_frame("workload");
        $display("longest wait of a write beat for wready: %0d core cycles", longest_data_wait);

        // A slow write side keeps a whole row queued while the next row's
        // first pair needs one of its lines with another tag, and the
        // replacing fill returns well before the row has been read
        bench::fabric_defaults();
        read_latency_min = 10;
        read_latency_max = 20;
        wready_percent   = 5;
        run_case("evict");
        run_case("evictrows");
    endtask

    task automatic test_errors();
        read_latency_min = 20;
        read_latency_max = 30;
        start_run();
        bench::load_case(case_dir, case_for("small"));
        write_case_descriptors();

        // Read errors alone, with the interrupt
        rresp_error_first   = 1;
        rresp_error_percent = 5;
        run_frame(bench::case_planes(), 1'b1);
        if (!frame_read_error || frame_write_error) begin
            bench::fail("error injection did not give read errors alone");
        end
        reg_write(REG_STATUS, STATUS_RD_ERR);
        status_check(STATUS_DONE);
        reg_write(REG_STATUS, 16'hFFF1);
        status_check(STATUS_DONE);
        reg_write(REG_STATUS, STATUS_DONE);
        status_check(16'h0000);

        // Write errors alone, without the interrupt
        rresp_error_first   = 0;
        rresp_error_percent = 0;
        bresp_error_first   = 1;
        bresp_error_percent = 20;
        run_frame(bench::case_planes(), 1'b0);
        if (frame_read_error || !frame_write_error) begin
            bench::fail("error injection did not give write errors alone");
        end
        reg_write(REG_STATUS, STATUS_DONE);
        status_check(STATUS_WR_ERR);
        reg_write(REG_STATUS, STATUS_WR_ERR);
        status_check(16'h0000);

        // Both, kept through a clean frame started without clearing them
        rresp_error_first   = 1;
        rresp_error_percent = 10;
        run_frame(bench::case_planes(), 1'b1);
        status_check(STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
        bench::fabric_defaults();
        read_latency_min = 20;
        read_latency_max = 30;
        bench::prepare_frame(bench::case_planes());
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, 1'b1, bench::case_planes()));
        wait_frame_complete();
        check_frame_end();
        status_check(STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
        reg_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
        status_check(16'h0000);

        // A clean frame leaves the error bits clear
        run_frame(bench::case_planes(), 1'b1);
        status_check(STATUS_DONE);
        clear_done();
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [9:0] unmapped_addresses [$];

    function automatic void list_unmapped();
        logic [9:0] mapped [$];
        unmapped_addresses.delete();
        for (int address = 'h008; address < 'h010; address++) begin
            unmapped_addresses.push_back(10'(address));
        end
        for (int plane = 0; plane < 3; plane++) begin
            for (int index = DESC_REGS; index < 16; index++) begin
                unmapped_addresses.push_back(bench::desc_address(plane, index));
            end
        end
        for (int address = 'h040; address < 'h050; address++) begin
            unmapped_addresses.push_back(10'(address));
        end
        mapped = '{10'h000, 10'h001, 10'h004, 10'h010, 10'h01C, 10'h020, 10'h02C, 10'h030, 10'h03C};
        foreach (mapped[index]) begin
            for (int bit_index = 6; bit_index < 10; bit_index++) begin
                unmapped_addresses.push_back(mapped[index] | (10'd1 << bit_index));
            end
        end
        unmapped_addresses.push_back(10'h3FF);
        unmapped_addresses.push_back(10'h3C0);
    endfunction

    task automatic check_descriptors();
        for (int plane = 0; plane < 3; plane++) begin
            for (int index = 0; index < DESC_REGS; index++) begin
                reg_check(bench::desc_address(plane, index), desc_written[plane][index] & DESC_READ_MASK[index]);
            end
        end
    endtask

    task automatic check_reset_values();
        logic [15:0] status;
        reg_check(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, 3'b111));
        read_status(status);
        if (status !== 16'h0000) begin
            bench::fail($sformatf("STATUS is %04x after reset", status));
        end
        reg_check(REG_VERSION, VERSION_VALUE);
        reg_check(REG_CONFIG, 16'(miss_depth));
        for (logic [9:0] address = REG_CYCLES_LO; address <= REG_FILLS_HI; address++) begin
            reg_check(address, 16'h0000);
        end
        check_descriptors();
    endtask

    task automatic test_registers();
        logic [15:0] value;
        logic [2:0]  subsets [$];
        logic [2:0]  planes;

        read_latency_min = 10;
        read_latency_max = 30;
        start_run();
        list_unmapped();

        // Reset values
        check_reset_values();
        foreach (unmapped_addresses[index]) begin
            reg_check(unmapped_addresses[index], 16'h0000);
        end

        // Descriptor storage, three patterns
        for (int round = 0; round < 3; round++) begin
            for (int plane = 0; plane < 3; plane++) begin
                for (int index = 0; index < DESC_REGS; index++) begin
                    case (round)
                        0:       value = 16'hFFFF;
                        1:       value = 16'(bench::random_word());
                        default: value = ~desc_written[plane][index];
                    endcase
                    reg_write(bench::desc_address(plane, index), value);
                end
            end
            check_descriptors();
        end

        // Unmapped writes land nowhere
        foreach (unmapped_addresses[index]) begin
            reg_write(unmapped_addresses[index], 16'hFFFF);
        end
        check_descriptors();
        foreach (unmapped_addresses[index]) begin
            reg_check(unmapped_addresses[index], 16'h0000);
        end

        // Control and read-only registers
        reg_write(REG_CTRL, 16'hFFFE);
        reg_check(REG_CTRL, 16'h001E);
        reg_write(REG_CTRL, 16'h0000);
        reg_check(REG_CTRL, 16'h0000);
        reg_write(REG_STATUS, 16'hFFFF);
        status_check(16'h0000);
        for (logic [9:0] address = REG_VERSION; address <= REG_FILLS_HI; address++) begin
            reg_write(address, 16'hFFFF);
        end
        reg_check(REG_VERSION, VERSION_VALUE);
        reg_check(REG_CONFIG, 16'(miss_depth));
        for (logic [9:0] address = REG_CYCLES_LO; address <= REG_FILLS_HI; address++) begin
            reg_check(address, 16'h0000);
        end

        // No plane enabled gives DONE at once
        run_frame(3'b000, 1'b1);
        reg_write(REG_STATUS, 16'hFFFD);
        status_check(STATUS_DONE);
        reg_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, 3'b000));
        reg_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b1, 3'b000));
        clear_done();
        status_check(16'h0000);

        // Plane subsets of a small case
        bench::load_case(case_dir, case_for("small"));
        write_case_descriptors();
        subsets = '{3'b001, 3'b110, 3'b101, 3'b010};
        foreach (subsets[index]) begin
            planes = subsets[index] & bench::case_planes();
            if (planes == 3'b000) begin
                continue;
            end
            run_frame(planes, 1'(index));
            clear_done();
        end

        frame_end_races();
        busy_checks();
    endtask

    // ------------------------------------------------------------------------
    // Register writes as a frame ends
    // ------------------------------------------------------------------------

    localparam int RACE_POINTS = 24;

    // The frame's last write response is released a set number of core
    // cycles (the sweep point) after a fixed reg_clk edge, and the racing
    // write follows that edge at a fixed time. The ports do not show the
    // cycle in which the core performs the write, so the sweep checks that
    // each outcome changes once and that both outcomes occur.
    task automatic frame_end_race(input bit descriptor_write, input int offset, output logic [15:0] outcome);
        logic [9:0]  address;
        logic [15:0] data;
        logic [15:0] unused;
        bit          completed;

        address = descriptor_write ? bench::desc_address(2, SRC_WIDTH) : REG_STATUS;
        data    = descriptor_write ? 16'(16'h0100 + offset) : (STATUS_DONE | STATUS_WR_ERR);
        bench::prepare_frame(3'b001);
        if (done_model || read_error_model || write_error_model) begin
            reg_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
        end
        last_response_held  = 1;
        last_response_error = !descriptor_write;
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, 1'b1, 3'b001));
        while (bench::frame_bytes_left() != 0) begin
            @(posedge core_clk);
        end
        repeat (20) begin
            @(posedge core_clk);
        end

        // The request rises 61 ns (8.2 core cycles) after the fork. irq
        // follows the outcome, which the model learns only from the read below.
        irq_hold++;
        @(posedge reg_clk);
        #(1.0);
        fork
            begin
                #(2 * REG_PERIOD);
                register_transfer(1'b1, address, data, unused, completed);
            end
            begin
                repeat (offset) begin
                    @(posedge core_clk);
                end
                last_response_held = 0;
            end
        join
        wait_frame_complete();
        last_response_error = 0;
        #(STATUS_WAIT);
        reg_read(address, outcome);
        if (descriptor_write) begin
            if (outcome !== (data & DESC_READ_MASK[SRC_WIDTH]) && outcome !== desc_written[2][SRC_WIDTH]) begin
                bench::fail($sformatf("descriptor written as the frame ended reads %04x, neither %04x nor %04x",
                                      outcome, desc_written[2][SRC_WIDTH], data & DESC_READ_MASK[SRC_WIDTH]));
            end
            desc_written[2][SRC_WIDTH] = outcome;
        end else begin
            done_model = outcome[1];
            write_error_model = outcome[3];
            done_certain_time = $realtime;
            write_error_certain_time = $realtime;
            if (outcome[0] !== 1'b0 || outcome[2] !== read_error_model) begin
                bench::fail($sformatf("STATUS %04x after a frame ended with a W1C of DONE and WR_ERR", outcome));
            end
        end
        irq_hold--;
        bench::irq_settle(3 * REG_PERIOD + 1.0);
        if (bench::missing_bytes() != 0) begin
            bench::fail($sformatf("%0d expected bytes never written", bench::missing_bytes()));
        end
        check_counters();
    endtask

    // A later frame end keeps DONE and WR_ERR set and the descriptor unchanged
    task automatic frame_end_races();
        logic [15:0] outcome;
        bit          done_seen [2];
        bit          error_seen [2];
        bit          applied_seen [2];
        bit          done_before;
        bit          error_before;
        bit          applied_before;
        int          done_from;
        int          error_from;
        int          ignored_from;

        done_from = -1;
        error_from = -1;
        ignored_from = -1;
        done_seen = '{0, 0};
        error_seen = '{0, 0};
        applied_seen = '{0, 0};
        done_before = 0;
        error_before = 0;
        applied_before = 1;
        for (int offset = 0; offset < RACE_POINTS; offset++) begin
            frame_end_race(1'b0, offset, outcome);
            if (outcome[1] && !done_before) begin
                done_from = offset;
            end
            if (outcome[3] && !error_before) begin
                error_from = offset;
            end
            if (done_before && !outcome[1]) begin
                bench::fail($sformatf("W1C cleared DONE at sweep point %0d, but not at an earlier point", offset));
            end
            if (error_before && !outcome[3]) begin
                bench::fail($sformatf("W1C cleared WR_ERR at sweep point %0d, but not at an earlier point", offset));
            end
            done_before = outcome[1];
            error_before = outcome[3];
            done_seen[outcome[1]] = 1;
            error_seen[outcome[3]] = 1;

            frame_end_race(1'b1, offset, outcome);
            if (outcome != 16'(16'h0100 + offset) && applied_before) begin
                ignored_from = offset;
            end
            if (!applied_before && outcome == 16'(16'h0100 + offset)) begin
                bench::fail($sformatf("descriptor write taken at sweep point %0d, but ignored at an earlier point", offset));
            end
            applied_before = outcome == 16'(16'h0100 + offset);
            applied_seen[applied_before] = 1;
        end
        $display("frame end sweep: DONE kept from point %0d, WR_ERR from %0d, descriptor write ignored from %0d",
                 done_from, error_from, ignored_from);
        if (!done_seen[0] || !done_seen[1] || !error_seen[0] || !error_seen[1] || !applied_seen[0] || !applied_seen[1]) begin
            bench::fail("the frame end sweep does not reach both outcomes of each write");
        end
        reg_write(bench::desc_address(2, SRC_WIDTH), case_desc[2][SRC_WIDTH]);
        clear_done();
    endtask

    // Register behaviour while a frame runs, held by the write channels. The
    // frame starts with DONE still set from a frame with no plane.
    task automatic busy_checks();
        logic [15:0] saved [3][DESC_REGS];
        logic [2:0]  planes;

        run_frame(3'b000, 1'b0);
        planes = bench::case_planes();
        bench::prepare_frame(planes);
        write_channels_held = 1;
        hold_at_plane_change = 1;
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, 1'b1, planes));
        #(STATUS_WAIT);
        status_check(STATUS_BUSY | STATUS_DONE);
        reg_write(REG_STATUS, STATUS_DONE);
        status_check(STATUS_BUSY);

        // Descriptors and START are ignored while BUSY
        saved = desc_written;
        for (int plane = 0; plane < 3; plane++) begin
            for (int index = 0; index < DESC_REGS; index++) begin
                reg_write(bench::desc_address(plane, index), ~saved[plane][index]);
            end
        end
        check_descriptors();
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, 1'b1, planes));

        // IRQ_EN stays writable, PLANE_EN does not
        reg_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, ~planes));
        reg_check(REG_CTRL, bench::ctrl_value(1'b0, irq_enable_model, plane_enable_model));
        reg_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b1, ~planes));
        reg_check(REG_CTRL, bench::ctrl_value(1'b0, irq_enable_model, plane_enable_model));

        // Step through the planes, reading STATUS in each
        while (!frame_complete) begin
            write_channels_held = 0;
            wait (write_channels_held || frame_complete);
            if (frame_complete) begin
                break;
            end
            #(STATUS_WAIT);
            status_check(STATUS_BUSY);
        end
        hold_at_plane_change = 0;
        wait_frame_complete();
        check_frame_end();
        check_descriptors();
        clear_done();
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    localparam logic [15:0] SWEEP_CTRL  = 16'h000A;
    localparam logic [15:0] SWEEP_VALUE = 16'h1230;

    // Inputs toggle at random before the first reset
    task automatic random_start();
        chaos_inputs = 1;
        repeat (40) begin
            @(posedge reg_clk);
        end
        #(0.001 * real'(bench::random_range(0, 19999)));
    endtask

    // One point of a reset sweep across a register transfer
    task automatic sweep_point(input bit write, input bit core, input int offset, input realtime phase);
        logic [9:0]  address;
        logic [15:0] value;
        bit          completed;
        bit          acknowledged;
        realtime     released;
        logic [15:0] stored;

        address = write ? bench::desc_address(0, DST_STRIDE) : REG_CTRL;
        reg_write(REG_CTRL, SWEEP_CTRL);
        reg_write(bench::desc_address(0, DST_STRIDE), 16'h0000);
        fork
            register_transfer(write, address, SWEEP_VALUE, value, completed);
            begin
                wait (reg_req === 1'b1);
                repeat (offset) begin
                    @(posedge reg_clk);
                end
                #(phase);
                apply_reset(core, !core);
                released = $realtime;
            end
        join

        // A transfer that the master saw acknowledged while the core was in
        // reset was acknowledged by edge 3 and performed before the reset
        acknowledged = ack_time < released;

        // Outcome
        if (core) begin
            if (!completed) begin
                bench::fail("transfer across a core reset did not complete");
            end
            if (write) begin
                reg_read(address, stored);
                if (stored !== (acknowledged ? 16'h0000 : SWEEP_VALUE)) begin
                    bench::fail($sformatf("core reset at offset %0d: written register reads %04x, acknowledged %0b",
                                          offset, stored, acknowledged));
                end
            end else if (value !== (acknowledged ? SWEEP_CTRL : bench::ctrl_value(1'b0, 1'b0, 3'b111))) begin
                bench::fail($sformatf("core reset at offset %0d: read returned %04x, acknowledged %0b",
                                      offset, value, acknowledged));
            end
        end else begin
            reg_check(REG_VERSION, VERSION_VALUE);
            reg_read(bench::desc_address(0, DST_STRIDE), stored);
            if (write && stored !== SWEEP_VALUE && (completed || stored !== 16'h0000)) begin
                bench::fail($sformatf("reg reset at offset %0d: written register reads %04x, completed %0b",
                                      offset, stored, completed));
            end
            if (!write && stored !== 16'h0000) begin
                bench::fail($sformatf("reg reset at offset %0d: untouched register reads %04x", offset, stored));
            end
            if (write) begin
                desc_written[0][DST_STRIDE] = stored;
            end
            reg_check(REG_CTRL, SWEEP_CTRL);
        end
    endtask

    task automatic test_resets();
        logic [15:0] value;
        int          handshake;
        realtime     start;
        int          written;

        read_latency_min = 10;
        read_latency_max = 40;
        reset_readies_random = 1;
        random_start();

        // Both together, then an access in the first cycle
        apply_reset(1'b1, 1'b1);
        reg_check(REG_VERSION, VERSION_VALUE);
        reg_read(REG_CONFIG, value);
        miss_depth = int'(value[7:0]);
        check_reset_values();

        // Core reset alone, then START with no plane in the first cycle
        bench::load_case(case_dir, case_for("small"));
        write_case_descriptors();
        apply_reset(1'b1, 1'b0);
        bench::prepare_frame(3'b000);
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, 1'b1, 3'b000));
        #(STATUS_WAIT);
        status_check(STATUS_DONE);
        check_descriptors();

        // Core reset alone, then a read in the first cycle
        apply_reset(1'b1, 1'b0);
        reg_check(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, 3'b111));
        status_check(16'h0000);

        // Reg reset alone keeps the core registers, then START in the first cycle
        write_case_descriptors();
        apply_reset(1'b0, 1'b1);
        start_frame(bench::case_planes(), 1'b1);
        wait_frame_complete();
        check_frame_end();
        apply_reset(1'b0, 1'b1);
        status_check(STATUS_DONE);
        check_descriptors();
        clear_done();

        // Both together, then START in the first cycle
        apply_reset(1'b1, 1'b1);
        bench::prepare_frame(3'b000);
        reg_write(REG_CTRL, bench::ctrl_value(1'b1, 1'b0, 3'b000));
        #(STATUS_WAIT);
        status_check(STATUS_DONE);
        clear_done();

        // Core reset in mid-traffic, then a full frame
        write_case_descriptors();
        start_frame(bench::case_planes(), 1'b1);
        written = bench::random_range(1, frame_samples / 2);
        while (frame_active && frame_samples - bytes_left[0] - bytes_left[1] - bytes_left[2] < written) begin
            @(posedge core_clk);
        end
        #(0.001 * real'(bench::random_range(0, 7000)));
        apply_reset(1'b1, 1'b0);
        status_check(16'h0000);
        check_descriptors();
        write_case_descriptors();
        run_frame(bench::case_planes(), 1'b1);
        clear_done();

        // Reg reset in mid-traffic with a read in flight, and the frame completes
        start_frame(bench::case_planes(), 1'b1);
        written = bench::random_range(1, frame_samples / 3);
        while (frame_active && frame_samples - bytes_left[0] - bytes_left[1] - bytes_left[2] < written) begin
            @(posedge core_clk);
        end
        fork
            begin
                bit completed;
                register_transfer(1'b0, REG_STATUS, 16'h0000, value, completed);
            end
            begin
                wait (reg_req === 1'b1);
                repeat (bench::random_range(0, 3)) begin
                    @(posedge reg_clk);
                end
                #(0.001 * real'(bench::random_range(0, 19999)));
                apply_reset(1'b0, 1'b1);
            end
        join
        reg_check(REG_CTRL, bench::ctrl_value(1'b0, irq_enable_model, plane_enable_model));
        wait_frame_complete();
        check_frame_end();
        clear_done();

        // Handshake length, for the sweeps
        start = $realtime;
        reg_read(REG_VERSION, value);
        handshake = int'(($realtime - start) / REG_PERIOD) + 2;

        // Core reset in each reg_clk cycle of a transfer
        for (int offset = 0; offset <= handshake; offset++) begin
            sweep_point(1'b1, 1'b1, offset, 3.0 + 0.001 * real'(bench::random_range(0, 6000)));
            sweep_point(1'b0, 1'b1, offset, 11.0 + 0.001 * real'(bench::random_range(0, 6000)));
        end

        // Reg reset in each reg_clk cycle of a transfer
        for (int offset = 0; offset <= handshake; offset++) begin
            sweep_point(1'b1, 1'b0, offset, 0.001 * real'(bench::random_range(0, 19999)));
            sweep_point(1'b0, 1'b0, offset, 0.001 * real'(bench::random_range(0, 19999)));
        end

        // A full frame after all that
        write_case_descriptors();
        run_frame(bench::case_planes(), 1'b1);
        clear_done();

        // Reset synchronizers bypassed by scan_mode, with scan_en low as in a capture cycle
        scan_mode = 1'b1;
        apply_reset(1'b1, 1'b1);
        check_reset_values();
        write_case_descriptors();
        run_frame(bench::case_planes(), 1'b1);
        clear_done();
        apply_reset(1'b1, 1'b1);
        scan_mode = 1'b0;
        reg_check(REG_VERSION, VERSION_VALUE);
    endtask

    // ------------------------------------------------------------------------
    // Random descriptors and meshes
    // ------------------------------------------------------------------------

    task automatic test_random();
        logic [2:0] planes;
        read_latency_min   = bench::random_range(1, 40);
        read_latency_max   = read_latency_min + bench::random_range(0, 60);
        arready_percent    = bench::random_range(40, 100);
        rvalid_gap_percent = bench::random_range(0, 40);
        awready_percent    = bench::random_range(40, 100);
        wready_percent     = bench::random_range(40, 100);
        bvalid_delay_min   = bench::random_range(0, 4);
        bvalid_delay_max   = bvalid_delay_min + bench::random_range(0, 30);
        write_order        = bench::random_range(WRITE_ANY_ORDER, WRITE_ADDRESS_FIRST);
        start_run();
        for (int frame = 0; frame < 4; frame++) begin
            bench::build_random_case();
            write_case_descriptors();
            planes = 3'(bench::random_range(1, 7));
            run_frame(planes, 1'(bench::random_range(0, 1)));
            clear_done();
        end
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    initial begin
        real period;
        real watchdog;

        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period = period;
        end
        if ($value$plusargs("watchdog_us=%f", watchdog)) begin
            watchdog_us = watchdog;
        end
        bench::random_seed(32'(seed));
        bench::fabric_defaults();
        done_window = 16 * core_period + 4 * REG_PERIOD;
        reg_phase = 0.001 * real'(bench::random_range(0, 19999));
        $display("run %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, core_period, REG_PERIOD);

        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(reg_phase);
                forever begin
                    #(REG_PERIOD / 2.0);
                    reg_clk = ~reg_clk;
                end
            end
            begin
                #(watchdog_us * 1000.0);
                bench::fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
                $finish;
            end
        join_none

        case (test_name)
            "workload":  test_workload();
            "stalls":    test_stalls();
            "gapless":   begin
                             read_latency_min = 40;
                             read_latency_max = 40;
                             bvalid_delay_min = 1;
                             bvalid_delay_max = 1;
                             test_case_frame("gap15");
                             run_case("resident");
                         end
            "errors":    test_errors();
            "edges":     begin
                             write_order        = WRITE_ADDRESS_FIRST;
                             read_latency_min   = 20;
                             read_latency_max   = 60;
                             arready_percent    = 80;
                             rvalid_gap_percent = 10;
                             awready_percent    = 85;
                             wready_percent     = 85;
                             bvalid_delay_max   = 10;
                             test_case_frame("edges");
                             run_case("hazards");
                         end
            "wide":      test_wide();
            "rotate90":  begin
                             write_order        = WRITE_DATA_FIRST;
                             rvalid_gap_percent = 5;
                             test_case_frame("rotate90");
                         end
            "missheavy": test_missheavy();
            "registers": test_registers();
            "resets":    test_resets();
            "random":    test_random();
            default:     bench::fail($sformatf("unknown test %s", test_name));
        endcase

        // Quiet tail, in which the idle check catches late traffic
        repeat (200) begin
            @(posedge core_clk);
        end
        $display("%0d write bursts, %0d of them with all data ahead of the address", write_bursts, data_first_bursts);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    end

endmodule
