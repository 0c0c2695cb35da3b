// ============================================================================
// gdc_tb_pkg.sv  Testbench memory, reference and scoreboard
// ============================================================================

package gdc_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Address map of a test case
    // ------------------------------------------------------------------------

    localparam logic [31:0] SOURCE_WINDOW_BASE = 32'h2000_0000;
    localparam logic [31:0] SOURCE_WINDOW_LAST = 32'h2FFF_FFFF;
    localparam logic [31:0] MESH_WINDOW_BASE   = 32'h0100_0000;
    localparam logic [31:0] MESH_WINDOW_LAST   = 32'h0103_FFFF;
    localparam logic [31:0] DEST_WINDOW_BASE   = 32'h4000_0000;
    localparam logic [31:0] DEST_WINDOW_LAST   = 32'h4FFF_FFFF;
    localparam int          MESH_WORDS         = 65536;
    localparam logic [31:0] MESH_POISON        = 32'hFFFF_FFFF;

    localparam int WRITE_ANY_ORDER     = 0;
    localparam int WRITE_DATA_FIRST    = 1;
    localparam int WRITE_ADDRESS_FIRST = 2;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0] REG_CTRL      = 10'h000;
    localparam logic [9:0] REG_STATUS    = 10'h001;
    localparam logic [9:0] REG_VERSION   = 10'h002;
    localparam logic [9:0] REG_CONFIG    = 10'h003;
    localparam logic [9:0] REG_CYCLES_LO = 10'h004;
    localparam logic [9:0] REG_FILLS_LO  = 10'h006;
    localparam logic [9:0] REG_FILLS_HI  = 10'h007;
    localparam logic [9:0] REG_PLANE0    = 10'h010;

    localparam int SRC_BASE_LO  = 0;
    localparam int SRC_BASE_HI  = 1;
    localparam int SRC_STRIDE   = 2;
    localparam int SRC_WIDTH    = 3;
    localparam int SRC_HEIGHT   = 4;
    localparam int DST_BASE_LO  = 5;
    localparam int DST_BASE_HI  = 6;
    localparam int DST_STRIDE   = 7;
    localparam int DST_WIDTH    = 8;
    localparam int DST_HEIGHT   = 9;
    localparam int MESH_BASE_LO = 10;
    localparam int MESH_BASE_HI = 11;
    localparam int MESH_STRIDE  = 12;
    localparam int DESC_REGS    = 13;

    localparam logic [15:0] STATUS_BUSY   = 16'h0001;
    localparam logic [15:0] STATUS_DONE   = 16'h0002;
    localparam logic [15:0] STATUS_RD_ERR = 16'h0004;
    localparam logic [15:0] STATUS_WR_ERR = 16'h0008;
    localparam logic [15:0] VERSION_VALUE = 16'h0100;

    // Readable bits of each descriptor register
    localparam logic [15:0] DESC_READ_MASK [DESC_REGS] = '{
        16'hFFC0, 16'hFFFF, 16'hFFC0, 16'h0FFF, 16'h0FFF,
        16'hFFF0, 16'hFFFF, 16'hFFF0, 16'h0FFE, 16'h0FFF,
        16'hFFF0, 16'hFFFF, 16'hFFF0
    };

    // ------------------------------------------------------------------------
    // Run control and failure reporting
    // ------------------------------------------------------------------------

    string       test_name      = "workload";
    int          error_count    = 0;
    int          error_limit    = 10;
    longint      core_cycle     = 0;
    longint      last_progress  = 0;
    bit          checks_armed   = 0;    // set once the first core reset has acted
    int          longest_mesh_run = 0;
    int          peak_fills_open  = 0;
    int          read_bursts_open = 0;
    int          longest_data_gap = 0;
    int          miss_depth     = 0;

    // ------------------------------------------------------------------------
    // Status and interrupt model
    // ------------------------------------------------------------------------

    bit         done_model         = 0;
    bit         irq_enable_model   = 0;
    logic [2:0] plane_enable_model = 3'b111;
    int         last_plane_model   = 0;
    bit         read_error_model   = 0;
    bit         write_error_model  = 0;
    realtime    irq_settle_time    = 0;
    int         irq_hold           = 0;
    realtime    done_window        = 200.0;
    realtime    error_window       = 100.0;
    realtime    never              = 1.0e15;

    // A status bit read is compared with the model only when the read was
    // requested at or after the bit's certain time.
    realtime    busy_certain_time        = 0;
    realtime    done_certain_time        = 0;
    realtime    read_error_certain_time  = 0;
    realtime    write_error_certain_time = 0;
    realtime    plane_certain_time       = 0;

    // ------------------------------------------------------------------------
    // Fabric behaviour, set by each test
    // ------------------------------------------------------------------------

    int read_latency_min      = 36;
    int read_latency_max      = 44;
    int arready_percent       = 100;
    int rvalid_gap_percent    = 0;
    int rresp_error_percent   = 0;
    int awready_percent       = 100;
    int wready_percent        = 100;
    int long_stall_per_10k    = 0;
    int long_stall_min        = 300;
    int long_stall_max        = 400;
    int bvalid_delay_min      = 2;
    int bvalid_delay_max      = 6;
    int bresp_error_percent   = 0;
    int first_write_stall     = 0;
    int write_order           = 0;
    bit rresp_error_first     = 0;
    bit bresp_error_first     = 0;
    bit write_channels_held   = 0;
    bit reset_readies_random  = 0;
    bit chaos_inputs          = 0;
    bit last_response_held    = 0;
    bit last_response_error   = 0;

    // A generator of its own keeps every run repeatable in any simulator.
    int unsigned random_state = 32'h1234_5678;

    // ------------------------------------------------------------------------
    // Memory contents
    // ------------------------------------------------------------------------

    logic [31:0] mesh_memory [MESH_WORDS];

    // ------------------------------------------------------------------------
    // Descriptors as written and the plane geometry they give
    // ------------------------------------------------------------------------

    logic [15:0] desc_written [3][DESC_REGS];
    logic [15:0] case_desc [3][DESC_REGS];
    bit          case_plane_enabled [3];

    typedef struct {
        logic [31:0] src_base;
        int          src_stride;
        int          src_width;
        int          src_height;
        logic [31:0] dst_base;
        int          dst_stride;
        int          dst_width;
        int          dst_height;
        logic [31:0] mesh_base;
        int          mesh_stride;
    } plane_geometry_t;

    plane_geometry_t frame_geometry [3];

    // ------------------------------------------------------------------------
    // Expected output of the frame in progress
    // ------------------------------------------------------------------------

    logic [7:0] expected_value [int unsigned];
    byte        expected_plane [int unsigned];
    bit         expected_written [int unsigned];

    // Bytes of the case's expected file, planes one after another in raster order
    logic [7:0] case_expected [$];
    int         case_expected_offset [3] = '{0, 0, 0};
    int         case_expected_count [3]  = '{0, 0, 0};
    bit         case_expected_loaded     = 0;

    int          plane_order [$];
    int          plane_index          = 0;
    int          bytes_left [3]       = '{0, 0, 0};
    int          bursts_open [3]      = '{0, 0, 0};
    longint      write_end [3]        = '{0, 0, 0};
    bit          frame_active         = 0;
    bit          frame_complete       = 0;
    bit          hold_at_plane_change = 0;
    longint      frame_start_cycle    = 0;
    longint      frame_end_cycle      = 0;
    int          frame_samples        = 0;
    int          frame_fills          = 0;
    int          longest_data_wait    = 0;
    int          write_bursts         = 0;
    int          data_first_bursts    = 0;
    bit          frame_read_error     = 0;
    bit          frame_write_error    = 0;

    // ------------------------------------------------------------------------
    // Bench functions
    // ------------------------------------------------------------------------

    // Static methods are compiled once, where Verilator would copy a
    // package function into every caller.
    class bench;

        static function logic [9:0] desc_address(int plane, int index);
            return REG_PLANE0 + 10'(16 * plane + index);
        endfunction

        static function logic [15:0] ctrl_value(bit start, bit irq_enable, logic [2:0] plane_enable);
            return {11'd0, plane_enable, irq_enable, start};
        endfunction

        // $finish ends the run only after the current time step, so later errors are counted silently
        static function void fail(string message);
            error_count++;
            if (error_count <= error_limit) begin
                $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
            end
            if (error_count == error_limit) begin
                $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
                $finish;
            end
        endfunction

        // irq is compared with the model only once the window has passed
        static function void irq_settle(realtime window);
            if ($realtime + window > irq_settle_time) begin
                irq_settle_time = $realtime + window;
            end
        endfunction

        static function void fabric_defaults();
            read_latency_min     = 36;
            read_latency_max     = 44;
            arready_percent      = 100;
            rvalid_gap_percent   = 0;
            rresp_error_percent  = 0;
            awready_percent      = 100;
            wready_percent       = 100;
            long_stall_per_10k   = 0;
            long_stall_min       = 300;
            long_stall_max       = 400;
            bvalid_delay_min     = 2;
            bvalid_delay_max     = 6;
            bresp_error_percent  = 0;
            first_write_stall    = 0;
            write_order          = WRITE_ANY_ORDER;
            rresp_error_first    = 0;
            bresp_error_first    = 0;
            write_channels_held  = 0;
            reset_readies_random = 0;
            last_response_held   = 0;
            last_response_error  = 0;
        endfunction

        static function logic [1:0] error_response();
            return random_chance(50) ? 2'b10 : 2'b11;
        endfunction

        static function void random_seed(int unsigned seed);
            random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
            if (random_state == 0) begin
                random_state = 32'h1234_5678;
            end
            repeat (8) begin
                void'(random_word());
            end
        endfunction

        static function int unsigned random_word();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        static function int random_range(int low, int high);
            if (high <= low) begin
                return low;
            end
            return low + int'(random_word() % 32'(high - low + 1));
        endfunction

        static function bit random_chance(int percent);
            return int'(random_word() % 100) < percent;
        endfunction

        static function logic [7:0] source_pixel(logic [31:0] address);
            logic [31:0] product;
            product = (address ^ (address >> 11)) * 32'h9E37_79B1;
            return product[31:24];
        endfunction

        static function logic [31:0] mesh_word(logic [31:0] address);
            if (address < MESH_WINDOW_BASE || address > MESH_WINDOW_LAST) begin
                return MESH_POISON;
            end
            return mesh_memory[(address - MESH_WINDOW_BASE) >> 2];
        endfunction

        static function void clear_mesh_memory();
            for (int index = 0; index < MESH_WORDS; index++) begin
                mesh_memory[index] = MESH_POISON;
            end
        endfunction

        static function plane_geometry_t geometry_of(int plane);
            plane_geometry_t geometry;
            logic [15:0] value [DESC_REGS];
            for (int index = 0; index < DESC_REGS; index++) begin
                value[index] = desc_written[plane][index] & DESC_READ_MASK[index];
            end
            geometry.src_base    = {value[SRC_BASE_HI], value[SRC_BASE_LO]};
            geometry.src_stride  = int'(value[SRC_STRIDE]);
            geometry.src_width   = int'(value[SRC_WIDTH]);
            geometry.src_height  = int'(value[SRC_HEIGHT]);
            geometry.dst_base    = {value[DST_BASE_HI], value[DST_BASE_LO]};
            geometry.dst_stride  = int'(value[DST_STRIDE]);
            geometry.dst_width   = int'(value[DST_WIDTH]);
            geometry.dst_height  = int'(value[DST_HEIGHT]);
            geometry.mesh_base   = {value[MESH_BASE_HI], value[MESH_BASE_LO]};
            geometry.mesh_stride = int'(value[MESH_STRIDE]);
            return geometry;
        endfunction

        static function int mesh_columns(plane_geometry_t geometry);
            return (geometry.dst_width + 31) / 32 + 1;
        endfunction

        static function int mesh_rows(plane_geometry_t geometry);
            return (geometry.dst_height + 31) / 32 + 1;
        endfunction

        // Clamped source position of an output sample, five fraction bits
        static function void source_position(plane_geometry_t geometry, int out_x, int out_y,
                                             output longint pos_x, output longint pos_y);
            int          cell_x;
            int          cell_y;
            longint      frac_x;
            longint      frac_y;
            logic [31:0] vertex [4];
            longint      sum_x;
            longint      sum_y;
            longint      raw_x;
            longint      raw_y;
            longint      limit_x;
            longint      limit_y;

            // Mesh interpolation
            cell_x = out_x >> 5;
            cell_y = out_y >> 5;
            frac_x = longint'(out_x & 31);
            frac_y = longint'(out_y & 31);
            vertex[0] = mesh_word(geometry.mesh_base + 32'(cell_y * geometry.mesh_stride + 4 * cell_x));
            vertex[1] = mesh_word(geometry.mesh_base + 32'(cell_y * geometry.mesh_stride + 4 * (cell_x + 1)));
            vertex[2] = mesh_word(geometry.mesh_base + 32'((cell_y + 1) * geometry.mesh_stride + 4 * cell_x));
            vertex[3] = mesh_word(geometry.mesh_base + 32'((cell_y + 1) * geometry.mesh_stride + 4 * (cell_x + 1)));
            sum_x = longint'(vertex[0][15:0]) * (32 - frac_x) * (32 - frac_y)
                  + longint'(vertex[1][15:0]) * frac_x * (32 - frac_y)
                  + longint'(vertex[2][15:0]) * (32 - frac_x) * frac_y
                  + longint'(vertex[3][15:0]) * frac_x * frac_y;
            sum_y = longint'(vertex[0][31:16]) * (32 - frac_x) * (32 - frac_y)
                  + longint'(vertex[1][31:16]) * frac_x * (32 - frac_y)
                  + longint'(vertex[2][31:16]) * (32 - frac_x) * frac_y
                  + longint'(vertex[3][31:16]) * frac_x * frac_y;
            raw_x = (sum_x + 512) >> 10;
            raw_y = (sum_y + 512) >> 10;

            // Border clamp
            limit_x = 32 * longint'(geometry.src_width - 1) - 1;
            limit_y = 32 * longint'(geometry.src_height - 1) - 1;
            pos_x = (raw_x < limit_x) ? raw_x : limit_x;
            pos_y = (raw_y < limit_y) ? raw_y : limit_y;
        endfunction

        static function logic [7:0] reference_sample(plane_geometry_t geometry, int out_x, int out_y);
            longint      pos_x;
            longint      pos_y;
            int          pixel_x;
            int          pixel_y;
            longint      weight_x;
            longint      weight_y;
            logic [31:0] row_address;
            longint      p00;
            longint      p10;
            longint      p01;
            longint      p11;
            longint      upper;
            longint      lower;

            source_position(geometry, out_x, out_y, pos_x, pos_y);

            // Bilinear filter
            pixel_x = int'(pos_x >> 5);
            pixel_y = int'(pos_y >> 5);
            weight_x = pos_x & 31;
            weight_y = pos_y & 31;
            row_address = geometry.src_base + 32'(pixel_y * geometry.src_stride + pixel_x);
            p00 = longint'(source_pixel(row_address));
            p10 = longint'(source_pixel(row_address + 1));
            row_address = row_address + 32'(geometry.src_stride);
            p01 = longint'(source_pixel(row_address));
            p11 = longint'(source_pixel(row_address + 1));
            upper = p00 * (32 - weight_x) + p10 * weight_x;
            lower = p01 * (32 - weight_x) + p11 * weight_x;
            return 8'((upper * (32 - weight_y) + lower * weight_y + 512) >> 10);
        endfunction

        // Address of line (row 0 or 1, column 0 or 1) of the 2x2 that an output sample reads
        static function logic [31:0] sample_line(plane_geometry_t geometry, int out_x, int out_y, int row, int column);
            longint pos_x;
            longint pos_y;
            int     pixel_x;
            int     pixel_y;
            source_position(geometry, out_x, out_y, pos_x, pos_y);
            pixel_x = int'(pos_x >> 5) + column;
            pixel_y = int'(pos_y >> 5) + row;
            return geometry.src_base + 32'(pixel_y * geometry.src_stride + (pixel_x & ~63));
        endfunction

        // Builds the map of expected bytes for the enabled planes
        static function void prepare_frame(logic [2:0] plane_enable);
            logic [7:0]      value;
            logic [31:0]     address;
            int              position;
            plane_geometry_t geometry;

            expected_value.delete();
            expected_plane.delete();
            expected_written.delete();
            plane_order.delete();
            frame_samples = 0;
            for (int plane = 0; plane < 3; plane++) begin
                frame_geometry[plane] = geometry_of(plane);
                bytes_left[plane] = 0;
                bursts_open[plane] = 0;
                write_end[plane] = 0;
                if (!plane_enable[plane]) begin
                    continue;
                end
                geometry = frame_geometry[plane];
                plane_order.push_back(plane);
                if (case_expected_loaded && case_plane_enabled[plane]
                        && case_expected_count[plane] != geometry.dst_width * geometry.dst_height) begin
                    fail($sformatf("plane %0d: the expected file holds %0d bytes for a %0dx%0d plane",
                                   plane, case_expected_count[plane], geometry.dst_width, geometry.dst_height));
                end
                position = 0;
                for (int out_y = 0; out_y < geometry.dst_height; out_y++) begin
                    for (int out_x = 0; out_x < geometry.dst_width; out_x++) begin
                        value = reference_sample(geometry, out_x, out_y);
                        if (case_expected_loaded && case_plane_enabled[plane] && position < case_expected_count[plane]) begin
                            if (case_expected[case_expected_offset[plane] + position] != value) begin
                                fail($sformatf("plane %0d (%0d, %0d): expected file gives %02x, the formulas give %02x",
                                               plane, out_x, out_y, case_expected[case_expected_offset[plane] + position],
                                               value));
                            end
                            value = case_expected[case_expected_offset[plane] + position];
                        end
                        position++;
                        address = geometry.dst_base + 32'(out_y * geometry.dst_stride + out_x);
                        if (expected_value.exists(address)) begin
                            fail($sformatf("destination byte %08x belongs to two planes", address));
                        end
                        expected_value[address] = value;
                        expected_plane[address] = byte'(plane);
                        expected_written[address] = 0;
                    end
                end
                bytes_left[plane] = geometry.dst_width * geometry.dst_height;
                frame_samples += bytes_left[plane];
            end
            plane_index = 0;
            frame_complete = 0;
            frame_fills = 0;
            frame_read_error = 0;
            frame_write_error = 0;
        endfunction

        static function logic [2:0] case_planes_of_frame();
            logic [2:0] planes;
            planes = 3'b000;
            foreach (plane_order[index]) begin
                planes[plane_order[index]] = 1'b1;
            end
            return planes;
        endfunction

        static function int current_plane();
            if (plane_index < plane_order.size()) begin
                return plane_order[plane_index];
            end
            return -1;
        endfunction

        // Starts the frame's window when the START write is raised
        static function void begin_frame();
            frame_active = 1;
            busy_certain_time = never;
            frame_start_cycle = core_cycle;
            last_progress = core_cycle;
            plane_certain_time = never;
            advance_planes();
        endfunction

        static function void abandon_frame();
            frame_active = 0;
            frame_complete = 0;
            plane_order.delete();
            plane_index = 0;
        endfunction

        // Moves past planes whose bytes and write responses are all in
        static function void advance_planes();
            int plane;
            while (plane_index < plane_order.size()) begin
                plane = plane_order[plane_index];
                if (bytes_left[plane] != 0 || bursts_open[plane] != 0) begin
                    break;
                end
                if (read_bursts_open != 0) begin
                    fail($sformatf("plane %0d written with %0d read bursts outstanding", plane, read_bursts_open));
                end
                plane_index++;
                plane_certain_time = $realtime + error_window;
                if (hold_at_plane_change && plane_index < plane_order.size()) begin
                    write_channels_held = 1;
                end
            end
            if (frame_active && plane_index >= plane_order.size()) begin
                if (plane_order.size() > 0) begin
                    last_plane_model = plane_order[plane_order.size() - 1];
                    plane_certain_time = $realtime + done_window;
                end
                frame_active = 0;
                frame_complete = 1;
                frame_end_cycle = core_cycle;
                busy_certain_time = $realtime + done_window;
                done_model = 1;
                done_certain_time = $realtime + done_window;
                irq_settle(done_window);
            end
        endfunction

        // Checks a write burst address against the plane in progress
        static function int accept_write_burst(logic [31:0] address, int beats);
            int              plane;
            plane_geometry_t geometry;
            longint          offset;
            longint          row;
            longint          column;

            plane = current_plane();
            if (address[3:0] != 4'h0) begin
                fail($sformatf("write address %08x has bits 3:0 set", address));
            end
            if (beats > 16) begin
                fail($sformatf("write burst at %08x has %0d beats", address, beats));
            end
            if (int'(address[7:4]) + beats > 16) begin
                fail($sformatf("write burst at %08x of %0d beats crosses a 256-byte boundary", address, beats));
            end
            if (int'(address[11:4]) + beats > 256) begin
                fail($sformatf("write burst at %08x of %0d beats crosses a 4 KB boundary", address, beats));
            end
            if (address < DEST_WINDOW_BASE || address > DEST_WINDOW_LAST) begin
                fail($sformatf("write burst at %08x lies outside the destination window", address));
                return plane;
            end
            if (plane < 0) begin
                fail($sformatf("write burst at %08x while no plane is in progress", address));
                return plane;
            end
            geometry = frame_geometry[plane];
            offset = longint'(address) - longint'(geometry.dst_base);
            row = (geometry.dst_stride > 0) ? offset / geometry.dst_stride : 0;
            column = (geometry.dst_stride > 0) ? offset % geometry.dst_stride : offset;
            if (offset < 0 || row >= geometry.dst_height || column + 16 * beats > ((geometry.dst_width + 15) / 16) * 16) begin
                fail($sformatf("write burst at %08x of %0d beats lies outside plane %0d's rows", address, beats, plane));
            end
            if (offset < write_end[plane]) begin
                fail($sformatf("write burst at %08x of plane %0d out of raster order", address, plane));
            end
            write_end[plane] = offset + 16 * beats;
            bursts_open[plane]++;
            last_progress = core_cycle;
            return plane;
        endfunction

        // All ones, except the last beat of a row whose width is not a multiple of 16
        static function logic [15:0] expected_strobe(int plane, logic [31:0] address);
            plane_geometry_t geometry;
            longint          column;
            longint          remaining;
            if (plane < 0) begin
                return 16'hFFFF;
            end
            geometry = frame_geometry[plane];
            column = (geometry.dst_stride > 0) ? (longint'(address) - longint'(geometry.dst_base)) % geometry.dst_stride : 0;
            remaining = longint'(geometry.dst_width) - column;
            if (remaining >= 16) begin
                return 16'hFFFF;
            end
            if (remaining <= 0) begin
                return 16'h0000;
            end
            return 16'((32'd1 << remaining) - 1);
        endfunction

        static function void accept_write_byte(logic [31:0] address, logic [7:0] value);
            int              plane;
            plane_geometry_t geometry;
            longint          offset;

            if (!expected_value.exists(address)) begin
                fail($sformatf("write of byte %08x outside the destination planes", address));
                return;
            end
            plane = int'(expected_plane[address]);
            geometry = frame_geometry[plane];
            offset = longint'(address) - longint'(geometry.dst_base);
            if (expected_written[address]) begin
                fail($sformatf("plane %0d (%0d, %0d) written twice", plane,
                               offset % geometry.dst_stride, offset / geometry.dst_stride));
                return;
            end
            if (value !== expected_value[address]) begin
                fail($sformatf("plane %0d (%0d, %0d) is %02x, expected %02x", plane,
                               offset % geometry.dst_stride, offset / geometry.dst_stride, value,
                               expected_value[address]));
            end
            expected_written[address] = 1;
            bytes_left[plane]--;
        endfunction

        static function void accept_write_response(int plane);
            if (plane >= 0) begin
                bursts_open[plane]--;
            end
            last_progress = core_cycle;
            advance_planes();
        endfunction

        static function int frame_bytes_left();
            return bytes_left[0] + bytes_left[1] + bytes_left[2];
        endfunction

        static function int missing_bytes();
            int count;
            count = 0;
            foreach (expected_written[address]) begin
                if (!expected_written[address]) begin
                    count++;
                end
            end
            return count;
        endfunction

        // Checks a read burst against the source or mesh region of the plane in progress
        static function void accept_read_burst(logic [31:0] address, int beats);
            int              plane;
            plane_geometry_t geometry;
            longint          offset;
            longint          row;
            longint          column;

            plane = current_plane();
            last_progress = core_cycle;

            // The next plane starts only after the last write response of this one
            if (plane >= 0 && bytes_left[plane] == 0) begin
                fail($sformatf("read at %08x after the last byte of plane %0d, before its last write response",
                               address, plane));
            end

            if (address[3:0] != 4'h0) begin
                fail($sformatf("read address %08x has bits 3:0 set", address));
            end
            if (int'(address[11:4]) + beats > 256) begin
                fail($sformatf("read burst at %08x of %0d beats crosses a 4 KB boundary", address, beats));
            end
            if (address >= SOURCE_WINDOW_BASE && address <= SOURCE_WINDOW_LAST) begin
                if (beats != 4 || address[5:0] != 6'h00) begin
                    fail($sformatf("line fill at %08x of %0d beats is not four beats aligned to 64 bytes",
                                   address, beats));
                end
                frame_fills++;
                if (plane < 0) begin
                    fail($sformatf("line fill at %08x while no plane is in progress", address));
                    return;
                end
                geometry = frame_geometry[plane];
                offset = longint'(address) - longint'(geometry.src_base);
                row = (geometry.src_stride > 0) ? offset / geometry.src_stride : 0;
                column = (geometry.src_stride > 0) ? offset % geometry.src_stride : offset;
                if (offset < 0 || row >= geometry.src_height || column + 64 > geometry.src_stride) begin
                    fail($sformatf("line fill at %08x lies outside the source plane of plane %0d", address, plane));
                end
            end else if (address >= MESH_WINDOW_BASE && address <= MESH_WINDOW_LAST) begin
                if (beats > 16) begin
                    fail($sformatf("mesh burst at %08x has %0d beats", address, beats));
                end
                if (int'(address[7:4]) + beats > 16) begin
                    fail($sformatf("mesh burst at %08x of %0d beats crosses a 256-byte boundary", address, beats));
                end
                if (plane < 0) begin
                    fail($sformatf("mesh burst at %08x while no plane is in progress", address));
                    return;
                end
                geometry = frame_geometry[plane];
                offset = longint'(address) - longint'(geometry.mesh_base);
                row = (geometry.mesh_stride > 0) ? offset / geometry.mesh_stride : 0;
                column = (geometry.mesh_stride > 0) ? offset % geometry.mesh_stride : offset;
                if (offset < 0 || row >= mesh_rows(geometry)
                        || column + 16 * beats > ((4 * mesh_columns(geometry) + 15) / 16) * 16) begin
                    fail($sformatf("mesh burst at %08x of %0d beats lies outside the mesh of plane %0d",
                                   address, beats, plane));
                end
            end else begin
                fail($sformatf("read at %08x outside the source and mesh windows", address));
            end
        endfunction

        static function void note_read_error();
            read_error_model = 1;
            frame_read_error = 1;
            read_error_certain_time = $realtime + error_window;
        endfunction

        static function void note_write_error();
            write_error_model = 1;
            frame_write_error = 1;
            write_error_certain_time = $realtime + error_window;
        endfunction

        // Register state after a core reset
        static function void reset_register_model();
            for (int plane = 0; plane < 3; plane++) begin
                for (int index = 0; index < DESC_REGS; index++) begin
                    desc_written[plane][index] = 16'h0000;
                end
            end
            done_model = 0;
            irq_enable_model = 0;
            plane_enable_model = 3'b111;
            last_plane_model = 0;
            read_error_model = 0;
            write_error_model = 0;
            busy_certain_time = $realtime;
            done_certain_time = $realtime;
            read_error_certain_time = $realtime;
            write_error_certain_time = $realtime;
            plane_certain_time = $realtime;
        endfunction

        static function void check_status(logic [15:0] value, realtime requested);
            if (value[15:6] !== 10'd0) begin
                fail($sformatf("STATUS %04x has bits above PLANE set", value));
            end
            if (busy_certain_time <= requested && value[0] !== frame_active) begin
                fail($sformatf("STATUS.BUSY is %b, expected %0b", value[0], frame_active));
            end
            if (done_certain_time <= requested && value[1] !== done_model) begin
                fail($sformatf("STATUS.DONE is %b, expected %0b", value[1], done_model));
            end
            if (read_error_certain_time <= requested && value[2] !== read_error_model) begin
                fail($sformatf("STATUS.RD_ERR is %b, expected %0b", value[2], read_error_model));
            end
            if (write_error_certain_time <= requested && value[3] !== write_error_model) begin
                fail($sformatf("STATUS.WR_ERR is %b, expected %0b", value[3], write_error_model));
            end
            if (busy_certain_time <= requested && plane_certain_time <= requested
                    && int'(value[5:4]) != (frame_active ? current_plane() : last_plane_model)) begin
                fail($sformatf("STATUS.PLANE is %0d, expected %0d", value[5:4],
                               frame_active ? current_plane() : last_plane_model));
            end
        endfunction

        static function logic [2:0] case_planes();
            return {case_plane_enabled[2], case_plane_enabled[1], case_plane_enabled[0]};
        endfunction

        // Hex words of a case file, one a line, skipping blank lines and comments
        static function bit read_hex_file(string path, ref int unsigned words [$]);
            int          handle;
            string       line;
            int unsigned value;
            words.delete();
            handle = $fopen(path, "r");
            if (handle == 0) begin
                fail($sformatf("case file %s not found", path));
                return 0;
            end
            while ($fgets(line, handle) > 0) begin
                if (line.len() == 0 || line.substr(0, 1) == "//" || line[0] == "\n" || line[0] == "\r") begin
                    continue;
                end
                if ($sscanf(line, "%h", value) != 1) begin
                    fail($sformatf("%s: cannot read the line %s", path, line));
                    $fclose(handle);
                    return 0;
                end
                words.push_back(value);
            end
            $fclose(handle);
            return 1;
        endfunction

        // A missing or short case file ends the run, because no check could follow
        static function void load_case(string directory, string name);
            string       path;
            int unsigned words [$];
            int          handle;
            int          needed;
            int          width;
            int          height;

            // Descriptors
            path = {directory, "/", name, "_desc.hex"};
            if (!read_hex_file(path, words) || words.size() != 48) begin
                fail($sformatf("%s holds %0d words, not 48", path, words.size()));
                $finish;
                return;
            end
            for (int plane = 0; plane < 3; plane++) begin
                for (int index = 0; index < DESC_REGS; index++) begin
                    case_desc[plane][index] = 16'(words[16 * plane + index]);
                end
                case_plane_enabled[plane] = words[16 * plane + 13] != 0;
            end

            // Mesh
            path = {directory, "/", name, "_mesh.hex"};
            handle = $fopen(path, "r");
            if (handle == 0) begin
                fail($sformatf("case file %s not found", path));
                $finish;
                return;
            end
            $fclose(handle);
            clear_mesh_memory();
            $readmemh(path, mesh_memory);

            // Expected bytes
            path = {directory, "/", name, "_expect.hex"};
            if (!read_hex_file(path, words)) begin
                $finish;
                return;
            end
            case_expected.delete();
            foreach (words[index]) begin
                case_expected.push_back(8'(words[index]));
            end
            needed = 0;
            for (int plane = 0; plane < 3; plane++) begin
                case_expected_offset[plane] = needed;
                case_expected_count[plane] = 0;
                if (case_plane_enabled[plane]) begin
                    width = int'(case_desc[plane][DST_WIDTH] & DESC_READ_MASK[DST_WIDTH]);
                    height = int'(case_desc[plane][DST_HEIGHT] & DESC_READ_MASK[DST_HEIGHT]);
                    case_expected_count[plane] = width * height;
                    needed += width * height;
                end
            end
            if (case_expected.size() != needed) begin
                fail($sformatf("%s holds %0d bytes, the enabled planes need %0d", path, case_expected.size(), needed));
                $finish;
                return;
            end
            case_expected_loaded = 1;
            $display("case %s: planes %03b, %0d expected bytes", name, case_planes(), needed);
        endfunction

        static function int round_up(int value, int step);
            return ((value + step - 1) / step) * step;
        endfunction

        static function int random_size(int low, int high);
            int span;
            span = random_range(0, 3);
            case (span)
                0:       return random_range(low, (low + high) / 8 > low ? (low + high) / 8 : low);
                1:       return random_range(low, (low + high) / 2);
                default: return random_range(low, high);
            endcase
        endfunction

        static function void build_random_case();
            int          src_width;
            int          src_height;
            int          src_stride;
            int          dst_width;
            int          dst_height;
            int          dst_stride;
            int          columns;
            int          rows;
            int          mesh_stride;
            logic [31:0] src_base;
            logic [31:0] dst_base;
            logic [31:0] mesh_base;
            longint      center_x;
            longint      center_y;
            longint      step_xx;
            longint      step_xy;
            longint      step_yx;
            longint      step_yy;
            longint      jitter;
            longint      position_x;
            longint      position_y;
            int          word_index;

            clear_mesh_memory();
            case_expected_loaded = 0;
            for (int plane = 0; plane < 3; plane++) begin
                case_plane_enabled[plane] = 1;

                // Geometry
                src_width = random_size(2, 2048);
                src_height = random_size(2, 2048);
                src_stride = round_up(src_width, 64) + 64 * random_range(0, 2);
                dst_width = 2 * random_range(1, (plane == 0) ? 80 : 48);
                dst_height = random_range(1, (plane == 0) ? 40 : 24);
                dst_stride = round_up(dst_width, 16) + 16 * random_range(0, 3);
                columns = (dst_width + 31) / 32 + 1;
                rows = (dst_height + 31) / 32 + 1;
                mesh_stride = round_up(4 * columns, 16) + 16 * random_range(0, 2);
                src_base = 32'h2000_0000 + 32'h0040_0000 * 32'(random_range(0, 59)) + 32'(64 * random_range(0, 1023));
                dst_base = 32'h4000_0000 + 32'h0100_0000 * 32'(plane) + 32'(16 * random_range(0, 4095));
                mesh_base = MESH_WINDOW_BASE + 32'h0001_0000 * 32'(plane) + 32'(16 * random_range(0, 2047));

                case_desc[plane][SRC_BASE_LO]  = src_base[15:0];
                case_desc[plane][SRC_BASE_HI]  = src_base[31:16];
                case_desc[plane][SRC_STRIDE]   = 16'(src_stride);
                case_desc[plane][SRC_WIDTH]    = 16'(src_width);
                case_desc[plane][SRC_HEIGHT]   = 16'(src_height);
                case_desc[plane][DST_BASE_LO]  = dst_base[15:0];
                case_desc[plane][DST_BASE_HI]  = dst_base[31:16];
                case_desc[plane][DST_STRIDE]   = 16'(dst_stride);
                case_desc[plane][DST_WIDTH]    = 16'(dst_width);
                case_desc[plane][DST_HEIGHT]   = 16'(dst_height);
                case_desc[plane][MESH_BASE_LO] = mesh_base[15:0];
                case_desc[plane][MESH_BASE_HI] = mesh_base[31:16];
                case_desc[plane][MESH_STRIDE]  = 16'(mesh_stride);

                // Mesh of an affine map with jitter, in 1/32 pixel
                center_x = 32 * longint'(random_range(0, src_width));
                center_y = 32 * longint'(random_range(0, src_height));
                step_xx = longint'(random_range(-1536, 1536));
                step_xy = longint'(random_range(-1536, 1536));
                step_yx = longint'(random_range(-1536, 1536));
                step_yy = longint'(random_range(-1536, 1536));
                jitter = longint'(random_range(0, 64));
                for (int row = 0; row < rows; row++) begin
                    for (int column = 0; column < columns; column++) begin
                        position_x = center_x + step_xx * longint'(column - columns / 2) + step_xy * longint'(row - rows / 2)
                                   + longint'(random_range(-int'(jitter), int'(jitter)));
                        position_y = center_y + step_yx * longint'(column - columns / 2) + step_yy * longint'(row - rows / 2)
                                   + longint'(random_range(-int'(jitter), int'(jitter)));
                        position_x = (position_x < 0) ? 0 : (position_x > 65535) ? 65535 : position_x;
                        position_y = (position_y < 0) ? 0 : (position_y > 65535) ? 65535 : position_y;
                        word_index = int'((mesh_base - MESH_WINDOW_BASE) >> 2) + row * (mesh_stride / 4) + column;
                        mesh_memory[word_index] = {16'(position_y), 16'(position_x)};
                    end
                end
                $display("random plane %0d: source %0dx%0d, destination %0dx%0d, steps %0d %0d %0d %0d",
                         plane, src_width, src_height, dst_width, dst_height, step_xx, step_xy, step_yx, step_yy);
            end
        endfunction

    endclass

endpackage
