// ============================================================================
// gdc_xbar.v  Sample crossbar from bank words to 2x2 pixels
// ============================================================================

module gdc_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [511:0] bank_data,
    input  wire         slot_valid,
    input  wire [1:0]   slot_present,
    input  wire [15:0]  slot_lane0,
    input  wire [15:0]  slot_lane1,

    output reg          pix_valid,
    output reg  [7:0]   pix_l0_p00,
    output reg  [7:0]   pix_l0_p10,
    output reg  [7:0]   pix_l0_p01,
    output reg  [7:0]   pix_l0_p11,
    output reg  [4:0]   pix_l0_ax,
    output reg  [4:0]   pix_l0_ay,
    output reg  [7:0]   pix_l1_p00,
    output reg  [7:0]   pix_l1_p10,
    output reg  [7:0]   pix_l1_p01,
    output reg  [7:0]   pix_l1_p11,
    output reg  [4:0]   pix_l1_ax,
    output reg  [4:0]   pix_l1_ay
);

    // Lane selects: [15:11] ix[4:0], [10] iy[0], [9:5] ax, [4:0] ay

    // ------------------------------------------------------------------------
    // Local select: left and right byte of each row parity
    // ------------------------------------------------------------------------

    // Bank {parity, column} word c, byte j holds pixel x[4:0] = {c, j}, so the
    // four words of one parity form a 32-byte row segment indexed by x[4:0]
    wire [255:0] even_words = bank_data[255:0];
    wire [255:0] odd_words  = bank_data[511:256];

    wire [4:0] left0  = slot_lane0[15:11];
    wire [4:0] right0 = slot_lane0[15:11] + 5'd1;
    wire [4:0] left1  = slot_lane1[15:11];
    wire [4:0] right1 = slot_lane1[15:11] + 5'd1;

    wire local0_clk;
    wire local1_clk;

    gdc_clock_gate u_local0_gate (
        .clk       (clk),
        .enable    (slot_valid & slot_present[0]),
        .scan_en   (scan_en),
        .gated_clk (local0_clk)
    );

    gdc_clock_gate u_local1_gate (
        .clk       (clk),
        .enable    (slot_valid & slot_present[1]),
        .scan_en   (scan_en),
        .gated_clk (local1_clk)
    );

    reg [7:0]  even_left0;
    reg [7:0]  even_right0;
    reg [7:0]  odd_left0;
    reg [7:0]  odd_right0;
    reg [10:0] select0;
    reg [7:0]  even_left1;
    reg [7:0]  even_right1;
    reg [7:0]  odd_left1;
    reg [7:0]  odd_right1;
    reg [10:0] select1;

    always @(posedge local0_clk) begin
        even_left0  <= even_words[8 * left0 +: 8];
        even_right0 <= even_words[8 * right0 +: 8];
        odd_left0   <= odd_words[8 * left0 +: 8];
        odd_right0  <= odd_words[8 * right0 +: 8];
        select0     <= slot_lane0[10:0];
    end

    always @(posedge local1_clk) begin
        even_left1  <= even_words[8 * left1 +: 8];
        even_right1 <= even_words[8 * right1 +: 8];
        odd_left1   <= odd_words[8 * left1 +: 8];
        odd_right1  <= odd_words[8 * right1 +: 8];
        select1     <= slot_lane1[10:0];
    end

    reg [1:0] stage7_present;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage7_present <= 2'b00;
        else
            stage7_present <= slot_valid ? slot_present : 2'b00;
    end

    // ------------------------------------------------------------------------
    // Central select by row parity, pair alignment
    // ------------------------------------------------------------------------

    // The first slot of a split pair loads lane 0 and the second slot lane 1,
    // and pix_valid marks the slot that completes the pair
    wire out0_clk;
    wire out1_clk;

    gdc_clock_gate u_out0_gate (
        .clk       (clk),
        .enable    (stage7_present[0]),
        .scan_en   (scan_en),
        .gated_clk (out0_clk)
    );

    gdc_clock_gate u_out1_gate (
        .clk       (clk),
        .enable    (stage7_present[1]),
        .scan_en   (scan_en),
        .gated_clk (out1_clk)
    );

    always @(posedge out0_clk) begin
        pix_l0_p00 <= select0[10] ? odd_left0   : even_left0;
        pix_l0_p10 <= select0[10] ? odd_right0  : even_right0;
        pix_l0_p01 <= select0[10] ? even_left0  : odd_left0;
        pix_l0_p11 <= select0[10] ? even_right0 : odd_right0;
        pix_l0_ax  <= select0[9:5];
        pix_l0_ay  <= select0[4:0];
    end

    always @(posedge out1_clk) begin
        pix_l1_p00 <= select1[10] ? odd_left1   : even_left1;
        pix_l1_p10 <= select1[10] ? odd_right1  : even_right1;
        pix_l1_p01 <= select1[10] ? even_left1  : odd_left1;
        pix_l1_p11 <= select1[10] ? even_right1 : odd_right1;
        pix_l1_ax  <= select1[9:5];
        pix_l1_ay  <= select1[4:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pix_valid <= 1'b0;
        else
            pix_valid <= stage7_present[1];
    end

endmodule
