// ============================================================================
// gdc_out_fifo.v  Output FIFO of half beats on one macro
// ============================================================================

module gdc_out_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Packer side
    input  wire        entry_write,
    input  wire [63:0] entry_data,
    output reg  [6:0]  fifo_count,

    // Write master side
    output wire [63:0] half0,
    output wire [63:0] half1,
    output reg  [2:0]  half_count,
    input  wire [1:0]  half_pop
);

    // ------------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------------

    // A word carries eight samples, so the packer writes at most one word
    // in four cycles at the peak rate. Writes always win the single port,
    // and reads take the free cycles to fill a queue of four half beats.

    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg         read_1;
    reg         read_2;
    wire [63:0] read_data;

    wire [3:0]  queue_claim = {1'b0, half_count} + {3'd0, read_1} + {3'd0, read_2};
    wire        read = ~entry_write & (fifo_count != 7'd0) & (queue_claim < 4'd4);

    gdc_sram_1p #(
        .WORDS (64),
        .BITS  (64),
        .ABITS (6)
    ) u_macro (
        .clk         (clk),
        .enable      (entry_write | read),
        .write       (entry_write),
        .address     (entry_write ? write_pointer : read_pointer),
        .write_data  (entry_data),
        .write_mask  ({64{1'b1}}),
        .read_data   (),
        .read_data_q (read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            fifo_count    <= 7'd0;
            read_1        <= 1'b0;
            read_2        <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {5'd0, entry_write};
            read_pointer  <= read_pointer + {5'd0, read};
            fifo_count    <= fifo_count + {6'd0, entry_write} - {6'd0, read};
            read_1        <= read;
            read_2        <= read_1;
        end
    end

    // ------------------------------------------------------------------------
    // Half-beat queue
    // ------------------------------------------------------------------------

    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    wire [63:0] queue_data [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_queue
            wire       entry_clk;
            reg [63:0] entry;

            gdc_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (read_2 & (queue_write == e)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= read_data;
            end

            assign queue_data[e] = entry;
        end
    endgenerate

    assign half0 = queue_data[queue_read];
    assign half1 = queue_data[queue_read + 2'd1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            half_count  <= 3'd0;
        end else begin
            queue_write <= queue_write + {1'b0, read_2};
            queue_read  <= queue_read + half_pop;
            half_count  <= half_count + {2'd0, read_2} - {1'b0, half_pop};
        end
    end

endmodule
