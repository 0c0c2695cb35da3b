// ============================================================================
// tarqeq_gdc_rate_tb.sv  Sustained rate at a fabric read latency of the grade
// ============================================================================
//
// The fabric's read latency is fixed in nanoseconds (267 to 326 ns), so a
// faster core clock sees it as more cycles: 36 to 44 at 135 MHz, 40 to 49 at
// 148.5 MHz. This bench runs the self-checking bench's workload test
// unchanged, with the latency range of the grade in place of the workload's
// 36 to 44 cycles. The workload test fails below 1.4 samples per cycle; this
// bench also fails if the range was not applied or the fabric returned a
// burst sooner than the range allows.
//
// Plusargs: +rate_latency_min=N +rate_latency_max=N (default 40 and 49),
// and those of the self-checking bench (+test=workload, +period_ns=...).

module tarqeq_gdc_rate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import gdc_tb_pkg::*;

    int latency_min = 40;
    int latency_max = 49;

    tarqeq_gdc_tb bench_top ();

    // ------------------------------------------------------------------------
    // Latency range
    // ------------------------------------------------------------------------

    // The workload test sets 36 to 44 at time 0, ahead of its reset; the
    // range of the grade replaces it one nanosecond later, long before the
    // first read burst
    initial begin
        void'($value$plusargs("rate_latency_min=%d", latency_min));
        void'($value$plusargs("rate_latency_max=%d", latency_max));
        #1;
        if (gdc_tb_pkg::read_latency_min != 36 || gdc_tb_pkg::read_latency_max != 44) begin
            bench::fail($sformatf("rate: the test set a read latency of %0d to %0d cycles, not the workload's 36 to 44",
                                  gdc_tb_pkg::read_latency_min, gdc_tb_pkg::read_latency_max));
        end
        gdc_tb_pkg::read_latency_min = latency_min;
        gdc_tb_pkg::read_latency_max = latency_max;
        $display("RATE read latency %0d to %0d cycles", latency_min, latency_max);
    end

    // ------------------------------------------------------------------------
    // Observed latency, from each accepted read address to its first beat
    // ------------------------------------------------------------------------

    longint accepted[$];
    longint cycle         = 0;
    longint seen_min      = -1;
    longint seen_max      = -1;
    longint seen_sum      = 0;
    int     bursts        = 0;
    bit     in_burst      = 0;

    always @(posedge bench_top.core_clk) begin
        cycle <= cycle + 1;
        if (bench_top.rd_axi_arvalid === 1'b1 && bench_top.rd_axi_arready === 1'b1) begin
            accepted.push_back(cycle);
        end
        if (bench_top.rd_axi_rvalid === 1'b1 && bench_top.rd_axi_rready === 1'b1) begin
            if (!in_burst) begin
                longint latency;
                if (accepted.size() == 0) begin
                    bench::fail("rate: read beat with no accepted address");
                end else begin
                    latency = cycle - accepted.pop_front();
                    if (seen_min < 0 || latency < seen_min) seen_min = latency;
                    if (latency > seen_max) seen_max = latency;
                    seen_sum += latency;
                    bursts++;
                    if (latency < longint'(latency_min)) begin
                        bench::fail($sformatf("rate: a burst returned after %0d cycles, under the range's %0d",
                                              latency, latency_min));
                    end
                end
            end
            in_burst = (bench_top.rd_axi_rlast !== 1'b1);
        end
    end

    final begin
        if (bursts == 0) begin
            $display("RATE FAIL no read burst was seen");
        end else begin
            $display("RATE bursts %0d, latency seen %0d to %0d cycles, mean %0.1f",
                     bursts, seen_min, seen_max, real'(seen_sum) / real'(bursts));
        end
    end

endmodule
