// ============================================================================
// tarqeq_gdc_reset_tb.sv  Core reset while a read request waits in the block
// ============================================================================
//
// A directed bench at the ports of tarqeq_gdc, beside the self-checking
// bench. It starts a frame with rd_axi_arready held low, so the frame's first
// read (the plane's first mesh burst) stays on the read address channel. The
// plane has two mesh rows, so the mesh fetch's burst for the second row then
// waits inside the block behind the held one. The bench asserts core_rst_n in
// that state and checks, at the ports, the rules of the Tarqeq-GDC Interface
// Specification, section Core reset: while core_rst_n is low the AXI valid
// outputs are low, and after the release they stay low until a frame is
// started. A second START then must issue the mesh burst again, which shows
// that the monitor sees a read request once one is due.
//
// The AXI read data channel returns nothing and the write channels are never
// ready, so no frame completes; none needs to.
//
// Plusargs: +test=reset_request, +period_ns=N (core_clk period, default
// 7.407), +reset_offset_ps=N (core_rst_n falls N ps after a rising core_clk
// edge, default 2500).

module tarqeq_gdc_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime REG_PERIOD     = 20.0;
    localparam realtime RESET_LENGTH   = 120.0;
    localparam realtime DRIVE_DELAY    = 1.0;
    localparam int      ACK_LIMIT      = 40;
    localparam int      AR_LIMIT       = 200;
    localparam int      HOLD_CYCLES    = 8;
    localparam int      QUIET_CYCLES   = 64;

    // Register map and the plane 0 descriptor: a 64 x 16 source, a 32 x 8
    // destination and a mesh of two rows of two vertices (one beat a row)
    localparam logic [9:0]  REG_CTRL    = 10'h000;
    localparam logic [9:0]  REG_STATUS  = 10'h001;
    localparam logic [9:0]  REG_VERSION = 10'h002;
    localparam logic [9:0]  REG_PLANE0  = 10'h010;
    localparam logic [31:0] MESH_BASE   = 32'h0100_0000;
    localparam logic [15:0] PLANE0_DESC [13] = '{
        16'h0000, 16'h2000, 16'h0040, 16'h0040, 16'h0010,
        16'h0000, 16'h4000, 16'h0020, 16'h0020, 16'h0008,
        MESH_BASE[15:0], MESH_BASE[31:16], 16'h0010
    };
    // CTRL: START, IRQ_EN 0, PLANE_EN 001
    localparam logic [15:0] CTRL_START_Y = 16'h0005;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------

    realtime core_period  = 7.407;
    realtime reset_offset = 2.5;
    string   test_name    = "reset_request";
    int      error_count  = 0;

    logic core_clk   = 1'b0;
    logic reg_clk    = 1'b0;
    logic core_rst_n = 1'b1;
    logic reg_rst_n  = 1'b1;

    wire  [31:0]  rd_axi_araddr;
    wire  [7:0]   rd_axi_arlen;
    wire          rd_axi_arvalid;
    logic         rd_axi_arready = 1'b0;
    wire          rd_axi_rready;
    wire  [31:0]  wr_axi_awaddr;
    wire  [7:0]   wr_axi_awlen;
    wire          wr_axi_awvalid;
    wire  [127:0] wr_axi_wdata;
    wire  [15:0]  wr_axi_wstrb;
    wire          wr_axi_wlast;
    wire          wr_axi_wvalid;
    wire          wr_axi_bready;
    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [9:0]   reg_addr  = '0;
    logic [15:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [15:0]  reg_rdata;
    wire          irq;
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
        .rd_axi_rdata   (128'd0),
        .rd_axi_rresp   (2'b00),
        .rd_axi_rlast   (1'b0),
        .rd_axi_rvalid  (1'b0),
        .rd_axi_rready  (rd_axi_rready),
        .wr_axi_awaddr  (wr_axi_awaddr),
        .wr_axi_awlen   (wr_axi_awlen),
        .wr_axi_awvalid (wr_axi_awvalid),
        .wr_axi_awready (1'b0),
        .wr_axi_wdata   (wr_axi_wdata),
        .wr_axi_wstrb   (wr_axi_wstrb),
        .wr_axi_wlast   (wr_axi_wlast),
        .wr_axi_wvalid  (wr_axi_wvalid),
        .wr_axi_wready  (1'b0),
        .wr_axi_bresp   (2'b00),
        .wr_axi_bvalid  (1'b0),
        .wr_axi_bready  (wr_axi_bready),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .irq            (irq),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    function automatic void fail(string message);
        error_count++;
        $display("BENCH FAIL %s at %t: %s", test_name, $realtime, message);
    endfunction

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------

    // Outputs change on rising core_clk edges and are judged at falling ones,
    // from the first falling edge after the first rising edge in reset
    bit      armed         = 0;
    bit      reset_edge    = 0;
    bit      frame_started = 0;
    longint  core_cycle    = 0;
    int      requests_seen = 0;
    bit          request_noted = 0;
    logic [31:0] noted_address;
    logic [7:0]  noted_length;

    always @(posedge core_clk) begin
        core_cycle++;
        if (!core_rst_n) begin
            reset_edge = 1;
        end
    end

    always @(negedge core_clk) begin
        if (!core_rst_n && reset_edge) begin
            armed = 1;
        end
        if (armed) begin
            if ($isunknown({rd_axi_arvalid, wr_axi_awvalid, wr_axi_wvalid})) begin
                fail("an AXI valid output is unknown");
            end
            if (!core_rst_n && (rd_axi_arvalid !== 1'b0 || wr_axi_awvalid !== 1'b0 || wr_axi_wvalid !== 1'b0)) begin
                fail($sformatf("AXI valid output high during core reset (arvalid %b awvalid %b wvalid %b)",
                               rd_axi_arvalid, wr_axi_awvalid, wr_axi_wvalid));
            end
            if (core_rst_n && !frame_started && rd_axi_arvalid === 1'b1) begin
                fail($sformatf("read request at %08x, length %0d, with no frame started since the core reset",
                               rd_axi_araddr, rd_axi_arlen));
            end
            if (core_rst_n && !frame_started && (wr_axi_awvalid === 1'b1 || wr_axi_wvalid === 1'b1)) begin
                fail($sformatf("write request (awvalid %b wvalid %b) with no frame started since the core reset",
                               wr_axi_awvalid, wr_axi_wvalid));
            end
            if (wr_axi_wvalid === 1'b1) begin
                fail("write data, but no read data was returned");
            end
            if (rd_axi_arvalid === 1'b1) begin
                requests_seen++;
                if (!request_noted) begin
                    request_noted  = 1;
                    noted_address  = rd_axi_araddr;
                    noted_length   = rd_axi_arlen;
                end
            end
        end
    end

    // A core reset abandons the frame
    always @(negedge core_rst_n) begin
        frame_started = 0;
    end

    // ------------------------------------------------------------------------
    // Register master
    // ------------------------------------------------------------------------

    task automatic reg_transfer(input bit write, input logic [9:0] address, input logic [15:0] data,
                                output logic [15:0] read_data);
        int waited;
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > ACK_LIMIT) begin
                fail($sformatf("no reg_ack within %0d reg_clk cycles for address %03x", ACK_LIMIT, address));
                $finish;
            end
        end while (reg_ack !== 1'b1);
        read_data = reg_rdata;
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > ACK_LIMIT) begin
                fail($sformatf("reg_ack high for %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
                $finish;
            end
        end while (reg_ack !== 1'b0);
    endtask

    task automatic reg_write(input logic [9:0] address, input logic [15:0] data);
        logic [15:0] unused;
        reg_transfer(1'b1, address, data, unused);
    endtask

    task automatic reg_check(input logic [9:0] address, input logic [15:0] mask, input logic [15:0] expected);
        logic [15:0] value;
        reg_transfer(1'b0, address, 16'h0000, value);
        if ((value & mask) !== expected) begin
            fail($sformatf("register %03x reads %04x, expected %04x under mask %04x", address, value, expected, mask));
        end
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count) begin
            @(posedge core_clk);
        end
    endtask

    task automatic apply_reset(input bit regs);
        core_rst_n = 1'b0;
        if (regs) begin
            reg_rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
    endtask

    // START for plane 0, then the first read request, noted by the monitor,
    // must be the one-beat mesh burst at MESH_BASE
    task automatic start_and_expect_mesh_burst();
        int waited;
        frame_started = 1;
        request_noted = 0;
        reg_write(REG_CTRL, CTRL_START_Y);
        waited = 0;
        while (!request_noted) begin
            @(negedge core_clk);
            waited++;
            if (waited > AR_LIMIT) begin
                fail($sformatf("no read request within %0d core cycles of the START write", AR_LIMIT));
                return;
            end
        end
        if (noted_address !== MESH_BASE || noted_length !== 8'd0) begin
            fail($sformatf("first read is at %08x, length %0d, expected the one-beat mesh burst at %08x",
                           noted_address, noted_length, MESH_BASE));
        end
    endtask

    initial begin
        real    period;
        int     offset_ps;
        int     seen;

        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period = period;
        end
        if ($value$plusargs("reset_offset_ps=%d", offset_ps)) begin
            reset_offset = 0.001 * real'(offset_ps);
        end
        if (test_name != "reset_request") begin
            fail($sformatf("unknown test %s", test_name));
            $finish;
        end
        $display("run %s, core_clk %0.3f ns, reg_clk %0.1f ns", test_name, core_period, REG_PERIOD);

        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(REG_PERIOD / 4.0);
                forever begin
                    #(REG_PERIOD / 2.0);
                    reg_clk = ~reg_clk;
                end
            end
            begin
                #(200_000.0);
                fail("watchdog: run not finished after 200 us");
                $finish;
            end
        join_none

        // Power-up reset, then the descriptor of plane 0
        #(1.0);
        apply_reset(1'b1);
        reg_check(REG_VERSION, 16'hFF00, 16'h0100);
        for (int index = 0; index < 13; index++) begin
            reg_write(REG_PLANE0 + 10'(index), PLANE0_DESC[index]);
        end

        // The first mesh burst is held on the address channel; the second
        // row's burst waits behind it
        start_and_expect_mesh_burst();
        core_cycles(HOLD_CYCLES);
        #(reset_offset);
        if (rd_axi_arvalid !== 1'b1 || rd_axi_araddr !== MESH_BASE) begin
            fail($sformatf("the mesh burst at %08x was not held (arvalid %b, araddr %08x)",
                           MESH_BASE, rd_axi_arvalid, rd_axi_araddr));
        end

        // Core reset with the request waiting, and a quiet read channel after
        // the release, with arready high so that any request would be taken
        apply_reset(1'b0);
        rd_axi_arready = 1'b1;
        seen = requests_seen;
        core_cycles(QUIET_CYCLES);
        reg_check(REG_STATUS, 16'h000F, 16'h0000);
        reg_check(REG_PLANE0 + 10'd10, 16'hFFFF, 16'h0000);
        if (requests_seen != seen) begin
            fail($sformatf("%0d core cycles with a read request after the core reset", requests_seen - seen));
        end

        // A new START issues the mesh burst again
        for (int index = 0; index < 13; index++) begin
            reg_write(REG_PLANE0 + 10'(index), PLANE0_DESC[index]);
        end
        start_and_expect_mesh_burst();
        core_cycles(QUIET_CYCLES);

        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    end

endmodule
