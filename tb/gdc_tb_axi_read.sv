// ============================================================================
// gdc_tb_axi_read.sv  AXI4 read slave with source and mesh memory
// ============================================================================

module gdc_tb_axi_read (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [31:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic         arvalid,
    output logic         arready,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready
);

    timeunit 1ns;
    timeprecision 1ps;

    import gdc_tb_pkg::*;

    typedef struct {
        logic [31:0] address;
        int          beats;
        longint      due;
        bit          fill;
    } read_burst_t;

    read_burst_t  bursts [$];
    int           beat_index      = 0;
    longint       cycle           = 0;
    longint       last_due        = 0;
    bit           request_held    = 0;
    logic [31:0]  held_address    = '0;
    logic [7:0]   held_length     = '0;
    bit           beat_held       = 0;
    bit           beat_taken      = 0;
    int           fills_open      = 0;
    int           mesh_beats_open = 0;
    int           ready_low       = 0;
    int           beat_wait       = 0;
    int           since_mesh_beat = 0;
    int           since_release   = 0;
    int           mesh_run        = 0;
    bit           first_error     = 0;
    logic         next_arready    = 1'b0;
    logic         next_rvalid     = 1'b0;
    logic [127:0] next_rdata      = '0;
    logic [1:0]   next_rresp      = 2'b00;
    logic         next_rlast      = 1'b0;

    initial begin
        arready = 1'b0;
        rvalid  = 1'b0;
        rlast   = 1'b0;
        rresp   = 2'b00;
        rdata   = '0;
    end

    // ------------------------------------------------------------------------
    // Beat contents
    // ------------------------------------------------------------------------

    function automatic logic [127:0] beat_data(logic [31:0] address);
        logic [127:0] data;
        data = '0;
        if (address >= SOURCE_WINDOW_BASE && address <= SOURCE_WINDOW_LAST) begin
            for (int lane = 0; lane < 16; lane++) begin
                data[8 * lane +: 8] = bench::source_pixel(address + 32'(lane));
            end
        end else begin
            for (int word = 0; word < 4; word++) begin
                data[32 * word +: 32] = bench::mesh_word(address + 32'(4 * word));
            end
        end
        return data;
    endfunction

    function automatic logic [127:0] random_beat();
        return {bench::random_word(), bench::random_word(), bench::random_word(), bench::random_word()};
    endfunction

    // ------------------------------------------------------------------------
    // Address and data channels
    // ------------------------------------------------------------------------

    // Outputs are sampled on the rising edge and driven on the falling edge,
    // clear of any race with the design's gated clocks.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bursts.delete();
            read_bursts_open = 0;
            beat_index   = 0;
            request_held = 0;
            beat_held    = 0;
            fills_open   = 0;
            mesh_beats_open = 0;
            ready_low    = 0;
            beat_wait    = 0;
            since_release = 0;
            rvalid       = 1'b0;
            rlast        = 1'b0;
            rresp        = 2'b00;
            next_rvalid  = 1'b0;
            next_arready = 1'b0;
        end else if (!chaos_inputs && checks_armed) begin
            cycle++;
            since_release++;

            // rready stays low only while a beat waits its turn: a fill beat for
            // two cycles (a released split pair's two reads), a mesh beat for
            // three, and a fill beat behind a mesh beat until the staging
            // register is free
            if (since_release > 4) begin
                ready_low = (rready !== 1'b1) ? ready_low + 1 : 0;
                beat_wait = (rvalid && rready !== 1'b1) ? beat_wait + 1 : 0;
                if (ready_low > 4) begin
                    bench::fail($sformatf("rd_axi_rready low for %0d cycles", ready_low));
                end
                if (bursts.size() > 0 && beat_wait > (!bursts[0].fill ? 3 : (since_mesh_beat <= 4) ? 4 : 2)) begin
                    bench::fail($sformatf("%s beat held by rd_axi_rready for %0d cycles",
                                          bursts[0].fill ? "fill" : "mesh", beat_wait));
                end
            end
            since_mesh_beat++;

            // Address handshake
            if (request_held && (arvalid !== 1'b1 || araddr !== held_address || arlen !== held_length)) begin
                bench::fail($sformatf("read request at %08x changed or withdrawn before arready", held_address));
            end
            if (arvalid && arready) begin
                read_burst_t burst;
                burst.address = araddr;
                burst.beats   = int'(arlen) + 1;
                burst.fill    = araddr >= SOURCE_WINDOW_BASE && araddr <= SOURCE_WINDOW_LAST;
                burst.due     = cycle + longint'(bench::random_range(read_latency_min, read_latency_max));
                if (burst.due < last_due) begin
                    burst.due = last_due;
                end
                last_due = burst.due;
                bench::accept_read_burst(araddr, burst.beats);
                if (burst.fill) begin
                    foreach (bursts[index]) begin
                        if (bursts[index].fill && bursts[index].address == araddr) begin
                            bench::fail($sformatf("line %08x fetched again while its fill is outstanding", araddr));
                        end
                    end
                    fills_open++;
                    if (fills_open > peak_fills_open) begin
                        peak_fills_open = fills_open;
                    end
                    if (miss_depth > 0 && fills_open > miss_depth) begin
                        bench::fail($sformatf("%0d line fills outstanding, MISS_DEPTH is %0d", fills_open, miss_depth));
                    end
                end else begin
                    mesh_beats_open += burst.beats;
                    if (mesh_beats_open > 64) begin
                        bench::fail($sformatf("%0d mesh beats outstanding", mesh_beats_open));
                    end
                end
                bursts.push_back(burst);
                read_bursts_open++;
            end
            request_held = arvalid && !arready;
            held_address = araddr;
            held_length  = arlen;

            // Mesh beats taken while rvalid stays high
            if (!rvalid || bursts.size() == 0 || bursts[0].fill) begin
                mesh_run = 0;
            end else if (rready) begin
                mesh_run++;
            end
            if (mesh_run > longest_mesh_run) begin
                longest_mesh_run = mesh_run;
            end

            // Data handshake
            beat_taken = rvalid && rready;
            beat_held  = rvalid && !rready;
            if (beat_taken) begin
                last_progress = core_cycle;
                if (rresp != 2'b00) begin
                    bench::note_read_error();
                end
                if (!bursts[0].fill) begin
                    mesh_beats_open--;
                    since_mesh_beat = 0;
                end
                beat_index++;
                if (beat_index == bursts[0].beats) begin
                    if (bursts[0].fill) begin
                        fills_open--;
                    end
                    void'(bursts.pop_front());
                    read_bursts_open--;
                    beat_index = 0;
                end
            end

            if (!frame_active) begin
                first_error = 0;
            end

            // Next beat and address ready
            if (!beat_held) begin
                if (bursts.size() > 0 && bursts[0].due <= cycle && !bench::random_chance(rvalid_gap_percent)) begin
                    next_rvalid = 1'b1;
                    next_rdata  = beat_data(bursts[0].address + 32'(16 * beat_index));
                    next_rlast  = beat_index == bursts[0].beats - 1;
                    next_rresp  = 2'b00;
                    if (rresp_error_first && !first_error) begin
                        next_rresp = bench::error_response();
                        first_error = 1;
                    end else if (bench::random_chance(rresp_error_percent)) begin
                        next_rresp = bench::error_response();
                    end
                end else begin
                    next_rvalid = 1'b0;
                    next_rdata  = random_beat();
                    next_rlast  = bench::random_chance(50);
                    next_rresp  = 2'(bench::random_word());
                end
            end
            next_arready = bench::random_chance(arready_percent);
        end
    end

    always @(negedge clock) begin
        if (!reset_n) begin
            rvalid  = 1'b0;
            arready = reset_readies_random ? bench::random_chance(50) : 1'b0;
        end else if (chaos_inputs) begin
            arready = bench::random_chance(50);
            rvalid  = bench::random_chance(50);
            rlast   = bench::random_chance(50);
            rresp   = 2'(bench::random_word());
            rdata   = random_beat();
        end else if (!checks_armed) begin
            arready = 1'b0;
            rvalid  = 1'b0;
        end else begin
            arready = next_arready;
            rvalid  = next_rvalid;
            rdata   = next_rdata;
            rresp   = next_rresp;
            rlast   = next_rlast;
        end
    end

endmodule
