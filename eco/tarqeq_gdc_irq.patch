--- a/rtl/gdc_csr.v
+++ b/rtl/gdc_csr.v
@@ -153,7 +153,7 @@
         if (!rst_n) begin
             interrupt_level <= 1'b0;
         end else begin
-            interrupt_level <= done & irq_en;
+            interrupt_level <= irq_en & (done | rd_err | wr_err);
         end
     end
 
@@ -361,7 +361,7 @@
         case (hold_addr)
             A_CTRL:      register_data = {11'd0, plane_en, irq_en, 1'b0};
             A_STATUS:    register_data = {10'd0, plane, wr_err, rd_err, done, busy};
-            A_VERSION:   register_data = 16'h0100;
+            A_VERSION:   register_data = 16'h0101;
             A_CONFIG:    register_data = {8'd0, CONFIG_DEPTH};
             A_CYCLES_LO: register_data = cycles[15:0];
             A_CYCLES_HI: register_data = cycles[31:16];
--- a/tb/gdc_tb_axi_read.sv
+++ b/tb/gdc_tb_axi_read.sv
@@ -206,7 +206,7 @@
 
             // Next beat and address ready
             if (!beat_held) begin
-                if (bursts.size() > 0 && bursts[0].due <= cycle && !bench::random_chance(rvalid_gap_percent)) begin
+                if (bursts.size() > 0 && bursts[0].due <= cycle && !read_beats_held && !bench::random_chance(rvalid_gap_percent)) begin
                     next_rvalid = 1'b1;
                     next_rdata  = beat_data(bursts[0].address + 32'(16 * beat_index));
                     next_rlast  = beat_index == bursts[0].beats - 1;
@@ -217,6 +217,10 @@
                     end else if (bench::random_chance(rresp_error_percent)) begin
                         next_rresp = bench::error_response();
                     end
+                    if (read_error_next) begin
+                        next_rresp = bench::error_response();
+                        read_error_next = 0;
+                    end
                 end else begin
                     next_rvalid = 1'b0;
                     next_rdata  = random_beat();
--- a/tb/gdc_tb_axi_write.sv
+++ b/tb/gdc_tb_axi_write.sv
@@ -250,7 +250,7 @@
             // Next response, the frame's last one held while the bench asks
             last_response = responses.size() == 1 && bursts.size() == 0 && bench::frame_bytes_left() == 0;
             if (!response_held) begin
-                if (responses.size() > 0 && responses[0].due <= cycle && !(last_response_held && last_response)) begin
+                if (responses.size() > 0 && responses[0].due <= cycle && !(last_response_held && last_response) && !responses_held) begin
                     next_bvalid = 1'b1;
                     next_bresp  = 2'b00;
                     if (last_response_error && last_response) begin
@@ -261,6 +261,10 @@
                     end else if (bench::random_chance(bresp_error_percent)) begin
                         next_bresp = bench::error_response();
                     end
+                    if (response_error_next) begin
+                        next_bresp = bench::error_response();
+                        response_error_next = 0;
+                    end
                 end else begin
                     next_bvalid = 1'b0;
                     next_bresp  = 2'(bench::random_word());
--- a/tb/gdc_tb_pkg.sv
+++ b/tb/gdc_tb_pkg.sv
@@ -56,7 +56,7 @@
     localparam logic [15:0] STATUS_DONE   = 16'h0002;
     localparam logic [15:0] STATUS_RD_ERR = 16'h0004;
     localparam logic [15:0] STATUS_WR_ERR = 16'h0008;
-    localparam logic [15:0] VERSION_VALUE = 16'h0100;
+    localparam logic [15:0] VERSION_VALUE = 16'h0101;
 
     // Readable bits of each descriptor register
     localparam logic [15:0] DESC_READ_MASK [DESC_REGS] = '{
@@ -131,6 +131,10 @@
     bit chaos_inputs          = 0;
     bit last_response_held    = 0;
     bit last_response_error   = 0;
+    bit read_beats_held       = 0;
+    bit read_error_next       = 0;
+    bit responses_held        = 0;
+    bit response_error_next   = 0;
 
     // A generator of its own keeps every run repeatable in any simulator.
     int unsigned random_state = 32'h1234_5678;
@@ -253,6 +257,10 @@
             reset_readies_random = 0;
             last_response_held   = 0;
             last_response_error  = 0;
+            read_beats_held      = 0;
+            read_error_next      = 0;
+            responses_held       = 0;
+            response_error_next  = 0;
         endfunction
 
         static function logic [1:0] error_response();
@@ -723,13 +731,22 @@
             end
         endfunction
 
+        // The first source to rise while IRQ_EN is 1 raises irq
+        static function void error_irq_settle();
+            if (irq_enable_model && !done_model && !read_error_model && !write_error_model) begin
+                irq_settle(error_window);
+            end
+        endfunction
+
         static function void note_read_error();
+            error_irq_settle();
             read_error_model = 1;
             frame_read_error = 1;
             read_error_certain_time = $realtime + error_window;
         endfunction
 
         static function void note_write_error();
+            error_irq_settle();
             write_error_model = 1;
             frame_write_error = 1;
             write_error_certain_time = $realtime + error_window;
--- a/tb/tarqeq_gdc_tb.sv
+++ b/tb/tarqeq_gdc_tb.sv
@@ -518,11 +518,11 @@
         end
     end
 
-    // irq is DONE and IRQ_EN seen through the synchronizer
+    // irq is IRQ_EN and any of DONE, RD_ERR and WR_ERR seen through the synchronizer
     always @(negedge reg_clk) begin
         if (reg_checks_armed && checks_armed && reg_rst_n && irq_hold == 0 && $realtime > irq_settle_time
-                && irq !== (done_model && irq_enable_model)) begin
-            bench::fail($sformatf("irq is %b, DONE %0b and IRQ_EN %0b", irq, done_model, irq_enable_model));
+                && irq !== (irq_enable_model && (done_model || read_error_model || write_error_model))) begin
+            bench::fail($sformatf("irq is %b, DONE %0b, RD_ERR %0b, WR_ERR %0b and IRQ_EN %0b", irq, done_model, read_error_model, write_error_model, irq_enable_model));
         end
     end
 
@@ -1103,6 +1103,710 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Error interrupts
+    // ------------------------------------------------------------------------
+
+    // The bench allows the core three cycles from an error response to its
+    // interrupt level (the response flag, the status bit and the level are
+    // registers), and irq the stated edges of reg_clk after that
+    localparam int ERROR_LEVEL_CYCLES = 3;
+    localparam int ERROR_WAIT_LIMIT   = 20000;
+    localparam int IRQ_EDGES          = 3;
+    localparam int IRQ_RELEASE_EDGES  = 4;
+    localparam int IRQ_QUIET_EDGES    = 8;
+    localparam int SET_RACE_FIRST     = 1;
+    localparam int SET_RACE_LAST      = 8;
+    localparam int SET_RACE_ATTEMPTS  = 3;
+    localparam int POLL_LIMIT         = 200;
+
+    // Core clock edges and AXI handshakes, counted at the ports
+    longint  core_edges       = 0;
+    realtime core_edge_time   = 0.0;
+    realtime core_edge_period = 7.407;
+    int      addresses_taken  = 0;
+    int      last_beats_taken = 0;
+    int      responses_taken  = 0;
+    longint  response_edge    = 0;
+    int      read_beats_owed  = 0;
+    int      beats_taken      = 0;
+    longint  beat_edge        = 0;
+    int      errors_taken     = 0;
+
+    always @(posedge core_clk) begin
+        core_edges++;
+        core_edge_period = $realtime - core_edge_time;
+        core_edge_time = $realtime;
+        if (!core_rst_n || chaos_inputs) begin
+            addresses_taken = 0;
+            last_beats_taken = 0;
+            responses_taken = 0;
+            read_beats_owed = 0;
+            beats_taken = 0;
+            errors_taken = 0;
+        end else begin
+            if (wr_axi_awvalid === 1'b1 && wr_axi_awready === 1'b1) begin
+                addresses_taken++;
+            end
+            if (wr_axi_wvalid === 1'b1 && wr_axi_wready === 1'b1 && wr_axi_wlast === 1'b1) begin
+                last_beats_taken++;
+            end
+            if (wr_axi_bvalid === 1'b1 && wr_axi_bready === 1'b1) begin
+                responses_taken++;
+                response_edge = core_edges;
+                if (wr_axi_bresp !== 2'b00) begin
+                    errors_taken++;
+                end
+            end
+            if (rd_axi_arvalid === 1'b1 && rd_axi_arready === 1'b1) begin
+                read_beats_owed += int'(rd_axi_arlen) + 1;
+            end
+            if (rd_axi_rvalid === 1'b1 && rd_axi_rready === 1'b1) begin
+                read_beats_owed--;
+                beats_taken++;
+                beat_edge = core_edges;
+                if (rd_axi_rresp !== 2'b00) begin
+                    errors_taken++;
+                end
+            end
+        end
+    end
+
+    // Bursts with address and last beat in and no response yet
+    function automatic int responses_waiting();
+        return ((addresses_taken < last_beats_taken) ? addresses_taken : last_beats_taken) - responses_taken;
+    endfunction
+
+    // irq watch over a window, sampled on falling reg_clk edges
+    bit   irq_watch       = 0;
+    bit   irq_left        = 0;
+    logic irq_watch_level = 1'b0;
+
+    always @(negedge reg_clk) begin
+        if (irq_watch && irq !== irq_watch_level) begin
+            irq_left = 1;
+        end
+    end
+
+    task automatic irq_watch_start(input logic level);
+        irq_watch_level = level;
+        irq_left = 0;
+        irq_watch = 1;
+    endtask
+
+    function automatic bit irq_watch_stop();
+        irq_watch = 0;
+        return irq_left;
+    endfunction
+
+    task automatic irq_settled();
+        if (irq_settle_time > $realtime) begin
+            #(irq_settle_time - $realtime);
+        end
+    endtask
+
+    // irq at the level by the given rising edge of reg_clk from now
+    task automatic irq_by_edge(input logic level, input int edges, input string what);
+        for (int count = 0; count < edges; count++) begin
+            @(posedge reg_clk);
+            @(negedge reg_clk);
+            if (irq === level) begin
+                return;
+            end
+        end
+        bench::fail($sformatf("irq not %b by rising reg_clk edge %0d after %s", level, edges, what));
+    endtask
+
+    task automatic wait_error(input int seen, input string what);
+        longint limit;
+        limit = core_edges + ERROR_WAIT_LIMIT;
+        wait (errors_taken > seen || core_edges > limit);
+        if (errors_taken <= seen) begin
+            bench::fail($sformatf("no %s error response within %0d core cycles", what, ERROR_WAIT_LIMIT));
+        end
+    endtask
+
+    task automatic irq_rises_after_error(input string what);
+        repeat (ERROR_LEVEL_CYCLES) begin
+            @(posedge core_clk);
+        end
+        irq_by_edge(1'b1, IRQ_EDGES, what);
+    endtask
+
+    // A CTRL or STATUS write after which irq either holds the level throughout,
+    // or reaches it by the stated edges after reg_ack rises. The core has
+    // performed the write before it acknowledges.
+    task automatic irq_write(input logic [9:0] address, input logic [15:0] data, input logic level, input bit holds,
+                             input string what);
+        irq_settled();
+        if (holds) begin
+            irq_watch_start(level);
+        end
+        fork
+            reg_write(address, data);
+            begin
+                @(posedge reg_ack);
+                if (holds) begin
+                    repeat (IRQ_EDGES + 1) begin
+                        @(posedge reg_clk);
+                    end
+                    @(negedge reg_clk);
+                end else begin
+                    irq_by_edge(level, IRQ_EDGES, $sformatf("reg_ack rose for %s", what));
+                end
+            end
+        join
+        if (holds && irq_watch_stop()) begin
+            bench::fail($sformatf("irq left %b during %s", level, what));
+        end
+    endtask
+
+    // Each case starts from both resets, with its descriptors written
+    task automatic error_case(input string title, input string name);
+        $display("error interrupt case: %s", title);
+        bench::fabric_defaults();
+        read_latency_min = 20;
+        read_latency_max = 30;
+        apply_reset(1'b1, 1'b1);
+        bench::load_case(case_dir, case_for(name));
+        write_case_descriptors();
+    endtask
+
+    task automatic finish_frame();
+        write_channels_held = 0;
+        read_beats_held = 0;
+        responses_held = 0;
+        wait_frame_complete();
+        check_frame_end();
+    endtask
+
+    task automatic error_version();
+        error_case("VERSION", "small");
+        reg_check(REG_VERSION, VERSION_VALUE);
+        write_channels_held = 1;
+        start_frame(bench::case_planes(), 1'b1);
+        reg_check(REG_VERSION, VERSION_VALUE);
+        finish_frame();
+        reg_check(REG_VERSION, VERSION_VALUE);
+        clear_done();
+    endtask
+
+    task automatic error_read_irq();
+        int seen;
+        error_case("read error while DONE is 0", "small");
+        rresp_error_first = 1;
+        write_channels_held = 1;
+        seen = errors_taken;
+        fork
+            start_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "read");
+                irq_rises_after_error("the read error");
+            end
+        join
+        status_check(STATUS_BUSY | STATUS_RD_ERR);
+        finish_frame();
+        status_check(STATUS_DONE | STATUS_RD_ERR);
+        irq_write(REG_STATUS, STATUS_DONE, 1'b1, 1'b1, "the clear of DONE with RD_ERR set");
+        irq_write(REG_STATUS, STATUS_RD_ERR, 1'b0, 1'b0, "the clear of RD_ERR");
+        status_check(16'h0000);
+    endtask
+
+    task automatic error_write_irq();
+        int seen;
+        error_case("write error while DONE is 0", "small");
+        bresp_error_first = 1;
+        seen = errors_taken;
+        fork
+            start_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "write");
+                write_channels_held = 1;
+                irq_rises_after_error("the write error");
+            end
+        join
+        if (!frame_active) begin
+            bench::fail("the frame ended before the write error was checked");
+        end
+        status_check(STATUS_BUSY | STATUS_WR_ERR);
+        finish_frame();
+        status_check(STATUS_DONE | STATUS_WR_ERR);
+        irq_write(REG_STATUS, STATUS_DONE, 1'b1, 1'b1, "the clear of DONE with WR_ERR set");
+        irq_write(REG_STATUS, STATUS_WR_ERR, 1'b0, 1'b0, "the clear of WR_ERR");
+        status_check(16'h0000);
+    endtask
+
+    task automatic error_enable_irq();
+        int seen;
+        error_case("read error with IRQ_EN at 0, then IRQ_EN written 1", "small");
+        rresp_error_first = 1;
+        write_channels_held = 1;
+        seen = errors_taken;
+        fork
+            start_frame(bench::case_planes(), 1'b0);
+            begin
+                wait_error(seen, "read");
+                irq_watch_start(1'b0);
+            end
+        join
+        repeat (IRQ_QUIET_EDGES) begin
+            @(posedge reg_clk);
+        end
+        status_check(STATUS_BUSY | STATUS_RD_ERR);
+        if (irq_watch_stop()) begin
+            bench::fail("irq rose after a read error with IRQ_EN at 0");
+        end
+        irq_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b1, plane_enable_model), 1'b1, 1'b0,
+                  "IRQ_EN written 1 with RD_ERR set");
+        status_check(STATUS_BUSY | STATUS_RD_ERR);
+        finish_frame();
+        irq_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, plane_enable_model), 1'b0, 1'b0,
+                  "IRQ_EN written 0 with DONE and RD_ERR set");
+        reg_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR);
+        status_check(16'h0000);
+    endtask
+
+    task automatic error_clear_order();
+        int seen;
+        error_case("two error sources cleared one at a time", "small");
+        rresp_error_first = 1;
+        bresp_error_first = 1;
+        seen = errors_taken;
+        start_frame(bench::case_planes(), 1'b1);
+        wait_error(seen + 1, "read and a write");
+        write_channels_held = 1;
+        status_check(STATUS_BUSY | STATUS_RD_ERR | STATUS_WR_ERR);
+        irq_write(REG_STATUS, STATUS_RD_ERR, 1'b1, 1'b1, "the clear of RD_ERR with WR_ERR set");
+        status_check(STATUS_BUSY | STATUS_WR_ERR);
+        irq_write(REG_STATUS, STATUS_WR_ERR, 1'b0, 1'b0, "the clear of WR_ERR, the last source");
+        status_check(STATUS_BUSY);
+        finish_frame();
+        clear_done();
+    endtask
+
+    // No error response can follow a frame's last write response, so the
+    // error on that response is the nearest to the cycle that sets DONE
+    task automatic error_at_done();
+        int seen;
+        error_case("error on the frame's last write response", "small");
+        last_response_error = 1;
+        seen = errors_taken;
+        fork
+            run_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "write");
+                irq_rises_after_error("the error on the last write response");
+            end
+        join
+        status_check(STATUS_DONE | STATUS_WR_ERR);
+        irq_write(REG_STATUS, STATUS_DONE, 1'b1, 1'b1, "the clear of DONE with WR_ERR set");
+        status_check(STATUS_WR_ERR);
+        irq_write(REG_STATUS, STATUS_WR_ERR, 1'b0, 1'b0, "the clear of WR_ERR");
+        status_check(16'h0000);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Error response against a write of 1 to its status bit
+    // ------------------------------------------------------------------------
+
+    function automatic logic [15:0] error_bit(input bit read_side);
+        return read_side ? STATUS_RD_ERR : STATUS_WR_ERR;
+    endfunction
+
+    function automatic bit error_bit_model(input bit read_side);
+        return read_side ? read_error_model : write_error_model;
+    endfunction
+
+    function automatic int held_waiting(input bit read_side);
+        return read_side ? read_beats_owed : responses_waiting();
+    endfunction
+
+    function automatic int held_taken(input bit read_side);
+        return read_side ? beats_taken : responses_taken;
+    endfunction
+
+    task automatic wait_held_ready(input bit read_side);
+        for (int cycle = 0; held_waiting(read_side) == 0; cycle++) begin
+            if (cycle == PROGRESS_LIMIT) begin
+                bench::fail($sformatf("no %s waits to be released", read_side ? "read beat" : "write response"));
+                return;
+            end
+            @(posedge core_clk);
+        end
+        repeat ((read_side ? read_latency_max : bvalid_delay_max) + 2) begin
+            @(posedge core_clk);
+        end
+    endtask
+
+    // Lets one held read beat or write response go, with an error
+    task automatic release_error(input bit read_side);
+        if (read_side) begin
+            read_error_next = 1;
+            read_beats_held = 0;
+        end else begin
+            response_error_next = 1;
+            responses_held = 0;
+        end
+        @(posedge core_clk);
+        #(0.5);
+        read_beats_held = read_side;
+        responses_held = !read_side;
+    endtask
+
+    task automatic wait_held_taken(input bit read_side, input int taken);
+        for (int cycle = 0; cycle < 10 && held_taken(read_side) <= taken; cycle++) begin
+            @(posedge core_clk);
+        end
+    endtask
+
+    task automatic release_error_now(input bit read_side);
+        int taken;
+        wait_held_ready(read_side);
+        taken = held_taken(read_side);
+        release_error(read_side);
+        wait_held_taken(read_side, taken);
+    endtask
+
+    // The held error is let go so that the core takes it at rising core_clk
+    // edge 'target', counted from the reg_clk edge at which the register port
+    // samples the request (edge 0 is the last one at or before it). The slave
+    // drives it at the next falling edge, so the core takes it at the second
+    // rising edge after the release. A point whose sampling edge meets a
+    // core_clk edge, or whose release comes too late for the target, is not
+    // clean.
+    task automatic release_on_edge(input bit read_side, input realtime sampled, input int target, output int landed,
+                                   output bit clean);
+        realtime since;
+        longint  sample_edges;
+        int      index;
+        int      taken;
+        bit      on_time;
+        bit      raised;
+
+        taken = held_taken(read_side);
+        sample_edges = 0;
+        fork
+            begin
+                wait (reg_req === 1'b1);
+                raised = $realtime - REG_DRIVE_DELAY + REG_PERIOD - sampled < 0.01
+                         && sampled - ($realtime - REG_DRIVE_DELAY + REG_PERIOD) < 0.01;
+                @(posedge reg_clk);
+                since = $realtime - core_edge_time;
+                sample_edges = core_edges;
+                clean = raised && since > 0.05 && since < core_edge_period - 0.05;
+            end
+            begin
+                do begin
+                    @(posedge core_clk);
+                    if ($realtime <= sampled) begin
+                        index = -int'($floor((sampled - $realtime) / core_edge_period));
+                    end else begin
+                        index = int'($floor(($realtime - sampled) / core_edge_period)) + 1;
+                    end
+                end while (index < target - 2);
+                on_time = index == target - 2;
+                #(0.5);
+                release_error(read_side);
+            end
+        join
+        clean = clean && on_time;
+        wait_held_taken(read_side, taken);
+        landed = (held_taken(read_side) > taken) ? int'((read_side ? beat_edge : response_edge) - sample_edges) : -100;
+    endtask
+
+    // One point: a STATUS read, or a write of 1 to the error bit while it is
+    // set, with the error at the target edge. IRQ_EN is 1 and the bit is the
+    // only source, so irq shows whether the bit ever fell. wr_axi_bready is
+    // always high, so a response lands where it is aimed. rd_axi_rready may
+    // hold a beat, and such a point is not clean.
+    task automatic set_race_point(input bit read_side, input bit clear, input int target, output bit outcome,
+                                  output bit kept, output bit clean);
+        logic [15:0] value;
+        bit          completed;
+        int          landed;
+        realtime     sampled;
+
+        if (clear && !error_bit_model(read_side)) begin
+            release_error_now(read_side);
+        end
+        if (!clear && error_bit_model(read_side)) begin
+            reg_write(REG_STATUS, error_bit(read_side));
+        end
+        wait_held_ready(read_side);
+        irq_settled();
+        irq_hold++;
+        irq_watch_start(1'b1);
+
+        // The master raises the request 2 ns after the next reg_clk edge, and
+        // the port samples it one edge later
+        @(posedge reg_clk);
+        #(0.1);
+        sampled = $realtime - 0.1 + 2 * REG_PERIOD;
+        fork
+            register_transfer(clear, REG_STATUS, error_bit(read_side), value, completed);
+            release_on_edge(read_side, sampled, target, landed, clean);
+        join
+        if (clear) begin
+            #(STATUS_WAIT);
+            reg_read(REG_STATUS, value);
+        end
+        kept = !irq_watch_stop();
+        outcome = |(value & error_bit(read_side));
+        if (clear && read_side) begin
+            read_error_model = outcome;
+            read_error_certain_time = $realtime;
+        end
+        if (clear && !read_side) begin
+            write_error_model = outcome;
+            write_error_certain_time = $realtime;
+        end
+        irq_hold--;
+        bench::irq_settle(3 * REG_PERIOD + 1.0);
+        $display("%s set race: %s, error at edge %0d (aimed at %0d, clean %0b), bit %0b, irq held %0b",
+                 read_side ? "RD_ERR" : "WR_ERR", clear ? "write of 1" : "read", landed, target, clean, outcome, kept);
+        if (clean && landed != target) begin
+            if (read_side) begin
+                clean = 0;
+            end else begin
+                bench::fail($sformatf("write response aimed at core_clk edge %0d of the request landed at edge %0d",
+                                      target, landed));
+            end
+        end
+    endtask
+
+    // A read sees the bit from errors taken two edges ahead of the core's
+    // access, so at each edge exactly one of the read seeing the bit and the
+    // write of 1 leaving it set holds. At the first edge where the write
+    // leaves it set, the set and the write fall in one cycle and irq stays.
+    task automatic error_set_race(input bit read_side);
+        string name;
+        bit    outcome;
+        bit    kept;
+        bit    clean;
+        bit    read_set [int];
+        bit    clear_set [int];
+        bit    clear_kept [int];
+        int    read_from;
+        int    clear_from;
+        int    attempts;
+
+        name = read_side ? "RD_ERR" : "WR_ERR";
+        error_case($sformatf("error in the cycle of a write of 1 to %s", name), read_side ? "small" : "seqwrap");
+        if (read_side) begin
+            read_beats_held = 1;
+            write_channels_held = 1;
+        end else begin
+            responses_held = 1;
+        end
+        start_frame(bench::case_planes(), 1'b1);
+        for (int target = SET_RACE_FIRST; target <= SET_RACE_LAST; target++) begin
+            attempts = 0;
+            do begin
+                set_race_point(read_side, 1'b0, target, outcome, kept, clean);
+                attempts++;
+            end while (!clean && attempts < SET_RACE_ATTEMPTS);
+            if (clean) begin
+                read_set[target] = outcome;
+            end
+        end
+        for (int target = SET_RACE_LAST; target >= SET_RACE_FIRST; target--) begin
+            attempts = 0;
+            do begin
+                set_race_point(read_side, 1'b1, target, outcome, kept, clean);
+                attempts++;
+            end while (!clean && attempts < SET_RACE_ATTEMPTS);
+            if (clean) begin
+                clear_set[target] = outcome;
+                clear_kept[target] = kept;
+            end
+        end
+
+        // Each outcome changes once
+        read_from = -1;
+        clear_from = -1;
+        foreach (read_set[target]) begin
+            if (read_from < 0 && !read_set[target]) begin
+                read_from = target;
+            end else if (read_from >= 0 && read_set[target]) begin
+                bench::fail($sformatf("a STATUS read saw %s set at edge %0d, but not at edge %0d", name, target, read_from));
+            end
+        end
+        foreach (clear_set[target]) begin
+            if (clear_from < 0 && clear_set[target]) begin
+                clear_from = target;
+            end else if (clear_from >= 0 && !clear_set[target]) begin
+                bench::fail($sformatf("a write of 1 cleared %s set at edge %0d, but not at edge %0d", name, target, clear_from));
+            end
+        end
+        $display("%s set race: a read misses the error from edge %0d, the set wins over a write of 1 from edge %0d",
+                 name, read_from, clear_from);
+        if (read_from < 0 || clear_from < 0 || !read_set.exists(read_from - 1) || !clear_set.exists(clear_from - 1)) begin
+            bench::fail($sformatf("the %s set race does not reach both outcomes of the read and the write on clean points", name));
+        end
+
+        // Read and write against each other, and irq where they meet
+        foreach (clear_set[target]) begin
+            if (read_set.exists(target) && read_set[target] == clear_set[target]) begin
+                bench::fail($sformatf("error at edge %0d: a read saw %s %0b and a write of 1 left it %0b",
+                                      target, name, read_set[target], clear_set[target]));
+            end
+        end
+        if (clear_from >= 0 && !clear_kept[clear_from]) begin
+            bench::fail($sformatf("irq fell although the error at edge %0d won over the write of 1 to %s", clear_from, name));
+        end
+
+        finish_frame();
+        irq_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR, 1'b0, 1'b0, "the clear of DONE and the error bits");
+        status_check(16'h0000);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Service sequence and resets
+    // ------------------------------------------------------------------------
+
+    task automatic error_service();
+        logic [15:0] recorded;
+        logic [15:0] value;
+        int          seen;
+        int          polls;
+
+        error_case("error response on every burst, serviced through to DONE", "small");
+        rresp_error_percent = 100;
+        bresp_error_percent = 100;
+        seen = errors_taken;
+        fork
+            start_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "read");
+                irq_rises_after_error("the frame's first error");
+            end
+        join
+
+        // Record the bits and mask the interrupt
+        read_status(recorded);
+        if (recorded[1:0] !== 2'b01 || recorded[2] !== 1'b1) begin
+            bench::fail($sformatf("STATUS %04x as the error interrupt is served, expected BUSY and RD_ERR set", recorded));
+        end
+        irq_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, plane_enable_model), 1'b0, 1'b0, "IRQ_EN written 0");
+
+        // Poll for DONE
+        polls = 0;
+        do begin
+            #(STATUS_WAIT);
+            read_status(value);
+            polls++;
+        end while (value[1] !== 1'b1 && polls < POLL_LIMIT);
+        if (value[1] !== 1'b1) begin
+            bench::fail($sformatf("DONE not set after %0d polls", polls));
+        end
+        wait_frame_complete();
+        check_frame_end();
+        status_check(STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
+
+        // Clear the bits and enable again before the next START
+        reg_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
+        status_check(16'h0000);
+        irq_write(REG_CTRL, bench::ctrl_value(1'b0, 1'b1, plane_enable_model), 1'b0, 1'b1,
+                  "IRQ_EN written 1 with no source set");
+        $display("error service: STATUS %04x recorded, DONE after %0d polls", recorded, polls);
+
+        bench::fabric_defaults();
+        read_latency_min = 20;
+        read_latency_max = 30;
+        run_frame(bench::case_planes(), 1'b1);
+        clear_done();
+    endtask
+
+    task automatic error_core_reset();
+        int seen;
+        error_case("core reset alone after an error", "small");
+        rresp_error_first = 1;
+        write_channels_held = 1;
+        seen = errors_taken;
+        fork
+            start_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "read");
+                irq_rises_after_error("the read error ahead of the core reset");
+            end
+        join
+        status_check(STATUS_BUSY | STATUS_RD_ERR);
+        fork
+            begin
+                #(1.0);
+                apply_reset(1'b1, 1'b0);
+            end
+            begin
+                @(negedge core_rst_n);
+                irq_by_edge(1'b0, IRQ_EDGES, "core_rst_n fell");
+            end
+        join
+        bench::fabric_defaults();
+        read_latency_min = 20;
+        read_latency_max = 30;
+        status_check(16'h0000);
+        reg_check(REG_CTRL, bench::ctrl_value(1'b0, 1'b0, 3'b111));
+
+        // The next error interrupts again
+        write_case_descriptors();
+        rresp_error_first = 1;
+        seen = errors_taken;
+        fork
+            run_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "read");
+                irq_rises_after_error("the first read error after the core reset");
+            end
+        join
+        irq_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR, 1'b0, 1'b0, "the clear of DONE and RD_ERR");
+        status_check(16'h0000);
+    endtask
+
+    task automatic error_reg_reset();
+        int seen;
+        error_case("register port reset alone with WR_ERR set", "small");
+        bresp_error_first = 1;
+        seen = errors_taken;
+        fork
+            start_frame(bench::case_planes(), 1'b1);
+            begin
+                wait_error(seen, "write");
+                write_channels_held = 1;
+                irq_rises_after_error("the write error ahead of the register port reset");
+            end
+        join
+        status_check(STATUS_BUSY | STATUS_WR_ERR);
+        fork
+            begin
+                #(1.0);
+                apply_reset(1'b0, 1'b1);
+            end
+            begin
+                @(posedge reg_rst_n);
+                irq_by_edge(1'b1, IRQ_RELEASE_EDGES, "reg_rst_n rose");
+            end
+        join
+        status_check(STATUS_BUSY | STATUS_WR_ERR);
+        reg_check(REG_CTRL, bench::ctrl_value(1'b0, 1'b1, plane_enable_model));
+        finish_frame();
+        irq_write(REG_STATUS, STATUS_DONE | STATUS_WR_ERR, 1'b0, 1'b0, "the clear of DONE and WR_ERR");
+        status_check(16'h0000);
+    endtask
+
+    task automatic test_error_interrupts();
+        error_version();
+        error_read_irq();
+        error_write_irq();
+        error_enable_irq();
+        error_clear_order();
+        error_at_done();
+        error_set_race(1'b1);
+        error_set_race(1'b0);
+        error_service();
+        error_core_reset();
+        error_reg_reset();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Registers
     // ------------------------------------------------------------------------
 
@@ -1707,7 +2411,10 @@
                              test_case_frame("gap15");
                              run_case("resident");
                          end
-            "errors":    test_errors();
+            "errors":    begin
+                             test_errors();
+                             test_error_interrupts();
+                         end
             "edges":     begin
                              write_order        = WRITE_ADDRESS_FIRST;
                              read_latency_min   = 20;
