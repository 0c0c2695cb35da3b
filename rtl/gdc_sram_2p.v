// ============================================================================
// gdc_sram_2p.v  Two-port SRAM wrapper, port A writes, port B reads
// ============================================================================

module gdc_sram_2p #(
    parameter WORDS = 256,
    parameter BITS  = 32,
    parameter ABITS = 8
) (
    input  wire             clk,
    input  wire             write,
    input  wire [ABITS-1:0] write_address,
    input  wire [BITS-1:0]  write_data,
    input  wire             read,
    input  wire [ABITS-1:0] read_address,
    output wire [BITS-1:0]  read_data,
    output reg  [BITS-1:0]  read_data_q
);

    wire [BITS-1:0] unused_a_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write),
        .A_WEN       (write),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ABITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}}),
        .B_CLK       (clk),
        .B_MEN       (read),
        .B_WEN       (1'b0),
        .B_REN       (read),
        .B_ADDR      (read_address),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({BITS{1'b0}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ({ABITS{1'b0}}),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b0}})
    );

    // Capture register beside the macro pins
    always @(posedge clk) begin
        read_data_q <= read_data;
    end

endmodule
