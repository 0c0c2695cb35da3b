// ============================================================================
// gdc_bank_array.v  Data banks, issue and port arbitration
// ============================================================================

module gdc_bank_array (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         head_valid,
    input  wire         head_ready,
    input  wire [24:0]  head_sample0,
    input  wire [24:0]  head_sample1,
    input  wire [7:0]   head_need0,
    input  wire [7:0]   head_need1,
    output wire         issue,

    input  wire         write_valid,
    input  wire [7:0]   write_banks,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,
    output wire         write_grant,

    input  wire [9:0]   sink_room_pairs,
    input  wire         pix_valid,

    output wire [511:0] bank_data,
    output reg          slot_valid,
    output reg  [1:0]   slot_present,
    output reg  [15:0]  slot_lane0,
    output reg  [15:0]  slot_lane1,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Issue and arbitration
    // ------------------------------------------------------------------------

    reg  [3:0] in_flight;
    reg        read_priority;
    reg        head_waited;
    reg        credit_ok;

    // Sample fields: [24] present, [23:15] ix[8:0], [14:10] ax,
    // [9:5] iy[4:0], [4:0] ay
    wire       present0  = head_sample0[24];
    wire       present1  = head_sample1[24];
    wire [7:0] need      = head_need0 | head_need1;

    // Only the first slot of a pair takes credit, so the second slot of a
    // split pair can never be held behind its own first half
    wire candidate = head_valid & head_ready & (~present0 | credit_ok);
    wire conflict  = write_valid & (|(write_banks & need));

    // A head released by a fill, and the second slot of a split pair after
    // its first, take the banks ahead of later lines' fill writes, so that
    // both slots of a released pair are read within the release limit.
    // Their lines are complete, and rready holds the delayed fill beats.
    wire released    = head_valid & head_ready & head_waited;
    wire split_first = present0 & ~present1;

    assign issue       = candidate & (~conflict | read_priority | released);
    assign write_grant = write_valid & ~(issue & conflict);

    // The credit test is registered on the room of the previous cycle. That
    // adds one cycle to the lag of sink_room_pairs, which the margin of four
    // pairs still covers.
    wire [3:0] flight_kept = in_flight - {3'd0, pix_valid};
    wire [3:0] flight_next = flight_kept + {3'd0, issue & present0};
    wire       room_kept   = ({6'd0, flight_kept} + 10'd4) <= sink_room_pairs;
    wire       room_grown  = ({6'd0, flight_kept} + 10'd5) <= sink_room_pairs;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight     <= 4'd0;
            read_priority <= 1'b0;
            head_waited   <= 1'b0;
            credit_ok     <= 1'b0;
        end else begin
            in_flight     <= flight_next;
            read_priority <= issue ? split_first : (read_priority | released | (candidate & conflict));
            head_waited   <= head_valid & ~head_ready;
            credit_ok     <= (issue & present0) ? room_grown : room_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Read word addresses {xline[2:0], y[4:1], x[5]} per lane
    // ------------------------------------------------------------------------

    // x[8:5] of the left pixel, and of the right pixel where it lies in the
    // next group of four words

    wire [1:0] column0     = head_sample0[19:18];
    wire [3:0] word0_left  = head_sample0[23:20];
    wire [3:0] word0_right = head_sample0[23:20] + {3'd0, (column0 == 2'd3)};
    wire [4:0] iy0         = head_sample0[9:5];
    wire [3:0] row0_even   = iy0[4:1] + {3'd0, iy0[0]};
    wire [3:0] row0_odd    = iy0[4:1];

    wire [1:0] column1     = head_sample1[19:18];
    wire [3:0] word1_left  = head_sample1[23:20];
    wire [3:0] word1_right = head_sample1[23:20] + {3'd0, (column1 == 2'd3)};
    wire [4:0] iy1         = head_sample1[9:5];
    wire [3:0] row1_even   = iy1[4:1] + {3'd0, iy1[0]};
    wire [3:0] row1_odd    = iy1[4:1];

    // ------------------------------------------------------------------------
    // Fill data register
    // ------------------------------------------------------------------------

    wire         fill_data_clk;
    reg  [127:0] fill_data;

    gdc_clock_gate u_fill_data_gate (
        .clk       (clk),
        .enable    (write_grant),
        .scan_en   (scan_en),
        .gated_clk (fill_data_clk)
    );

    always @(posedge fill_data_clk) begin
        fill_data <= write_data;
    end

    // ------------------------------------------------------------------------
    // Banks {parity, word column}
    // ------------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam integer COLUMN = bank % 4;
            localparam integer PARITY = bank / 4;

            wire [3:0] word0 = (column0 == COLUMN[1:0]) ? word0_left : word0_right;
            wire [3:0] word1 = (column1 == COLUMN[1:0]) ? word1_left : word1_right;
            wire [3:0] row0  = (PARITY == 1) ? row0_odd : row0_even;
            wire [3:0] row1  = (PARITY == 1) ? row1_odd : row1_even;
            wire [7:0] read0 = {word0[3:1], row0, word0[0]};
            wire [7:0] read1 = {word1[3:1], row1, word1[0]};
            wire [63:0] unused_read_data;

            wire write_here = write_grant & write_banks[bank];
            wire read_here  = issue & need[bank];

            reg       request_enable;
            reg       request_write;
            reg [7:0] request_address;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    request_enable <= 1'b0;
                    request_write  <= 1'b0;
                end else begin
                    request_enable <= write_here | read_here;
                    request_write  <= write_here;
                end
            end

            always @(posedge clk) begin
                if (write_here)
                    request_address <= write_address;
                else if (read_here)
                    request_address <= head_need0[bank] ? read0 : read1;
            end

            gdc_sram_1p #(
                .WORDS (256),
                .BITS  (64),
                .ABITS (8)
            ) u_sram (
                .clk         (clk),
                .enable      (request_enable),
                .write       (request_write),
                .address     (request_address),
                .write_data  (fill_data[64 * (bank % 2) +: 64]),
                .write_mask  ({64{1'b1}}),
                .read_data   (unused_read_data),
                .read_data_q (bank_data[64 * bank +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot control beside the bank pipeline
    // ------------------------------------------------------------------------

    reg        stage4_valid;
    reg [1:0]  stage4_present;
    reg [15:0] stage4_lane0;
    reg [15:0] stage4_lane1;
    reg        stage5_valid;
    reg [1:0]  stage5_present;
    reg [15:0] stage5_lane0;
    reg [15:0] stage5_lane1;

    // Crossbar selects: ix[4:0], iy[0], ax, ay
    wire [15:0] head_lane0 = {head_sample0[19:15], head_sample0[5], head_sample0[14:10], head_sample0[4:0]};
    wire [15:0] head_lane1 = {head_sample1[19:15], head_sample1[5], head_sample1[14:10], head_sample1[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            slot_valid   <= 1'b0;
        end else begin
            stage4_valid <= issue;
            stage5_valid <= stage4_valid;
            slot_valid   <= stage5_valid;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage4_present <= {present1, present0};
            stage4_lane0   <= head_lane0;
            stage4_lane1   <= head_lane1;
        end
        if (stage4_valid) begin
            stage5_present <= stage4_present;
            stage5_lane0   <= stage4_lane0;
            stage5_lane1   <= stage4_lane1;
        end
        if (stage5_valid) begin
            slot_present <= stage5_present;
            slot_lane0   <= stage5_lane0;
            slot_lane1   <= stage5_lane1;
        end
    end

    assign idle = (in_flight == 4'd0);

endmodule
