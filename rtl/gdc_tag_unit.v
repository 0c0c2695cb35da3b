// ============================================================================
// gdc_tag_unit.v  Tag lookup, split, miss and stall decision
// ============================================================================

module gdc_tag_unit #(
    parameter SEQW = 5
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            plane_start,

    input  wire            coord_valid,
    output wire            coord_ready,
    input  wire [15:0]     coord_x0,
    input  wire [15:0]     coord_y0,
    input  wire [15:0]     coord_x1,
    input  wire [15:0]     coord_y1,

    output wire            alloc,
    output wire [10:0]     alloc_row,
    output wire [4:0]      alloc_xline,
    input  wire            tracker_full,
    input  wire            tracker_busy,
    input  wire [SEQW-1:0] next_seq,
    input  wire [SEQW-1:0] last_seq,

    input  wire            fifo_room,
    output wire            push,
    output wire [31:0]     push_record0,
    output wire [31:0]     push_record1,
    output wire            push_ready,

    output wire            use_commit,
    output wire [3:0]      use_word0,
    output wire [3:0]      use_word1,
    output wire [7:0]      use_columns,
    output wire [3:0]      query_s1_word0,
    output wire [3:0]      query_s1_word1,
    output wire [3:0]      query_s2_word0,
    output wire [3:0]      query_s2_word1,
    input  wire [7:0]      live_s1_0,
    input  wire [7:0]      live_s1_1,
    input  wire [7:0]      live_s2_0,
    input  wire [7:0]      live_s2_1,

    output wire            idle
);

    // Pipeline handshakes, driven by the stage-2 decision
    wire s0_advance;
    wire s0_done;
    wire s1_accept;
    wire s2_accept;
    wire s2_load;
    wire commit;

    // ------------------------------------------------------------------------
    // Input skid and coordinate register (stage 0)
    // ------------------------------------------------------------------------

    reg         skid_valid;
    reg  [63:0] skid_coord;
    reg         s0_valid;
    reg         s0_phase;
    reg         s0_split;
    reg  [31:0] s0_coord0;
    reg  [31:0] s0_coord1;

    wire        s0_free    = ~s0_valid | s0_done;
    wire        s0_load    = s0_free & (skid_valid | coord_valid);
    wire        skid_fill  = coord_valid & ~skid_valid & ~s0_free;
    wire [63:0] in_coord   = {coord_x0, coord_y0, coord_x1, coord_y1};
    wire [63:0] source     = skid_valid ? skid_coord : in_coord;

    assign coord_ready = ~skid_valid;

    // Split test on the incoming pair
    wire [10:0] in_ix0      = source[63:53];
    wire [10:0] in_iy0      = source[47:37];
    wire [10:0] in_ix1      = source[31:21];
    wire [10:0] in_iy1      = source[15:5];
    wire [7:0]  in_word_l0  = in_ix0[10:3];
    wire [7:0]  in_word_r0  = in_ix0[10:3] + {7'd0, (in_ix0[2:0] == 3'd7)};
    wire [7:0]  in_word_l1  = in_ix1[10:3];
    wire [7:0]  in_word_r1  = in_ix1[10:3] + {7'd0, (in_ix1[2:0] == 3'd7)};

    function word_clash;
        input [7:0] word_a;
        input [7:0] word_b;
        begin
            word_clash = (word_a[1:0] == word_b[1:0]) & (word_a != word_b);
        end
    endfunction

    function line_clash;
        input [4:0] xline_a;
        input [4:0] xline_b;
        begin
            line_clash = (xline_a[2:0] == xline_b[2:0]) & (xline_a != xline_b);
        end
    endfunction

    // Two lanes share one slot only with the same rows, one word per data
    // bank and one tag per line index
    wire in_split = (in_iy0 != in_iy1) |
                    word_clash(in_word_l0, in_word_l1) | word_clash(in_word_l0, in_word_r1) |
                    word_clash(in_word_r0, in_word_l1) | word_clash(in_word_r0, in_word_r1) |
                    line_clash(in_word_l0[7:3], in_word_l1[7:3]) | line_clash(in_word_l0[7:3], in_word_r1[7:3]) |
                    line_clash(in_word_r0[7:3], in_word_l1[7:3]) | line_clash(in_word_r0[7:3], in_word_r1[7:3]);

    wire skid_clk;
    wire s0_lane0_clk;
    wire s0_lane1_clk;

    gdc_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_fill),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    gdc_clock_gate u_s0_lane0_gate (
        .clk       (clk),
        .enable    (s0_load),
        .scan_en   (scan_en),
        .gated_clk (s0_lane0_clk)
    );

    gdc_clock_gate u_s0_lane1_gate (
        .clk       (clk),
        .enable    (s0_load),
        .scan_en   (scan_en),
        .gated_clk (s0_lane1_clk)
    );

    always @(posedge skid_clk) begin
        skid_coord <= in_coord;
    end

    always @(posedge s0_lane0_clk) begin
        s0_coord0 <= source[63:32];
        s0_split  <= in_split;
    end

    always @(posedge s0_lane1_clk) begin
        s0_coord1 <= source[31:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            s0_valid   <= 1'b0;
            s0_phase   <= 1'b0;
        end else begin
            if (skid_valid & s0_free)
                skid_valid <= 1'b0;
            else if (skid_fill)
                skid_valid <= 1'b1;
            if (s0_free)
                s0_valid <= skid_valid | coord_valid;
            if (s0_advance)
                s0_phase <= ~s0_done;
        end
    end

    // ------------------------------------------------------------------------
    // Slot of stage 0: one lane of a split pair, or both lanes
    // ------------------------------------------------------------------------

    wire [10:0] s0_ix0 = s0_coord0[31:21];
    wire [10:0] s0_iy0 = s0_coord0[15:5];
    wire [10:0] s0_ix1 = s0_coord1[31:21];
    wire [10:0] s0_iy1 = s0_coord1[15:5];

    wire [1:0]  slot_present = s0_split ? (s0_phase ? 2'b10 : 2'b01) : 2'b11;
    wire [10:0] slot_iy      = s0_phase ? s0_iy1 : s0_iy0;
    wire [10:0] slot_iy_next = slot_iy + 11'd1;
    wire [10:0] slot_row0    = slot_iy[0] ? slot_iy_next : slot_iy;
    wire [10:0] slot_row1    = slot_iy[0] ? slot_iy : slot_iy_next;
    wire [3:0]  slot_word0   = slot_iy[4:1] + {3'd0, slot_iy[0]};
    wire [3:0]  slot_word1   = slot_iy[4:1];

    // Line columns: ix and ix + 1 of each present lane, duplicates dropped
    wire [4:0]  column_a    = s0_ix0[10:6];
    wire [4:0]  column_b    = s0_ix0[10:6] + {4'd0, (s0_ix0[5:0] == 6'd63)};
    wire [4:0]  column_c    = s0_ix1[10:6];
    wire [4:0]  column_d    = s0_ix1[10:6] + {4'd0, (s0_ix1[5:0] == 6'd63)};

    wire use_a = slot_present[0];
    wire use_b = slot_present[0] & (column_b != column_a);
    wire use_c = slot_present[1] &
                 ~(slot_present[0] & ((column_c == column_a) | (use_b & (column_c == column_b))));
    wire use_d = slot_present[1] & (column_d != column_c) &
                 ~(slot_present[0] & ((column_d == column_a) | (use_b & (column_d == column_b))));

    // Record fields per lane: ix[8:0], ax, iy[4:0], ay
    wire [23:0] slot_lane0 = {s0_coord0[29:16], s0_coord0[9:0]};
    wire [23:0] slot_lane1 = {s0_coord1[29:16], s0_coord1[9:0]};

    // ------------------------------------------------------------------------
    // Tag reads
    // ------------------------------------------------------------------------

    // A slot whose tag word equals that of the slot before it reuses the tag
    // data register and its overlay instead of reading the macro again
    reg       last_known;
    reg [3:0] last_word0;
    reg [3:0] last_word1;

    reg        tw_valid;
    reg        tw_bank;
    reg [3:0]  tw_word;
    reg [7:0]  tw_column;
    reg [7:0]  tw_tag;

    reg        s1_valid;
    reg [1:0]  s1_read;

    wire read_need0 = ~last_known | (slot_word0 != last_word0);
    wire read_need1 = ~last_known | (slot_word1 != last_word1);

    // The read may repeat harmlessly until the slot advances. It waits for a
    // tag write of its bank, and while stage 1 is held with that macro
    // output still to capture. A stage 1 that passes its slot on takes the
    // output at the same edge at which the read changes it.
    wire read_free0 = ~(tw_valid & ~tw_bank) & ~(s1_valid & s1_read[0] & ~s2_accept);
    wire read_free1 = ~(tw_valid & tw_bank) & ~(s1_valid & s1_read[1] & ~s2_accept);
    wire reads_ok   = (~read_need0 | read_free0) & (~read_need1 | read_free1);
    wire tag_read0  = s0_valid & read_need0 & read_free0;
    wire tag_read1  = s0_valid & read_need1 & read_free1;

    assign s0_advance = s0_valid & reads_ok & s1_accept;
    assign s0_done    = s0_advance & (~s0_split | s0_phase);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_known <= 1'b0;
        end else if (plane_start) begin
            last_known <= 1'b0;
        end else if (s0_advance) begin
            last_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (s0_advance) begin
            last_word0 <= slot_word0;
            last_word1 <= slot_word1;
        end
    end

    wire [63:0] tag_write_data = {8{tw_tag}};
    wire [63:0] tag_write_mask;
    wire [63:0] tag_dout0;
    wire [63:0] tag_dout1;
    wire [63:0] unused_tag_q0;
    wire [63:0] unused_tag_q1;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_mask
            assign tag_write_mask[8 * column +: 8] = {8{tw_column[column]}};
        end
    endgenerate

    wire tag_write0 = tw_valid & ~tw_bank;
    wire tag_write1 = tw_valid & tw_bank;

    gdc_sram_1p #(
        .WORDS           (64),
        .BITS            (64),
        .ABITS           (6),
        .OUTPUT_REGISTER (0)
    ) u_tag_bank0 (
        .clk         (clk),
        .enable      (tag_write0 | tag_read0),
        .write       (tag_write0),
        .address     ({2'b00, tag_write0 ? tw_word : slot_word0}),
        .write_data  (tag_write_data),
        .write_mask  (tag_write_mask),
        .read_data   (tag_dout0),
        .read_data_q (unused_tag_q0)
    );

    gdc_sram_1p #(
        .WORDS           (64),
        .BITS            (64),
        .ABITS           (6),
        .OUTPUT_REGISTER (0)
    ) u_tag_bank1 (
        .clk         (clk),
        .enable      (tag_write1 | tag_read1),
        .write       (tag_write1),
        .address     ({2'b00, tag_write1 ? tw_word : slot_word1}),
        .write_data  (tag_write_data),
        .write_mask  (tag_write_mask),
        .read_data   (tag_dout1),
        .read_data_q (unused_tag_q1)
    );

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------

    reg [1:0]  s1_present;
    reg [10:0] s1_row0;
    reg [10:0] s1_row1;
    reg [19:0] s1_columns;
    reg [3:0]  s1_use;
    reg [23:0] s1_lane0;
    reg [23:0] s1_lane1;

    wire s1_lane0_clk;
    wire s1_lane1_clk;

    gdc_clock_gate u_s1_lane0_gate (
        .clk       (clk),
        .enable    (s0_advance),
        .scan_en   (scan_en),
        .gated_clk (s1_lane0_clk)
    );

    gdc_clock_gate u_s1_lane1_gate (
        .clk       (clk),
        .enable    (s0_advance),
        .scan_en   (scan_en),
        .gated_clk (s1_lane1_clk)
    );

    always @(posedge s1_lane0_clk) begin
        s1_present <= slot_present;
        s1_read    <= {read_need1, read_need0};
        s1_row0    <= slot_row0;
        s1_row1    <= slot_row1;
        s1_columns <= {column_d, column_c, column_b, column_a};
        s1_use     <= {use_d, use_c, use_b, use_a};
        s1_lane0   <= slot_lane0;
    end

    always @(posedge s1_lane1_clk) begin
        s1_lane1 <= slot_lane1;
    end

    // Lookups by line column xline[2:0]: a slot uses each column at most
    // once, so stage 2 compares every column of a tag word in place.
    // These writes and those of the valid bits use constant indices, because
    // Yosys reads a part-select written at a variable index as a shift with
    // negative offsets, which Verilator then simulates wrongly.
    reg [7:0]  s1_mask;
    reg [39:0] s1_column_xline;
    integer    slot_index;
    integer    column_index;

    always @* begin
        s1_mask         = 8'd0;
        s1_column_xline = 40'd0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            for (column_index = 0; column_index < 8; column_index = column_index + 1) begin
                if (s1_use[slot_index] & (s1_columns[5 * slot_index +: 3] == column_index[2:0])) begin
                    s1_mask[column_index]                 = 1'b1;
                    s1_column_xline[5 * column_index +: 5] = s1_columns[5 * slot_index +: 5];
                end
            end
        end
    end

    assign s1_accept = ~s1_valid | s2_accept;
    assign s2_load   = s1_valid & s2_accept;

    // Tag forwarding into stage 1. A read in the cycle of an allocation in
    // its bank misses that tag, which is written one cycle later. In its
    // first cycle in stage 1 the slot finds the allocation in the tag write
    // register and keeps it for the overlay that it starts in stage 2.
    reg        s1_fresh;
    reg [7:0]  s1_fwd_mask0;
    reg [7:0]  s1_fwd_mask1;
    reg [7:0]  s1_fwd_tag;

    wire [3:0] s1_word0    = s1_row0[4:1];
    wire [3:0] s1_word1    = s1_row1[4:1];
    wire       fwd_found0  = s1_read[0] & tw_valid & ~tw_bank & (tw_word == s1_word0);
    wire       fwd_found1  = s1_read[1] & tw_valid & tw_bank & (tw_word == s1_word1);
    wire [7:0] fwd_mask0   = s1_fresh ? (fwd_found0 ? tw_column : 8'd0) : s1_fwd_mask0;
    wire [7:0] fwd_mask1   = s1_fresh ? (fwd_found1 ? tw_column : 8'd0) : s1_fwd_mask1;
    wire [7:0] fwd_tag     = s1_fresh ? tw_tag : s1_fwd_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s1_fresh <= 1'b0;
        else
            s1_fresh <= s0_advance;
    end

    always @(posedge clk) begin
        if (s1_fresh) begin
            s1_fwd_mask0 <= fwd_mask0;
            s1_fwd_mask1 <= fwd_mask1;
            s1_fwd_tag   <= tw_tag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else if (s1_accept)
            s1_valid <= s0_advance;
    end

    // ------------------------------------------------------------------------
    // Stage 2 registers
    // ------------------------------------------------------------------------

    reg        s2_valid;
    reg [1:0]  s2_present;
    reg [10:0] s2_row0;
    reg [10:0] s2_row1;
    reg [7:0]  s2_mask;
    reg [39:0] s2_column_xline;
    reg [23:0] s2_lane0;
    reg [23:0] s2_lane1;
    reg [63:0] tag_data0;
    reg [63:0] tag_data1;

    wire s2_lane0_clk;
    wire s2_lane1_clk;
    wire tag_data0_clk;
    wire tag_data1_clk;

    gdc_clock_gate u_s2_lane0_gate (
        .clk       (clk),
        .enable    (s2_load),
        .scan_en   (scan_en),
        .gated_clk (s2_lane0_clk)
    );

    gdc_clock_gate u_s2_lane1_gate (
        .clk       (clk),
        .enable    (s2_load),
        .scan_en   (scan_en),
        .gated_clk (s2_lane1_clk)
    );

    gdc_clock_gate u_tag_data0_gate (
        .clk       (clk),
        .enable    (s2_load & s1_read[0]),
        .scan_en   (scan_en),
        .gated_clk (tag_data0_clk)
    );

    gdc_clock_gate u_tag_data1_gate (
        .clk       (clk),
        .enable    (s2_load & s1_read[1]),
        .scan_en   (scan_en),
        .gated_clk (tag_data1_clk)
    );

    always @(posedge s2_lane0_clk) begin
        s2_present      <= s1_present;
        s2_row0         <= s1_row0;
        s2_row1         <= s1_row1;
        s2_mask         <= s1_mask;
        s2_column_xline <= s1_column_xline;
        s2_lane0        <= s1_lane0;
    end

    always @(posedge s2_lane1_clk) begin
        s2_lane1 <= s1_lane1;
    end

    // Tag data registers, straight from the macro outputs
    always @(posedge tag_data0_clk) begin
        tag_data0 <= tag_dout0;
    end

    always @(posedge tag_data1_clk) begin
        tag_data1 <= tag_dout1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else if (s2_accept)
            s2_valid <= s1_valid;
    end

    wire [3:0] s2_word0 = s2_row0[4:1];
    wire [3:0] s2_word1 = s2_row1[4:1];

    // ------------------------------------------------------------------------
    // Valid bits, row snapshots and tag overlay
    // ------------------------------------------------------------------------

    // Valid bits of bank b (row parity), entry {word, column}
    reg [127:0] line_valid0;
    reg [127:0] line_valid1;
    reg [7:0]   row_valid0;
    reg [7:0]   row_valid1;

    // Tags written after the tag data register was read, per column
    reg [7:0]   overlay_mask0;
    reg [7:0]   overlay_mask1;
    reg [63:0]  overlay_tag0;
    reg [63:0]  overlay_tag1;

    // Live bits of the stage-2 rows, one cycle old
    reg [7:0]   row_live0;
    reg [7:0]   row_live1;

    integer     valid_word;

    wire        sel_bank;
    wire [7:0]  sel_hot0;
    wire [7:0]  sel_hot1;
    wire [7:0]  sel_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid0   <= 128'd0;
            line_valid1   <= 128'd0;
            row_valid0    <= 8'd0;
            row_valid1    <= 8'd0;
            overlay_mask0 <= 8'd0;
            overlay_mask1 <= 8'd0;
        end else if (plane_start) begin
            line_valid0   <= 128'd0;
            line_valid1   <= 128'd0;
            row_valid0    <= 8'd0;
            row_valid1    <= 8'd0;
            overlay_mask0 <= 8'd0;
            overlay_mask1 <= 8'd0;
        end else begin
            for (valid_word = 0; valid_word < 16; valid_word = valid_word + 1) begin
                if (alloc & (s2_word0 == valid_word[3:0]))
                    line_valid0[8 * valid_word +: 8] <= line_valid0[8 * valid_word +: 8] | sel_hot0;
                if (alloc & (s2_word1 == valid_word[3:0]))
                    line_valid1[8 * valid_word +: 8] <= line_valid1[8 * valid_word +: 8] | sel_hot1;
            end

            if (s2_load & s1_read[0])
                row_valid0 <= line_valid0[8 * s1_word0 +: 8];
            if (s2_load & s1_read[1])
                row_valid1 <= line_valid1[8 * s1_word1 +: 8];

            // A slot that read a new word starts its overlay with the tag
            // forwarded to it, if any. A tag written in the same cycle
            // belongs to the leaving slot's word, which then differs.
            if (s2_load & s1_read[0])
                overlay_mask0 <= fwd_mask0;
            else if (alloc)
                overlay_mask0 <= overlay_mask0 | sel_hot0;
            if (s2_load & s1_read[1])
                overlay_mask1 <= fwd_mask1;
            else if (alloc)
                overlay_mask1 <= overlay_mask1 | sel_hot1;
        end
    end

    genvar tag_column;
    generate
        for (tag_column = 0; tag_column < 8; tag_column = tag_column + 1) begin : g_overlay
            always @(posedge clk) begin
                if (s2_load & s1_read[0] & fwd_mask0[tag_column])
                    overlay_tag0[8 * tag_column +: 8] <= fwd_tag;
                else if (alloc & sel_hot0[tag_column])
                    overlay_tag0[8 * tag_column +: 8] <= sel_tag;
                if (s2_load & s1_read[1] & fwd_mask1[tag_column])
                    overlay_tag1[8 * tag_column +: 8] <= fwd_tag;
                else if (alloc & sel_hot1[tag_column])
                    overlay_tag1[8 * tag_column +: 8] <= sel_tag;
            end
        end
    endgenerate

    // Lines that the leaving slot marks live in this cycle
    wire [7:0] cover0 = (commit & (s2_word0 == s1_word0)) ? s2_mask : 8'd0;
    wire [7:0] cover1 = (commit & (s2_word1 == s1_word1)) ? s2_mask : 8'd0;

    always @(posedge clk) begin
        row_live0 <= s2_load ? (live_s1_0 | cover0) : live_s2_0;
        row_live1 <= s2_load ? (live_s1_1 | cover1) : live_s2_1;
    end

    // ------------------------------------------------------------------------
    // Stage-2 decision
    // ------------------------------------------------------------------------

    // Lookup k: tag bank k / 8, line column k % 8
    wire [15:0] miss;
    wire [15:0] candidate;

    genvar lookup;
    generate
        for (lookup = 0; lookup < 16; lookup = lookup + 1) begin : g_lookup
            localparam BANK   = lookup / 8;
            localparam COLUMN = lookup % 8;

            wire [5:0]  upper = (BANK == 1) ? s2_row1[10:5] : s2_row0[10:5];
            wire [7:0]  want  = {upper, s2_column_xline[5 * COLUMN + 3 +: 2]};
            wire [7:0]  tag   = (BANK == 1) ? tag_data1[8 * COLUMN +: 8] : tag_data0[8 * COLUMN +: 8];
            wire [7:0]  otag  = (BANK == 1) ? overlay_tag1[8 * COLUMN +: 8] : overlay_tag0[8 * COLUMN +: 8];
            wire        over  = (BANK == 1) ? overlay_mask1[COLUMN] : overlay_mask0[COLUMN];
            wire        valid = (BANK == 1) ? row_valid1[COLUMN] : row_valid0[COLUMN];
            wire        live  = (BANK == 1) ? row_live1[COLUMN] : row_live0[COLUMN];

            wire hit = over ? (otag == want) : (valid & (tag == want));

            assign miss[lookup]      = s2_mask[COLUMN] & ~hit;
            assign candidate[lookup] = miss[lookup] & ~live;
        end
    endgenerate

    // First allocatable miss
    wire [15:0] pick = candidate & ~(candidate - 16'd1);

    reg [4:0] pick_line;
    integer   pick_index;

    always @* begin
        pick_line = 5'd0;
        for (pick_index = 0; pick_index < 8; pick_index = pick_index + 1) begin
            if (pick[pick_index] | pick[pick_index + 8])
                pick_line = pick_line | s2_column_xline[5 * pick_index +: 5];
        end
    end

    wire [10:0] pick_row = sel_bank ? s2_row1 : s2_row0;

    wire any_miss   = |miss;
    wire multi_miss = |(miss & (miss - 16'd1));

    // One allocation per cycle. The slot leaves once no miss is left, and a
    // miss whose victim is still live holds it.
    assign alloc     = s2_valid & (|candidate) & ~tracker_full;
    assign commit    = s2_valid & fifo_room & (~any_miss | (alloc & ~multi_miss));
    assign s2_accept = ~s2_valid | commit;

    assign sel_bank = |pick[15:8];
    assign sel_hot0 = pick[7:0];
    assign sel_hot1 = pick[15:8];
    assign sel_tag  = {pick_row[10:5], pick_line[4:3]};

    assign alloc_row   = pick_row;
    assign alloc_xline = pick_line;

    // Tag write in the next cycle of that bank
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tw_valid <= 1'b0;
        else
            tw_valid <= alloc;
    end

    always @(posedge clk) begin
        if (alloc) begin
            tw_bank   <= sel_bank;
            tw_word   <= pick_row[4:1];
            tw_column <= sel_bank ? sel_hot1 : sel_hot0;
            tw_tag    <= sel_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Fill check, in simulation
    // ------------------------------------------------------------------------

    // A miss never allocates a line that is resident with its tag: a slot
    // sees every tag allocated before its compare. Synthesis skips the
    // assertion and removes the copy of the tags that only it reads.
    reg [7:0] check_tag   [0:255];
    reg       check_valid [0:255];
    integer   check_line;

    wire [7:0] alloc_index = {pick_line[2:0], pick_row[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (check_line = 0; check_line < 256; check_line = check_line + 1)
                check_valid[check_line] <= 1'b0;
        end else if (plane_start) begin
            for (check_line = 0; check_line < 256; check_line = check_line + 1)
                check_valid[check_line] <= 1'b0;
        end else if (alloc) begin
            assert (!(check_valid[alloc_index] & (check_tag[alloc_index] == sel_tag)))
            else $error("fill check: line %0d allocated again with tag %0d, which it holds",
                        alloc_index, sel_tag);
            check_valid[alloc_index] <= 1'b1;
            check_tag[alloc_index]   <= sel_tag;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO records and line-use commit
    // ------------------------------------------------------------------------

    // Every slot waits on the newest fill allocated up to its own commit.
    // Slots issue in order, so this never holds one longer than the slot
    // that allocated that fill.
    wire [SEQW-1:0] wait_seq   = alloc ? next_seq : last_seq;
    wire [31:0]     seq_field  = {{(32 - SEQW){1'b0}}, wait_seq};

    assign push         = commit;
    assign push_record0 = {s2_present[0], s2_lane0, 7'd0} | seq_field;
    assign push_record1 = {s2_present[1], s2_lane1, 7'd0} | seq_field;
    assign push_ready   = ~alloc & ~tracker_busy;

    assign use_commit     = commit;
    assign use_word0      = s2_word0;
    assign use_word1      = s2_word1;
    assign use_columns    = s2_mask;
    assign query_s1_word0 = s1_word0;
    assign query_s1_word1 = s1_word1;
    assign query_s2_word0 = s2_word0;
    assign query_s2_word1 = s2_word1;

    assign idle = ~skid_valid & ~s0_valid & ~s1_valid & ~s2_valid;

endmodule
