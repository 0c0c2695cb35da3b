// ============================================================================
// gdc_enable_count.sv  SRAM macro enable counts of one bench run
// ============================================================================

package gdc_enable_count_pkg;

    // Counts by macro instance, below the design's top
    string  macro_master [string];
    longint macro_reads [string];
    longint macro_writes [string];
    longint macro_enabled [string];
    longint window_cycles   = 0;
    longint outside_enables = 0;

endpackage

// ----------------------------------------------------------------------------
// One macro: cycles enabled, reading and writing, inside the frame
// ----------------------------------------------------------------------------

module gdc_enable_probe #(
    parameter string MASTER = ""
) (
    input wire clock,
    input wire enable,
    input wire read,
    input wire write
);

    import gdc_enable_count_pkg::*;

    localparam string TOP_PREFIX   = "tarqeq_gdc_tb.dut.";
    localparam string PROBE_SUFFIX = ".u_enable_probe";

    string name;

    initial begin
        name = $sformatf("%m");
        if (name.len() > TOP_PREFIX.len() + PROBE_SUFFIX.len()
                && name.substr(0, TOP_PREFIX.len() - 1) == TOP_PREFIX) begin
            name = name.substr(TOP_PREFIX.len(), name.len() - PROBE_SUFFIX.len() - 1);
        end
        macro_master[name]  = MASTER;
        macro_reads[name]   = 0;
        macro_writes[name]  = 0;
        macro_enabled[name] = 0;
    end

    always @(posedge clock) begin
        if (gdc_tb_pkg::frame_active) begin
            if (read === 1'b1) begin
                macro_reads[name]++;
            end
            if (write === 1'b1) begin
                macro_writes[name]++;
            end
            if (enable === 1'b1) begin
                macro_enabled[name]++;
            end
        end else if (enable === 1'b1) begin
            outside_enables++;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Data bank reads of each frame and the table of all macros
// ----------------------------------------------------------------------------

module gdc_enable_count;

    import gdc_enable_count_pkg::*;

    localparam string DATA_BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist";
    localparam int    DATA_BANKS       = 8;

    string  path;
    int     handle;
    real    reads_bound;
    bit     bounded;
    bit     frame_seen     = 0;
    int     frames_checked = 0;
    longint frame_start_reads [string];

    initial begin
        bounded = $value$plusargs("data_reads_max=%f", reads_bound);
    end

    always @(posedge tarqeq_gdc_tb.core_clk) begin
        if (gdc_tb_pkg::frame_active) begin
            window_cycles++;
        end
    end

    // Data banks are found by their master, since a netlist renames the
    // instances. The probes count on rising edges inside the frame only, so
    // on the falling edge the counts are settled and stay still between
    // frames.
    always @(negedge tarqeq_gdc_tb.core_clk) begin
        if (!gdc_tb_pkg::frame_active) begin
            if (frame_seen) begin
                frame_reads_check();
            end
            foreach (macro_master[name]) begin
                frame_start_reads[name] = macro_reads[name];
            end
        end
        frame_seen = gdc_tb_pkg::frame_active;
    end

    // A frame cut short by a core reset is divided by all its samples, which
    // only lowers its figure
    function automatic void frame_reads_check();
        int     banks = 0;
        real    rate;
        real    least = 1.0e9;
        real    most  = 0.0;
        string  most_name;

        foreach (macro_master[name]) begin
            if (macro_master[name] != DATA_BANK_MASTER) begin
                continue;
            end
            banks++;
            rate = real'(macro_reads[name] - frame_start_reads[name])
                   / real'((gdc_tb_pkg::frame_samples > 0) ? gdc_tb_pkg::frame_samples : 1);
            least = (rate < least) ? rate : least;
            if (rate >= most) begin
                most = rate;
                most_name = name;
            end
        end
        frames_checked++;
        $display("enable count: frame of %0d samples, %0.4f to %0.4f data bank reads per output sample, most in %s",
                 gdc_tb_pkg::frame_samples, least, most, most_name);
        if (banks != DATA_BANKS) begin
            gdc_tb_pkg::bench::fail($sformatf("enable count: %0d data bank macros found, expected %0d", banks, DATA_BANKS));
        end else if (bounded && most > reads_bound) begin
            gdc_tb_pkg::bench::fail($sformatf("%s read %0.4f words per output sample, word reuse keeps it at most %0.4f",
                                              most_name, most, reads_bound));
        end
    endfunction

    // A count that cannot be written fails the run, so no table is taken
    // from a run that did not count
    final begin
        if (bounded && frames_checked == 0) begin
            $error("enable count: +data_reads_max given, but no frame ended");
        end
        if (!$value$plusargs("enables=%s", path)) begin
            if (!bounded) begin
                $error("enable count: neither +enables=FILE nor +data_reads_max=BOUND given");
            end
        end else if (macro_master.size() == 0) begin
            $error("enable count: no SRAM macro found in the design");
        end else if (outside_enables != 0) begin
            $error("enable count: %0d macro enables outside the frame", outside_enables);
        end else begin
            handle = $fopen(path, "w");
            if (handle == 0) begin
                $error("enable count: cannot write %s", path);
            end else begin
                $fdisplay(handle, "instance\tmacro\treads\twrites\tenabled\tcycles");
                foreach (macro_master[name]) begin
                    $fdisplay(handle, "%s\t%s\t%0d\t%0d\t%0d\t%0d", name, macro_master[name], macro_reads[name],
                              macro_writes[name], macro_enabled[name], window_cycles);
                end
                $fclose(handle);
            end
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Probes on every macro of the kit's four masters
// ----------------------------------------------------------------------------

// A single-port macro reads when enabled without a write. A two-port
// macro writes on port A and reads on port B.
bind RM_IHPSG13_1P_256x64_c2_bm_bist gdc_enable_probe #(.MASTER("RM_IHPSG13_1P_256x64_c2_bm_bist"))
    u_enable_probe (.clock(A_CLK), .enable(A_MEN), .read(A_MEN & ~A_WEN), .write(A_MEN & A_WEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist gdc_enable_probe #(.MASTER("RM_IHPSG13_1P_64x64_c2_bm_bist"))
    u_enable_probe (.clock(A_CLK), .enable(A_MEN), .read(A_MEN & ~A_WEN), .write(A_MEN & A_WEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist gdc_enable_probe #(.MASTER("RM_IHPSG13_1P_256x32_c2_bm_bist"))
    u_enable_probe (.clock(A_CLK), .enable(A_MEN), .read(A_MEN & ~A_WEN), .write(A_MEN & A_WEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist gdc_enable_probe #(.MASTER("RM_IHPSG13_2P_256x32_c2_bm_bist"))
    u_enable_probe (.clock(A_CLK), .enable(A_MEN | B_MEN), .read(B_MEN), .write(A_MEN & A_WEN));

bind tarqeq_gdc_tb gdc_enable_count u_enable_count ();
