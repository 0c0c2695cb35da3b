// ============================================================================
// gdc_cache_core.v  Source cache core
// ============================================================================

module gdc_cache_core #(
    parameter MISS_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         plane_start,
    input  wire [31:0]  src_base,
    input  wire [15:0]  src_stride,
    output reg          cache_idle,
    output wire         rd_error,
    output wire         fill_count_pulse,

    input  wire         coord_valid,
    output wire         coord_ready,
    input  wire [15:0]  coord_x0,
    input  wire [15:0]  coord_y0,
    input  wire [15:0]  coord_x1,
    input  wire [15:0]  coord_y1,

    output wire         pix_valid,
    output wire [7:0]   pix_l0_p00,
    output wire [7:0]   pix_l0_p10,
    output wire [7:0]   pix_l0_p01,
    output wire [7:0]   pix_l0_p11,
    output wire [4:0]   pix_l0_ax,
    output wire [4:0]   pix_l0_ay,
    output wire [7:0]   pix_l1_p00,
    output wire [7:0]   pix_l1_p10,
    output wire [7:0]   pix_l1_p01,
    output wire [7:0]   pix_l1_p11,
    output wire [4:0]   pix_l1_ax,
    output wire [4:0]   pix_l1_ay,

    input  wire [9:0]   sink_room_pairs,

    input  wire         mesh_req_valid,
    output wire         mesh_req_ready,
    input  wire [31:0]  mesh_req_addr,
    input  wire [7:0]   mesh_req_len,
    output wire         mesh_beat_valid,
    input  wire         mesh_beat_ready,
    output wire [127:0] mesh_beat_data,

    output wire [31:0]  rd_axi_araddr,
    output wire [7:0]   rd_axi_arlen,
    output wire         rd_axi_arvalid,
    input  wire         rd_axi_arready,
    input  wire [127:0] rd_axi_rdata,
    input  wire [1:0]   rd_axi_rresp,
    input  wire         rd_axi_rlast,
    input  wire         rd_axi_rvalid,
    output wire         rd_axi_rready
);

    function integer ceil_log2;
        input integer value;
        integer rest;
        begin
            ceil_log2 = 0;
            rest      = value - 1;
            while (rest > 0) begin
                ceil_log2 = ceil_log2 + 1;
                rest      = rest >> 1;
            end
        end
    endfunction

    // The sequence number has one bit more than a count of MISS_DEPTH
    // fills, so the window of outstanding fills covers at most half of it
    localparam IDXW = ceil_log2(MISS_DEPTH);
    localparam SEQW = ceil_log2(MISS_DEPTH + 1) + 1;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    wire            alloc;
    wire [10:0]     alloc_row;
    wire [4:0]      alloc_xline;
    wire            tracker_full;
    wire            tracker_busy;
    wire [SEQW-1:0] next_seq;
    wire [SEQW-1:0] last_seq;
    wire [SEQW-1:0] oldest_seq;
    wire [SEQW-1:0] outstanding;
    wire            tracker_idle;

    wire            push;
    wire [31:0]     push_record0;
    wire [31:0]     push_record1;
    wire            push_ready;
    wire            room0;
    wire            room1;
    wire            tag_idle;

    wire            use_commit;
    wire [3:0]      use_word0;
    wire [3:0]      use_word1;
    wire [7:0]      use_columns;
    wire [3:0]      query_s1_word0;
    wire [3:0]      query_s1_word1;
    wire [3:0]      query_s2_word0;
    wire [3:0]      query_s2_word1;
    wire [7:0]      live_s1_0;
    wire [7:0]      live_s1_1;
    wire [7:0]      live_s2_0;
    wire [7:0]      live_s2_1;

    wire            head_valid0;
    wire [24:0]     head_sample0;
    wire [7:0]      head_need0;
    wire            head_ready0;
    wire            unused_head_valid1;
    wire [24:0]     head_sample1;
    wire [7:0]      head_need1;
    wire            unused_head_ready1;
    wire            fifo_empty0;
    wire            unused_fifo_empty1;
    wire            issue;

    wire            fill_release;
    wire [4:0]      fill_row;
    wire [2:0]      fill_xline;
    wire            fill_req_valid;
    wire            fill_req_ready;
    wire [31:0]     fill_req_addr;
    wire            fill_beat_valid;
    wire [127:0]    fill_beat_data;
    wire [1:0]      fill_beat_count;
    wire            fill_beat_take;
    wire            fill_idle;
    wire            arbiter_idle;

    wire            write_valid;
    wire [7:0]      write_banks;
    wire [7:0]      write_address;
    wire [127:0]    write_data;
    wire            write_grant;

    wire [511:0]    bank_data;
    wire            slot_valid;
    wire [1:0]      slot_present;
    wire [15:0]     slot_lane0;
    wire [15:0]     slot_lane1;
    wire            bank_idle;

    // ------------------------------------------------------------------------
    // Lookup side
    // ------------------------------------------------------------------------

    gdc_tag_unit #(
        .SEQW (SEQW)
    ) u_tag_unit (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .plane_start    (plane_start),
        .coord_valid    (coord_valid),
        .coord_ready    (coord_ready),
        .coord_x0       (coord_x0),
        .coord_y0       (coord_y0),
        .coord_x1       (coord_x1),
        .coord_y1       (coord_y1),
        .alloc          (alloc),
        .alloc_row      (alloc_row),
        .alloc_xline    (alloc_xline),
        .tracker_full   (tracker_full),
        .tracker_busy   (tracker_busy),
        .next_seq       (next_seq),
        .last_seq       (last_seq),
        .fifo_room      (room0 & room1),
        .push           (push),
        .push_record0   (push_record0),
        .push_record1   (push_record1),
        .push_ready     (push_ready),
        .use_commit     (use_commit),
        .use_word0      (use_word0),
        .use_word1      (use_word1),
        .use_columns    (use_columns),
        .query_s1_word0 (query_s1_word0),
        .query_s1_word1 (query_s1_word1),
        .query_s2_word0 (query_s2_word0),
        .query_s2_word1 (query_s2_word1),
        .live_s1_0      (live_s1_0),
        .live_s1_1      (live_s1_1),
        .live_s2_0      (live_s2_0),
        .live_s2_1      (live_s2_1),
        .idle           (tag_idle)
    );

    gdc_line_use u_line_use (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .commit         (use_commit),
        .commit_word0   (use_word0),
        .commit_word1   (use_word1),
        .commit_columns (use_columns),
        .issue          (issue),
        .query_a_word0  (query_s1_word0),
        .query_a_word1  (query_s1_word1),
        .query_b_word0  (query_s2_word0),
        .query_b_word1  (query_s2_word1),
        .live_a0        (live_s1_0),
        .live_a1        (live_s1_1),
        .live_b0        (live_s2_0),
        .live_b1        (live_s2_1)
    );

    gdc_miss_tracker #(
        .MISS_DEPTH (MISS_DEPTH),
        .IDXW       (IDXW),
        .SEQW       (SEQW)
    ) u_miss_tracker (
        .clk            (clk),
        .rst_n          (rst_n),
        .plane_start    (plane_start),
        .src_base       (src_base),
        .src_stride     (src_stride),
        .alloc          (alloc),
        .alloc_row      (alloc_row),
        .alloc_xline    (alloc_xline),
        .full           (tracker_full),
        .busy           (tracker_busy),
        .next_seq       (next_seq),
        .last_seq       (last_seq),
        .oldest_seq     (oldest_seq),
        .outstanding    (outstanding),
        .fill_release   (fill_release),
        .fill_row       (fill_row),
        .fill_xline     (fill_xline),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .idle           (tracker_idle)
    );

    // ------------------------------------------------------------------------
    // Request FIFOs, lane 0 gives the head state of both
    // ------------------------------------------------------------------------

    gdc_req_fifo #(
        .SEQW (SEQW)
    ) u_req_fifo0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .push         (push),
        .push_record  (push_record0),
        .push_ready   (push_ready),
        .room         (room0),
        .oldest_seq   (oldest_seq),
        .outstanding  (outstanding),
        .fill_release (fill_release),
        .head_valid   (head_valid0),
        .head_sample  (head_sample0),
        .head_need    (head_need0),
        .head_ready   (head_ready0),
        .pop          (issue),
        .empty        (fifo_empty0)
    );

    gdc_req_fifo #(
        .SEQW (SEQW)
    ) u_req_fifo1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .push         (push),
        .push_record  (push_record1),
        .push_ready   (push_ready),
        .room         (room1),
        .oldest_seq   (oldest_seq),
        .outstanding  (outstanding),
        .fill_release (fill_release),
        .head_valid   (unused_head_valid1),
        .head_sample  (head_sample1),
        .head_need    (head_need1),
        .head_ready   (unused_head_ready1),
        .pop          (issue),
        .empty        (unused_fifo_empty1)
    );

    // ------------------------------------------------------------------------
    // Read channel and fills
    // ------------------------------------------------------------------------

    gdc_rd_arbiter u_rd_arbiter (
        .clk              (clk),
        .rst_n            (rst_n),
        .fill_req_valid   (fill_req_valid),
        .fill_req_ready   (fill_req_ready),
        .fill_req_addr    (fill_req_addr),
        .fill_count_pulse (fill_count_pulse),
        .mesh_req_valid   (mesh_req_valid),
        .mesh_req_ready   (mesh_req_ready),
        .mesh_req_addr    (mesh_req_addr),
        .mesh_req_len     (mesh_req_len),
        .mesh_beat_valid  (mesh_beat_valid),
        .mesh_beat_ready  (mesh_beat_ready),
        .mesh_beat_data   (mesh_beat_data),
        .rd_axi_araddr    (rd_axi_araddr),
        .rd_axi_arlen     (rd_axi_arlen),
        .rd_axi_arvalid   (rd_axi_arvalid),
        .rd_axi_arready   (rd_axi_arready),
        .rd_axi_rdata     (rd_axi_rdata),
        .rd_axi_rresp     (rd_axi_rresp),
        .rd_axi_rlast     (rd_axi_rlast),
        .rd_axi_rvalid    (rd_axi_rvalid),
        .rd_axi_rready    (rd_axi_rready),
        .fill_beat_valid  (fill_beat_valid),
        .fill_beat_data   (fill_beat_data),
        .fill_beat_count  (fill_beat_count),
        .fill_beat_take   (fill_beat_take),
        .rd_error         (rd_error),
        .idle             (arbiter_idle)
    );

    gdc_fill_unit u_fill_unit (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (fill_beat_valid),
        .beat_data     (fill_beat_data),
        .beat_count    (fill_beat_count),
        .beat_take     (fill_beat_take),
        .line_row      (fill_row),
        .line_xline    (fill_xline),
        .write_valid   (write_valid),
        .write_banks   (write_banks),
        .write_address (write_address),
        .write_data    (write_data),
        .write_grant   (write_grant),
        .fill_release  (fill_release),
        .idle          (fill_idle)
    );

    // ------------------------------------------------------------------------
    // Data banks and crossbar
    // ------------------------------------------------------------------------

    gdc_bank_array u_bank_array (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid0),
        .head_ready      (head_ready0),
        .head_sample0    (head_sample0),
        .head_sample1    (head_sample1),
        .head_need0      (head_need0),
        .head_need1      (head_need1),
        .issue           (issue),
        .write_valid     (write_valid),
        .write_banks     (write_banks),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_grant     (write_grant),
        .sink_room_pairs (sink_room_pairs),
        .pix_valid       (pix_valid),
        .bank_data       (bank_data),
        .slot_valid      (slot_valid),
        .slot_present    (slot_present),
        .slot_lane0      (slot_lane0),
        .slot_lane1      (slot_lane1),
        .idle            (bank_idle)
    );

    gdc_xbar u_xbar (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .bank_data    (bank_data),
        .slot_valid   (slot_valid),
        .slot_present (slot_present),
        .slot_lane0   (slot_lane0),
        .slot_lane1   (slot_lane1),
        .pix_valid    (pix_valid),
        .pix_l0_p00   (pix_l0_p00),
        .pix_l0_p10   (pix_l0_p10),
        .pix_l0_p01   (pix_l0_p01),
        .pix_l0_p11   (pix_l0_p11),
        .pix_l0_ax    (pix_l0_ax),
        .pix_l0_ay    (pix_l0_ay),
        .pix_l1_p00   (pix_l1_p00),
        .pix_l1_p10   (pix_l1_p10),
        .pix_l1_p01   (pix_l1_p01),
        .pix_l1_p11   (pix_l1_p11),
        .pix_l1_ax    (pix_l1_ax),
        .pix_l1_ay    (pix_l1_ay)
    );

    // ------------------------------------------------------------------------
    // Idle status
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cache_idle <= 1'b1;
        else
            cache_idle <= tag_idle & fifo_empty0 & bank_idle & tracker_idle &
                          fill_idle & arbiter_idle;
    end

    // ------------------------------------------------------------------------
    // Cycle limits, checked in simulation
    // ------------------------------------------------------------------------

    // Synthesis skips the assertions and removes the state that only they
    // read. Pairs keep their order from the coordinate register to
    // pix_valid, so a pair is known by its count.
    localparam HIT_LIMIT     = 9;
    localparam RELEASE_LIMIT = 5;

    integer   cycle;
    integer   slots_committed;
    integer   slots_issued;
    integer   credit_hold_cycle;
    integer   pair_entry [0:511];
    reg       pair_timed [0:511];
    reg [8:0] pairs_entered;
    reg [8:0] pairs_committed;
    reg [8:0] pairs_delivered;
    reg       coord_taken;
    reg       coord_ready_q;

    integer         slot_start  [0:511];
    reg             slot_timed  [0:511];
    reg [SEQW-1:0]  slot_seq    [0:511];
    reg             slot_first  [0:511];
    integer         release_worst_first;
    integer         release_worst_second;

    // A pair is in the coordinate register from the cycle after its
    // handshake, or from the cycle after the skid register empties
    wire pair_enters = (coord_taken | ~coord_ready_q) & coord_ready;

    // Hit slots allocate nothing and wait on no outstanding fill
    wire [SEQW-1:0] push_distance = push_record0[SEQW-1:0] - oldest_seq;
    wire            push_hit      = ~alloc & ((push_distance >= outstanding) |
                                              (fill_release & (push_distance == {SEQW{1'b0}})));
    wire            push_first    = push & push_record0[31];
    wire            push_last     = push & push_record1[31];
    wire            fifo_clear    = (slots_committed == slots_issued + {31'd0, issue});

    // A ready head held with no fill write in its way is held by the credit
    wire head_conflict = write_valid & (|(write_banks & (head_need0 | head_need1)));
    wire credit_hold   = head_valid0 & head_ready0 & ~issue & ~head_conflict;
    wire last_beat     = fill_beat_valid & rd_axi_rlast;
    wire head_waiting  = head_valid0 & ~head_ready0;

    // Slots are numbered in FIFO order, so the head is slot slots_issued and
    // the second slot of a split head pair is the one behind it
    wire [8:0] head_slot    = slots_issued[8:0];
    wire [8:0] behind_slot  = head_slot + 9'd1;
    wire       head_split   = head_valid0 & slot_first[head_slot] & (slots_committed > slots_issued + 1);
    wire       behind_waits = (slot_seq[behind_slot] == oldest_seq) & (outstanding != {SEQW{1'b0}});
    wire       second_slot  = ~head_sample0[24];
    integer    release_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle             <= 0;
            slots_committed   <= 0;
            slots_issued      <= 0;
            credit_hold_cycle <= -1;
            release_worst_first  <= 0;
            release_worst_second <= 0;
            pairs_entered     <= 9'd0;
            pairs_committed   <= 9'd0;
            pairs_delivered   <= 9'd0;
            coord_taken       <= 1'b0;
            coord_ready_q     <= 1'b1;
        end else begin
            cycle         <= cycle + 1;
            coord_taken   <= coord_valid & coord_ready;
            coord_ready_q <= coord_ready;

            if (credit_hold)
                credit_hold_cycle <= cycle;

            // Hit limit: a hit whose pair meets empty request FIFOs reaches
            // pix_valid within HIT_LIMIT cycles of its coordinate register.
            // A pair that sees a cycle of credit hold is not checked.
            if (pair_enters) begin
                pair_entry[pairs_entered] <= cycle;
                pairs_entered             <= pairs_entered + 9'd1;
            end
            if (push)
                slots_committed <= slots_committed + 1;
            if (issue)
                slots_issued <= slots_issued + 1;
            if (push_first)
                pair_timed[pairs_committed] <= fifo_clear & push_hit;
            else if (push_last & ~push_hit)
                pair_timed[pairs_committed] <= 1'b0;
            if (push_last)
                pairs_committed <= pairs_committed + 9'd1;
            if (pix_valid) begin
                if (pair_timed[pairs_delivered] & (credit_hold_cycle < pair_entry[pairs_delivered])) begin
                    assert (cycle - pair_entry[pairs_delivered] <= HIT_LIMIT)
                    else $error("hit limit: pair %0d reached pix_valid %0d cycles after its coordinate register",
                                pairs_delivered, cycle - pair_entry[pairs_delivered]);
                end
                pairs_delivered <= pairs_delivered + 9'd1;
            end

            // Release limit: both slots of the pair at the FIFO head in the
            // cycle of a fill's last-beat handshake have their bank reads,
            // two cycles after issue, within RELEASE_LIMIT cycles of that
            // handshake. The head slot is timed while it waits, and the
            // second slot of a split pair while it waits on this fill. A
            // cycle of credit hold ends the measurement without a check. A
            // slot that waits on a later fill is timed again from that
            // fill's last beat.
            if (push) begin
                slot_timed[slots_committed[8:0]] <= 1'b0;
                slot_seq[slots_committed[8:0]]   <= push_record0[SEQW-1:0];
                slot_first[slots_committed[8:0]] <= push_record0[31] & ~push_record1[31];
            end
            if (issue & slot_timed[head_slot]) begin
                release_delay = cycle + 2 - slot_start[head_slot];
                assert (release_delay <= RELEASE_LIMIT)
                else $error("release limit: %s slot read %0d cycles after its last beat",
                            second_slot ? "second" : "first", release_delay);
                if (second_slot) begin
                    assert (release_delay <= release_worst_second)
                    else $info("release figure: second slot read %0d cycles after its last beat, worst so far",
                               release_delay);
                    if (release_delay > release_worst_second)
                        release_worst_second <= release_delay;
                end else begin
                    assert (release_delay <= release_worst_first)
                    else $info("release figure: first slot read %0d cycles after its last beat, worst so far",
                               release_delay);
                    if (release_delay > release_worst_first)
                        release_worst_first <= release_delay;
                end
                slot_timed[head_slot] <= 1'b0;
            end
            if (last_beat & head_waiting) begin
                slot_timed[head_slot] <= 1'b1;
                slot_start[head_slot] <= cycle;
            end
            if (last_beat & head_split & behind_waits) begin
                slot_timed[behind_slot] <= 1'b1;
                slot_start[behind_slot] <= cycle;
            end
            if (credit_hold) begin
                slot_timed[head_slot]   <= 1'b0;
                slot_timed[behind_slot] <= 1'b0;
            end
        end
    end

endmodule
