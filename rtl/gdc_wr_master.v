// ============================================================================
// gdc_wr_master.v  AXI write master, bursts and responses
// ============================================================================

module gdc_wr_master (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         plane_start,
    input  wire [31:4]  dst_base,
    input  wire [15:4]  dst_stride,
    input  wire [11:0]  dst_width,
    input  wire [11:0]  dst_height,

    // Output FIFO
    input  wire [63:0]  half0,
    input  wire [63:0]  half1,
    input  wire [2:0]   half_count,
    output wire [1:0]   half_pop,

    // AXI write address
    output wire [31:0]  wr_axi_awaddr,
    output wire [7:0]   wr_axi_awlen,
    output reg          wr_axi_awvalid,
    input  wire         wr_axi_awready,

    // AXI write data
    output reg  [127:0] wr_axi_wdata,
    output reg  [15:0]  wr_axi_wstrb,
    output reg          wr_axi_wlast,
    output reg          wr_axi_wvalid,
    input  wire         wr_axi_wready,

    // AXI write response
    input  wire [1:0]   wr_axi_bresp,
    input  wire         wr_axi_bvalid,
    output reg          wr_axi_bready,

    // Status
    output reg          plane_written,
    output reg          write_error
);

    // ------------------------------------------------------------------------
    // Plane constants
    // ------------------------------------------------------------------------

    // A row of W samples takes ceil(W / 16) beats. When W mod 16 is 1 to 8
    // the last beat of a row has one half beat in the FIFO, and its upper
    // half carries no strobes.
    wire [11:0] width_beats = dst_width + 12'd15;
    wire [3:0]  tail        = dst_width[3:0];

    reg  [6:0]  last_beat;
    reg         short_tail;
    reg  [15:0] tail_strobes;
    reg  [11:0] height;
    reg  [15:4] stride;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_beat    <= 7'd0;
            short_tail   <= 1'b0;
            tail_strobes <= 16'd0;
            height       <= 12'd0;
            stride       <= 12'd0;
        end else if (plane_start) begin
            last_beat    <= width_beats[10:4] - 7'd1;
            short_tail   <= (tail != 4'd0) & (tail <= 4'd8);
            tail_strobes <= (tail == 4'd0) ? 16'hffff : (16'd1 << tail) - 16'd1;
            height       <= dst_height;
            stride       <= dst_stride;
        end
    end

    // ------------------------------------------------------------------------
    // AW channel
    // ------------------------------------------------------------------------

    // The address and data channels walk the rows independently, so
    // neither waits for the other. Bursts end at the row's end or at a
    // 256-byte boundary, which also limits them to 16 beats. At most 16
    // bursts wait for a response.

    reg  [11:0] aw_row;
    reg  [6:0]  aw_beat;
    reg  [31:4] aw_row_address;
    reg  [31:4] aw_address;
    reg  [4:0]  outstanding;
    reg  [31:4] awaddr;
    reg  [3:0]  awlen;
    reg         b_done;

    wire        aw_rows_left   = (aw_row != height);
    wire [7:0]  aw_row_beats   = {1'b0, last_beat} - {1'b0, aw_beat} + 8'd1;
    wire [4:0]  aw_to_boundary = 5'd16 - {1'b0, aw_address[7:4]};
    wire        aw_row_end     = (aw_row_beats <= {3'd0, aw_to_boundary});
    wire [4:0]  aw_beats       = aw_row_end ? aw_row_beats[4:0] : aw_to_boundary;
    wire        aw_issue       = ~wr_axi_awvalid & aw_rows_left & ~outstanding[4];
    wire [31:4] aw_next_row    = aw_row_address + {16'd0, stride};

    assign wr_axi_awaddr = {awaddr, 4'd0};
    assign wr_axi_awlen  = {4'd0, awlen};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_row         <= 12'd0;
            aw_beat        <= 7'd0;
            outstanding    <= 5'd0;
            wr_axi_awvalid <= 1'b0;
        end else begin
            if (plane_start) begin
                aw_row  <= 12'd0;
                aw_beat <= 7'd0;
            end else if (aw_issue) begin
                if (aw_row_end) begin
                    aw_row  <= aw_row + 12'd1;
                    aw_beat <= 7'd0;
                end else begin
                    aw_beat <= aw_beat + {2'd0, aw_beats};
                end
            end
            outstanding    <= outstanding + {4'd0, aw_issue} - {4'd0, b_done};
            wr_axi_awvalid <= (wr_axi_awvalid & ~wr_axi_awready) | aw_issue;
        end
    end

    always @(posedge clk) begin
        if (plane_start) begin
            aw_row_address <= dst_base;
            aw_address     <= dst_base;
        end else if (aw_issue) begin
            awaddr <= aw_address;
            awlen  <= aw_beats[3:0] - 4'd1;
            if (aw_row_end) begin
                aw_row_address <= aw_next_row;
                aw_address     <= aw_next_row;
            end else begin
                aw_address <= aw_address + {23'd0, aw_beats};
            end
        end
    end

    // ------------------------------------------------------------------------
    // W channel
    // ------------------------------------------------------------------------

    // Only address bits 7:4 decide where a burst ends, so the data channel
    // keeps those alone.
    reg  [11:0] w_row;
    reg  [6:0]  w_beat;
    reg  [3:0]  w_row_offset;
    reg  [3:0]  w_offset;

    wire        w_rows_left  = (w_row != height);
    wire        row_last     = (w_beat == last_beat);
    wire        single_half  = row_last & short_tail;
    wire        halves_ready = single_half ? (half_count != 3'd0) : (half_count[2:1] != 2'd0);
    wire        load         = ~wr_axi_wvalid & w_rows_left & halves_ready;
    wire [3:0]  w_next_row   = w_row_offset + stride[7:4];

    assign half_pop = load ? (single_half ? 2'd1 : 2'd2) : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_row  <= 12'd0;
            w_beat <= 7'd0;
        end else if (plane_start) begin
            w_row  <= 12'd0;
            w_beat <= 7'd0;
        end else if (load) begin
            if (row_last) begin
                w_row  <= w_row + 12'd1;
                w_beat <= 7'd0;
            end else begin
                w_beat <= w_beat + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (plane_start) begin
            w_row_offset <= dst_base[7:4];
            w_offset     <= dst_base[7:4];
        end else if (load) begin
            if (row_last) begin
                w_row_offset <= w_next_row;
                w_offset     <= w_next_row;
            end else begin
                w_offset <= w_offset + 4'd1;
            end
        end
    end

    // A beat is loaded only while wvalid is low, so wready reaches the
    // valid flop alone and a beat leaves at most every second cycle.
    wire beat_clk;

    gdc_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        wr_axi_wdata <= {half1, half0};
        wr_axi_wstrb <= row_last ? tail_strobes : 16'hffff;
        wr_axi_wlast <= row_last | (w_offset == 4'hf);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_axi_wvalid <= 1'b0;
        end else begin
            wr_axi_wvalid <= (wr_axi_wvalid & ~wr_axi_wready) | load;
        end
    end

    // ------------------------------------------------------------------------
    // B channel and plane end
    // ------------------------------------------------------------------------

    // A response comes only after the address and every beat of its burst,
    // so no response outstanding after the last address means the plane is
    // written.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_axi_bready <= 1'b0;
            b_done        <= 1'b0;
            write_error   <= 1'b0;
            plane_written <= 1'b0;
        end else begin
            wr_axi_bready <= 1'b1;
            b_done        <= wr_axi_bvalid & wr_axi_bready;
            write_error   <= wr_axi_bvalid & wr_axi_bready & (wr_axi_bresp != 2'b00);
            plane_written <= ~plane_start & ~aw_rows_left & (outstanding == 5'd0);
        end
    end

endmodule
