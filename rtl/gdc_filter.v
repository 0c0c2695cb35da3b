// ============================================================================
// gdc_filter.v  Bilinear filter for one lane
// ============================================================================

module gdc_filter (
    input  wire       clk,
    input  wire [7:0] p00,
    input  wire [7:0] p10,
    input  wire [7:0] p01,
    input  wire [7:0] p11,
    input  wire [4:0] ax,
    input  wire [4:0] ay,
    output reg  [7:0] sample
);

    // ------------------------------------------------------------------------
    // Horizontal interpolation
    // ------------------------------------------------------------------------

    wire [12:0] ax_left  = 13'd32 - {8'd0, ax};
    wire [12:0] ax_right = {8'd0, ax};

    wire [12:0] top_sum    = {5'd0, p00} * ax_left + {5'd0, p10} * ax_right;
    wire [12:0] bottom_sum = {5'd0, p01} * ax_left + {5'd0, p11} * ax_right;

    reg  [12:0] top_h;
    reg  [12:0] bottom_h;
    reg  [4:0]  ay_h;

    always @(posedge clk) begin
        top_h    <= top_sum;
        bottom_h <= bottom_sum;
        ay_h     <= ay;
    end

    // ------------------------------------------------------------------------
    // Vertical interpolation and rounding
    // ------------------------------------------------------------------------

    wire [17:0] ay_top    = 18'd32 - {13'd0, ay_h};
    wire [17:0] ay_bottom = {13'd0, ay_h};

    wire [17:0] vertical_sum = {5'd0, top_h} * ay_top
                             + {5'd0, bottom_h} * ay_bottom
                             + 18'd512;

    always @(posedge clk) begin
        sample <= vertical_sum[17:10];
    end

endmodule
