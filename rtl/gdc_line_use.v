// ============================================================================
// gdc_line_use.v  Line-use table guarding victims of misses
// ============================================================================

module gdc_line_use (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       commit,
    input  wire [3:0] commit_word0,
    input  wire [3:0] commit_word1,
    input  wire [7:0] commit_columns,
    input  wire       issue,
    input  wire [3:0] query_a_word0,
    input  wire [3:0] query_a_word1,
    input  wire [3:0] query_b_word0,
    input  wire [3:0] query_b_word1,
    output wire [7:0] live_a0,
    output wire [7:0] live_a1,
    output wire [7:0] live_b0,
    output wire [7:0] live_b1
);

    // ------------------------------------------------------------------------
    // Slot positions
    // ------------------------------------------------------------------------

    reg  [8:0] commit_count;
    reg  [8:0] issue_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_count <= 9'd0;
            issue_count  <= 9'd0;
        end else begin
            if (commit)
                commit_count <= commit_count + 9'd1;
            if (issue)
                issue_count <= issue_count + 9'd1;
        end
    end

    // An epoch is 64 slot positions. The oldest live slot leaves its epoch
    // when the slot at position 63 of that epoch issues.
    // Nothing is live when the issue count equals the commit count after
    // this cycle's commit, and a bit set in a cycle wins over a clear.
    wire       none_live    = (commit_count == issue_count) & ~commit;
    wire       epoch_leave  = issue & (issue_count[5:0] == 6'd63);
    wire [2:0] leave_epoch  = issue_count[8:6];
    wire [2:0] commit_epoch = commit_count[8:6];

    // ------------------------------------------------------------------------
    // Row decode of the stage-2 slot
    // ------------------------------------------------------------------------

    reg  [15:0] row_hit0;
    reg  [15:0] row_hit1;
    integer     row;

    always @* begin
        for (row = 0; row < 16; row = row + 1) begin
            row_hit0[row] = (commit_word0 == row[3:0]);
            row_hit1[row] = (commit_word1 == row[3:0]);
        end
    end

    // Epochs are clocked per row, so the commit reaches 32 gates rather than
    // the enables of 768 flops
    wire [15:0] row_clk0;
    wire [15:0] row_clk1;

    genvar gate;
    generate
        for (gate = 0; gate < 16; gate = gate + 1) begin : g_row_gate
            gdc_clock_gate u_even_gate (
                .clk       (clk),
                .enable    (commit & row_hit0[gate]),
                .scan_en   (scan_en),
                .gated_clk (row_clk0[gate])
            );

            gdc_clock_gate u_odd_gate (
                .clk       (clk),
                .enable    (commit & row_hit1[gate]),
                .scan_en   (scan_en),
                .gated_clk (row_clk1[gate])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entries, index {parity, word, column}
    // ------------------------------------------------------------------------

    wire [255:0] live;

    genvar entry;
    generate
        for (entry = 0; entry < 256; entry = entry + 1) begin : g_entry
            localparam PARITY = entry / 128;
            localparam WORD   = (entry / 8) % 16;
            localparam COLUMN = entry % 8;

            reg       live_bit;
            reg [2:0] epoch;

            wire row_set = (PARITY == 1) ? row_hit1[WORD] : row_hit0[WORD];
            wire line    = row_set & commit_columns[COLUMN];
            wire set     = commit & line;
            wire clear   = none_live | (epoch_leave & (epoch == leave_epoch));
            wire row_clk = (PARITY == 1) ? row_clk1[WORD] : row_clk0[WORD];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    live_bit <= 1'b0;
                else if (set)
                    live_bit <= 1'b1;
                else if (clear)
                    live_bit <= 1'b0;
            end

            always @(posedge row_clk) begin
                if (commit_columns[COLUMN])
                    epoch <= commit_epoch;
            end

            assign live[entry] = live_bit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row queries
    // ------------------------------------------------------------------------

    assign live_a0 = live[{1'b0, query_a_word0, 3'b000} +: 8];
    assign live_a1 = live[{1'b1, query_a_word1, 3'b000} +: 8];
    assign live_b0 = live[{1'b0, query_b_word0, 3'b000} +: 8];
    assign live_b1 = live[{1'b1, query_b_word1, 3'b000} +: 8];

endmodule
