// ============================================================================
// gdc_tb_axi_write.sv  AXI4 write slave with destination scoreboard
// ============================================================================

module gdc_tb_axi_write (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [31:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic         awvalid,
    output logic         awready,
    input  logic [127:0] wdata,
    input  logic [15:0]  wstrb,
    input  logic         wlast,
    input  logic         wvalid,
    output logic         wready,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready
);

    timeunit 1ns;
    timeprecision 1ps;

    import gdc_tb_pkg::*;

    typedef struct {
        logic [31:0] address;
        int          beats;
        int          plane;
    } write_burst_t;

    typedef struct {
        logic [127:0] data;
        logic [15:0]  strobe;
        logic         last;
    } write_beat_t;

    typedef struct {
        longint due;
        int     plane;
    } write_response_t;

    write_burst_t    bursts [$];
    write_beat_t     beats [$];
    write_response_t responses [$];
    int              beat_index     = 0;
    longint          cycle          = 0;
    longint          last_due       = 0;
    bit              address_held   = 0;
    logic [31:0]     held_address   = '0;
    logic [7:0]      held_length    = '0;
    bit              data_held      = 0;
    logic [127:0]    held_data      = '0;
    logic [15:0]     held_strobe    = '0;
    logic            held_last      = 1'b0;
    bit              response_held  = 0;
    int              address_stall  = 0;
    int              data_stall     = 0;
    bit              first_stall    = 0;
    int              gap_plane      = -1;
    bit              gap_open       = 0;
    int              data_gap       = 0;
    bit              first_error    = 0;
    bit              leftover_noted = 0;
    int              responses_owed = 0;
    int              data_wait      = 0;
    int              since_release  = 0;
    bit              last_response  = 0;
    logic            next_awready   = 1'b0;
    logic            next_wready    = 1'b0;
    logic            next_bvalid    = 1'b0;
    logic [1:0]      next_bresp     = 2'b00;

    initial begin
        awready = 1'b0;
        wready  = 1'b0;
        bvalid  = 1'b0;
        bresp   = 2'b00;
    end

    // ------------------------------------------------------------------------
    // Beat to burst matching
    // ------------------------------------------------------------------------

    // Write data may lead its address, so beats wait here for their burst.
    function automatic void match_beats();
        write_beat_t     beat;
        write_response_t response;
        logic [31:0]     address;
        while (bursts.size() > 0 && beats.size() > 0) begin
            beat = beats.pop_front();
            address = bursts[0].address + 32'(16 * beat_index);
            if (beat.last !== (beat_index == bursts[0].beats - 1)) begin
                bench::fail($sformatf("wlast is %0b on beat %0d of the %0d-beat burst at %08x",
                                      beat.last, beat_index, bursts[0].beats, bursts[0].address));
            end
            if (beat.strobe !== bench::expected_strobe(bursts[0].plane, address)) begin
                bench::fail($sformatf("wstrb %04x on the beat at %08x, expected %04x", beat.strobe, address,
                                      bench::expected_strobe(bursts[0].plane, address)));
            end
            for (int lane = 0; lane < 16; lane++) begin
                if (beat.strobe[lane]) begin
                    bench::accept_write_byte(address + 32'(lane), beat.data[8 * lane +: 8]);
                end
            end
            beat_index++;
            if (beat_index == bursts[0].beats) begin
                response.due   = cycle + longint'(bench::random_range(bvalid_delay_min, bvalid_delay_max));
                response.plane = bursts[0].plane;
                if (response.due < last_due) begin
                    response.due = last_due;
                end
                last_due = response.due;
                responses.push_back(response);
                void'(bursts.pop_front());
                beat_index = 0;
            end
        end
    endfunction

    function automatic bit long_stall_starts();
        return long_stall_per_10k > 0 && bench::random_range(0, 9999) < long_stall_per_10k;
    endfunction

    // ------------------------------------------------------------------------
    // Address, data and response channels
    // ------------------------------------------------------------------------

    // Sampled on the rising edge, driven on the falling edge
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bursts.delete();
            beats.delete();
            responses.delete();
            beat_index    = 0;
            address_held  = 0;
            data_held     = 0;
            response_held = 0;
            address_stall = 0;
            data_stall    = 0;
            responses_owed = 0;
            since_release = 0;
            bvalid        = 1'b0;
            bresp         = 2'b00;
            next_bvalid   = 1'b0;
            next_awready  = 1'b0;
            next_wready   = 1'b0;
        end else if (!chaos_inputs && checks_armed) begin
            cycle++;
            since_release++;
            if (since_release > 4 && bready !== 1'b1) begin
                bench::fail("wr_axi_bready low while the core is out of reset");
            end

            // Stability of requests that wait
            if (address_held && (awvalid !== 1'b1 || awaddr !== held_address || awlen !== held_length)) begin
                bench::fail($sformatf("write request at %08x changed or withdrawn before awready", held_address));
            end
            if (data_held && (wvalid !== 1'b1 || wdata !== held_data || wstrb !== held_strobe || wlast !== held_last)) begin
                bench::fail("write data changed or withdrawn before wready");
            end

            // Address handshake
            if (awvalid && awready) begin
                write_burst_t burst;
                burst.address = awaddr;
                burst.beats   = int'(awlen) + 1;
                burst.plane   = bench::accept_write_burst(awaddr, burst.beats);
                write_bursts++;
                if (bursts.size() == 0 && beats.size() >= burst.beats) begin
                    data_first_bursts++;
                end
                bursts.push_back(burst);
                responses_owed++;
                if (responses_owed > 16) begin
                    bench::fail($sformatf("%0d write bursts wait for a response", responses_owed));
                end
            end
            address_held = awvalid && !awready;
            held_address = awaddr;
            held_length  = awlen;

            // Data handshake
            if (wvalid && wready) begin
                write_beat_t beat;
                beat.data   = wdata;
                beat.strobe = wstrb;
                beat.last   = wlast;
                beats.push_back(beat);
                last_progress = core_cycle;
            end

            // Cycles without write data inside a plane, after its first beat
            if (!frame_active || bench::current_plane() != gap_plane) begin
                gap_plane = bench::current_plane();
                gap_open  = 0;
                data_gap  = 0;
            end else if (wvalid) begin
                gap_open = 1;
                data_gap = 0;
            end else if (gap_open) begin
                data_gap++;
                if (data_gap > longest_data_gap) begin
                    longest_data_gap = data_gap;
                end
            end

            data_held   = wvalid && !wready;
            data_wait   = data_held ? data_wait + 1 : 0;
            if (data_wait > longest_data_wait) begin
                longest_data_wait = data_wait;
            end
            held_data   = wdata;
            held_strobe = wstrb;
            held_last   = wlast;
            match_beats();

            // Response handshake
            if (bvalid && bready) begin
                if (bresp != 2'b00) begin
                    bench::note_write_error();
                end
                bench::accept_write_response(responses[0].plane);
                void'(responses.pop_front());
                responses_owed--;
            end
            response_held = bvalid && !bready;

            // Leftovers once the frame is complete
            if (!frame_active && frame_complete && !leftover_noted && (bursts.size() > 0 || beats.size() > 0)) begin
                bench::fail($sformatf("%0d write bursts and %0d data beats left unmatched at the end of the frame",
                                      bursts.size(), beats.size()));
                leftover_noted = 1;
            end
            if (frame_active) begin
                leftover_noted = 0;
            end

            // Deterministic first stall of each frame
            if (!frame_active) begin
                first_stall = 0;
                first_error = 0;
            end else if (first_write_stall > 0 && !first_stall && wvalid) begin
                first_stall   = 1;
                data_stall    = first_write_stall;
                address_stall = first_write_stall;
            end

            // Next response, the frame's last one held while the bench asks
            last_response = responses.size() == 1 && bursts.size() == 0 && bench::frame_bytes_left() == 0;
            if (!response_held) begin
                if (responses.size() > 0 && responses[0].due <= cycle && !(last_response_held && last_response)) begin
                    next_bvalid = 1'b1;
                    next_bresp  = 2'b00;
                    if (last_response_error && last_response) begin
                        next_bresp = bench::error_response();
                    end else if (bresp_error_first && !first_error) begin
                        next_bresp = bench::error_response();
                        first_error = 1;
                    end else if (bench::random_chance(bresp_error_percent)) begin
                        next_bresp = bench::error_response();
                    end
                end else begin
                    next_bvalid = 1'b0;
                    next_bresp  = 2'(bench::random_word());
                end
            end
            // Readies, with long stalls of each channel
            if (write_channels_held) begin
                next_awready = 1'b0;
            end else if (address_stall > 0) begin
                address_stall--;
                next_awready = 1'b0;
            end else if (long_stall_starts()) begin
                address_stall = bench::random_range(long_stall_min, long_stall_max);
                next_awready = 1'b0;
            end else begin
                next_awready = bench::random_chance(awready_percent);
            end
            if (write_channels_held) begin
                next_wready = 1'b0;
            end else if (data_stall > 0) begin
                data_stall--;
                next_wready = 1'b0;
            end else if (long_stall_starts()) begin
                data_stall = bench::random_range(long_stall_min, long_stall_max);
                next_wready = 1'b0;
            end else begin
                next_wready = bench::random_chance(wready_percent);
            end
        end
    end

    always @(negedge clock) begin
        if (!reset_n) begin
            bvalid  = 1'b0;
            awready = reset_readies_random ? bench::random_chance(50) : 1'b0;
            wready  = reset_readies_random ? bench::random_chance(50) : 1'b0;
        end else if (chaos_inputs) begin
            awready = bench::random_chance(50);
            wready  = bench::random_chance(50);
            bvalid  = bench::random_chance(50);
            bresp   = 2'(bench::random_word());
        end else if (!checks_armed) begin
            awready = 1'b0;
            wready  = 1'b0;
            bvalid  = 1'b0;
        end else begin
            bvalid  = next_bvalid;
            bresp   = next_bresp;
            awready = next_awready;
            wready  = next_wready;

            // Orders that an AXI slave may impose between the channels
            if (write_order == WRITE_DATA_FIRST && (bursts.size() > 0 || beats.size() < int'(awlen) + 1)) begin
                awready = 1'b0;
            end
            if (write_order == WRITE_ADDRESS_FIRST && bursts.size() == 0) begin
                wready = 1'b0;
            end
        end
    end

endmodule
