// ============================================================================
// gdc_packer.v  Packs sample pairs into output FIFO words
// ============================================================================

module gdc_packer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        plane_start,
    input  wire [11:0] dst_width,

    // Pairs from the cache core and the filters
    input  wire        pix_valid,
    input  wire [7:0]  lane0_sample,
    input  wire [7:0]  lane1_sample,

    // Output FIFO
    input  wire [6:0]  fifo_count,
    output reg         entry_write,
    output reg  [63:0] entry_data,

    // Output credit
    output reg  [9:0]  sink_room_pairs
);

    // ------------------------------------------------------------------------
    // Plane constants
    // ------------------------------------------------------------------------

    // A FIFO word holds up to four pairs of one row. The credit counts each
    // free word as the fewest pairs that a word of the plane holds, which
    // is (W / 2) mod 4, or 4 when that is 0.
    reg  [9:0]  last_pair;
    reg  [2:0]  word_pairs;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pair  <= 10'd0;
            word_pairs <= 3'd4;
        end else if (plane_start) begin
            last_pair  <= dst_width[10:1] - 10'd1;
            word_pairs <= (dst_width[2:1] == 2'd0) ? 3'd4 : {1'b0, dst_width[2:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Filter delay and packer input register
    // ------------------------------------------------------------------------

    localparam FILTER_STAGES = 2;

    reg  [FILTER_STAGES:1] filter_valid;
    reg                    input_valid;
    reg  [15:0]            input_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_valid <= {FILTER_STAGES{1'b0}};
            input_valid  <= 1'b0;
        end else begin
            filter_valid <= {filter_valid[FILTER_STAGES-1:1], pix_valid};
            input_valid  <= filter_valid[FILTER_STAGES];
        end
    end

    always @(posedge clk) begin
        input_pair <= {lane1_sample, lane0_sample};
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    reg  [9:0]  pair_index;
    reg  [2:0]  entry_pairs;

    wire [1:0]  slot     = pair_index[1:0];
    wire        row_end  = (pair_index == last_pair);
    wire        word_end = input_valid & ((slot == 2'd3) | row_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_index  <= 10'd0;
            entry_write <= 1'b0;
            entry_pairs <= 3'd0;
        end else begin
            entry_write <= word_end;
            entry_pairs <= {1'b0, slot} + 3'd1;
            if (plane_start) begin
                pair_index <= 10'd0;
            end else if (input_valid) begin
                pair_index <= row_end ? 10'd0 : pair_index + 10'd1;
            end
        end
    end

    // The word is written in the cycle after it is complete, before the
    // next pair lands in slot 0.
    always @(posedge clk) begin
        if (input_valid) begin
            case (slot)
                2'd0:    entry_data[15:0]  <= input_pair;
                2'd1:    entry_data[31:16] <= input_pair;
                2'd2:    entry_data[47:32] <= input_pair;
                default: entry_data[63:48] <= input_pair;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Output credit
    // ------------------------------------------------------------------------

    // Pairs delivered on pix_valid count against the room until the word
    // that holds them is written into the FIFO.
    reg  [9:0]  pending;

    wire [9:0]  retired  = entry_write ? {7'd0, entry_pairs} : 10'd0;
    wire [6:0]  free     = 7'd64 - fifo_count;
    wire [9:0]  capacity = {3'd0, free} * {7'd0, word_pairs};
    wire [10:0] room     = {1'b0, capacity} - {1'b0, pending};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending         <= 10'd0;
            sink_room_pairs <= 10'd0;
        end else begin
            pending         <= pending + {9'd0, pix_valid} - retired;
            sink_room_pairs <= room[10] ? 10'd0 : room[9:0];
        end
    end

endmodule
