// ============================================================================
// gdc_sram_1p.v  Single-port SRAM wrapper with output register
// ============================================================================

module gdc_sram_1p #(
    parameter WORDS           = 256,
    parameter BITS            = 64,
    parameter ABITS           = 8,
    parameter OUTPUT_REGISTER = 1
) (
    input  wire             clk,
    input  wire             enable,
    input  wire             write,
    input  wire [ABITS-1:0] address,
    input  wire [BITS-1:0]  write_data,
    input  wire [BITS-1:0]  write_mask,
    output wire [BITS-1:0]  read_data,
    output wire [BITS-1:0]  read_data_q
);

    wire read = enable & ~write;

    // Macro selection
    generate
        if (WORDS == 256 && BITS == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (write_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ABITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else if (WORDS == 64 && BITS == 64) begin : g_64x64
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (write_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ABITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else if (WORDS == 256 && BITS == 32) begin : g_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (write_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR ({ABITS{1'b0}}),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

    // Capture register beside the macro pins. A user that captures
    // read_data in a register of its own leaves it out, and read_data_q is
    // then 0.
    generate
        if (OUTPUT_REGISTER != 0) begin : g_capture
            reg [BITS-1:0] capture;

            always @(posedge clk) begin
                capture <= read_data;
            end

            assign read_data_q = capture;
        end else begin : g_no_capture
            assign read_data_q = {BITS{1'b0}};
        end
    endgenerate

endmodule
