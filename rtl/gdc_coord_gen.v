// ============================================================================
// gdc_coord_gen.v  Mesh interpolation to source positions, two lanes
// ============================================================================

module gdc_coord_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        plane_start,
    input  wire [11:0] src_width,
    input  wire [11:0] src_height,
    input  wire [11:0] dst_width,
    input  wire [11:0] dst_height,

    // Mesh-row buffer
    input  wire [6:0]  rows_loaded,
    output wire [6:0]  band,
    output reg         vertex_read,
    output reg  [7:0]  vertex_address,
    input  wire [31:0] vertex_data,

    // Coordinates to the tag unit
    output reg         coord_valid,
    input  wire        coord_ready,
    output reg  [15:0] coord_x0,
    output reg  [15:0] coord_y0,
    output reg  [15:0] coord_x1,
    output reg  [15:0] coord_y1
);

    // ------------------------------------------------------------------------
    // Plane constants
    // ------------------------------------------------------------------------

    reg  [9:0]  last_pair;
    reg  [6:0]  last_column;
    reg  [11:0] height;
    reg  [15:0] limit_x;
    reg  [15:0] limit_y;

    wire [11:0] cells = dst_width + 12'd31;

    // The limits are taken modulo 2^16, which is exact for widths and
    // heights up to 2048.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pair   <= 10'd0;
            last_column <= 7'd0;
            height      <= 12'd0;
            limit_x     <= 16'd0;
            limit_y     <= 16'd0;
        end else if (plane_start) begin
            last_pair   <= dst_width[10:1] - 10'd1;
            last_column <= cells[11:5];
            height      <= dst_height;
            limit_x     <= {src_width[10:0], 5'd0} - 16'd33;
            limit_y     <= {src_height[10:0], 5'd0} - 16'd33;
        end
    end

    // ------------------------------------------------------------------------
    // Column reads, top vertex then bottom vertex
    // ------------------------------------------------------------------------

    // A column value L = top * (32 - fy) + bottom * fy is made for every
    // vertex column of every output row. The row's first column gives the
    // start value, each further column the step across one 32-pixel cell.

    reg  [11:0] read_row;
    reg  [6:0]  read_column;
    reg         read_bottom;
    reg  [2:0]  reserved;

    wire [1:0]  pop_count;
    wire [7:0]  band_end = {1'b0, band} + 8'd2;

    assign band = read_row[11:5];

    wire rows_left   = (read_row != height);
    wire band_ready  = ({1'b0, rows_loaded} >= band_end);
    wire issue       = rows_left & band_ready & ~read_bottom & (reserved != 3'd4);
    wire last_read   = read_bottom & (read_column == last_column);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_row    <= 12'd0;
            read_column <= 7'd0;
            read_bottom <= 1'b0;
            reserved    <= 3'd0;
            vertex_read <= 1'b0;
        end else if (plane_start) begin
            read_row    <= 12'd0;
            read_column <= 7'd0;
            read_bottom <= 1'b0;
            reserved    <= 3'd0;
            vertex_read <= 1'b0;
        end else begin
            vertex_read <= issue | read_bottom;
            read_bottom <= issue;
            reserved    <= reserved + {2'd0, issue} - {1'b0, pop_count};
            if (last_read) begin
                read_column <= 7'd0;
                read_row    <= read_row + 12'd1;
            end else if (read_bottom) begin
                read_column <= read_column + 7'd1;
            end
        end
    end

    // Row j of the mesh sits in half j[0] of the buffer
    always @(posedge clk) begin
        if (issue) begin
            vertex_address <= {band[0], read_column};
        end else if (read_bottom) begin
            vertex_address <= {~band[0], read_column};
        end
    end

    // ------------------------------------------------------------------------
    // Read tags, aligned with the buffer's registered read data
    // ------------------------------------------------------------------------

    reg  [4:0]  tag_fy [1:2];
    reg  [5:0]  tag_weight;
    reg  [4:1]  tag_bottom;
    reg  [4:1]  tag_first;
    reg  [4:0]  issue_fy;
    reg         issue_first;

    always @(posedge clk) begin
        issue_fy    <= read_row[4:0];
        issue_first <= (read_column == 7'd0);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_bottom <= 4'd0;
        end else begin
            tag_bottom <= {tag_bottom[3:1], vertex_read & ~read_bottom};
        end
    end

    always @(posedge clk) begin
        tag_first  <= {tag_first[3:1], issue_first};
        tag_fy[1]  <= issue_fy;
        tag_fy[2]  <= tag_fy[1];
        tag_weight <= tag_bottom[2] ? {1'b0, tag_fy[2]} : 6'd32 - {1'b0, tag_fy[2]};
    end

    // ------------------------------------------------------------------------
    // Column value
    // ------------------------------------------------------------------------

    // The vertex is registered once more after the long wire from the
    // north band.
    reg  [15:0] vertex_x;
    reg  [15:0] vertex_y;

    always @(posedge clk) begin
        vertex_x <= vertex_data[15:0];
        vertex_y <= vertex_data[31:16];
    end

    reg  [20:0] product_x;
    reg  [20:0] product_y;
    reg  [20:0] top_x;
    reg  [20:0] top_y;

    always @(posedge clk) begin
        product_x <= {5'd0, vertex_x} * {15'd0, tag_weight};
        product_y <= {5'd0, vertex_y} * {15'd0, tag_weight};
        if (!tag_bottom[4]) begin
            top_x <= product_x;
            top_y <= product_y;
        end
    end

    reg         column_valid;
    reg         column_first;
    reg  [20:0] column_x;
    reg  [20:0] column_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= tag_bottom[4];
        end
    end

    always @(posedge clk) begin
        column_first <= tag_first[4];
        if (tag_bottom[4]) begin
            column_x <= top_x + product_x;
            column_y <= top_y + product_y;
        end
    end

    // ------------------------------------------------------------------------
    // Queue records
    // ------------------------------------------------------------------------

    // The first column of a row gives L + 16, the start of the sums with the
    // rounding constant folded in. Every further column gives the step from
    // the previous column.

    reg  [20:0] previous_x;
    reg  [20:0] previous_y;

    wire [21:0] record_x = column_first ? {1'b0, column_x} + 22'd16
                                        : {1'b0, column_x} - {1'b0, previous_x};
    wire [21:0] record_y = column_first ? {1'b0, column_y} + 22'd16
                                        : {1'b0, column_y} - {1'b0, previous_y};

    always @(posedge clk) begin
        if (column_valid) begin
            previous_x <= column_x;
            previous_y <= column_y;
        end
    end

    // ------------------------------------------------------------------------
    // Record queue, four entries
    // ------------------------------------------------------------------------

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  stored;
    wire [43:0] queue_data [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_queue
            wire       entry_clk;
            reg [43:0] entry;

            gdc_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (column_valid & (write_pointer == e)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {record_y, record_x};
            end

            assign queue_data[e] = entry;
        end
    endgenerate

    wire [43:0] head0 = queue_data[read_pointer];
    wire [43:0] head1 = queue_data[read_pointer + 2'd1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            stored        <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, column_valid};
            read_pointer  <= read_pointer + pop_count;
            stored        <= stored + {2'd0, column_valid} - {1'b0, pop_count};
        end
    end

    // ------------------------------------------------------------------------
    // Pair stepping
    // ------------------------------------------------------------------------

    // The sum for lane 0 at fx is 32 L(i) + 512 + fx d(i) with d(i) =
    // L(i + 1) - L(i). It moves by 2 d(i) per pair and runs on into the
    // next cell, because fx = 32 of cell i is fx = 0 of cell i + 1. The
    // sums are kept modulo 2^26, which is exact because every sum that is
    // used lies in 0 to 2^26 - 1.

    reg         pair_valid;
    reg         need_row;
    reg         need_step;
    reg  [9:0]  pair_index;
    reg  [11:0] rows_to_go;
    reg  [25:0] sum_x;
    reg  [25:0] sum_y;
    reg  [21:0] step_x;
    reg  [21:0] step_y;
    wire        stage_ready;

    wire advance    = pair_valid & stage_ready;
    wire row_end    = (pair_index == last_pair);
    wire cell_end   = (pair_index[3:0] == 4'd15);
    wire plane_end  = row_end & (rows_to_go == 12'd1);
    wire want_row   = pair_valid ? advance & row_end & ~plane_end : need_row;
    wire want_step  = pair_valid ? advance & ~row_end & cell_end : need_step;
    wire load_row   = want_row & (stored[2:1] != 2'd0);
    wire load_step  = want_step & (stored != 3'd0);

    assign pop_count = {load_row, load_step};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            need_row   <= 1'b0;
            need_step  <= 1'b0;
            pair_index <= 10'd0;
            rows_to_go <= 12'd0;
        end else if (plane_start) begin
            pair_valid <= 1'b0;
            need_row   <= 1'b1;
            need_step  <= 1'b0;
            pair_index <= 10'd0;
            rows_to_go <= dst_height;
        end else begin
            pair_valid <= load_row | load_step | (pair_valid & ~advance)
                        | (advance & ~row_end & ~cell_end);
            need_row   <= want_row & ~load_row;
            need_step  <= want_step & ~load_step;
            if (advance) begin
                if (row_end) begin
                    pair_index <= 10'd0;
                    rows_to_go <= rows_to_go - 12'd1;
                end else begin
                    pair_index <= pair_index + 10'd1;
                end
            end
        end
    end

    wire [25:0] step_x_wide = {{4{step_x[21]}}, step_x};
    wire [25:0] step_y_wide = {{4{step_y[21]}}, step_y};

    always @(posedge clk) begin
        if (load_row) begin
            sum_x  <= {head0[20:0], 5'd0};
            sum_y  <= {head0[42:22], 5'd0};
            step_x <= head1[21:0];
            step_y <= head1[43:22];
        end else begin
            if (advance) begin
                sum_x <= sum_x + {step_x_wide[24:0], 1'b0};
                sum_y <= sum_y + {step_y_wide[24:0], 1'b0};
            end
            if (load_step) begin
                step_x <= head0[21:0];
                step_y <= head0[43:22];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rounding to source positions
    // ------------------------------------------------------------------------

    reg         raw_valid;
    reg  [15:0] raw_x0;
    reg  [15:0] raw_y0;
    reg  [15:0] raw_x1;
    reg  [15:0] raw_y1;

    wire [25:0] sum_x1 = sum_x + step_x_wide;
    wire [25:0] sum_y1 = sum_y + step_y_wide;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
        end else if (plane_start) begin
            raw_valid <= 1'b0;
        end else if (stage_ready) begin
            raw_valid <= pair_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            raw_x0 <= sum_x[25:10];
            raw_y0 <= sum_y[25:10];
            raw_x1 <= sum_x1[25:10];
            raw_y1 <= sum_y1[25:10];
        end
    end

    // ------------------------------------------------------------------------
    // Border clamp and output with skid register
    // ------------------------------------------------------------------------

    wire [15:0] clamp_x0 = (raw_x0 > limit_x) ? limit_x : raw_x0;
    wire [15:0] clamp_y0 = (raw_y0 > limit_y) ? limit_y : raw_y0;
    wire [15:0] clamp_x1 = (raw_x1 > limit_x) ? limit_x : raw_x1;
    wire [15:0] clamp_y1 = (raw_y1 > limit_y) ? limit_y : raw_y1;

    reg         skid_valid;
    reg  [63:0] skid;

    // coord_ready reaches only the output and skid registers. The stages
    // behind them move on the registered skid state.
    assign stage_ready = ~skid_valid;

    wire push    = raw_valid & stage_ready;
    wire stalled = coord_valid & ~coord_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coord_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else if (!stalled) begin
            coord_valid <= skid_valid | push;
            skid_valid  <= 1'b0;
        end else if (push) begin
            skid_valid  <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!stalled) begin
            if (skid_valid) begin
                {coord_y1, coord_x1, coord_y0, coord_x0} <= skid;
            end else if (push) begin
                {coord_y1, coord_x1, coord_y0, coord_x0} <= {clamp_y1, clamp_x1, clamp_y0, clamp_x0};
            end
        end else if (push) begin
            skid <= {clamp_y1, clamp_x1, clamp_y0, clamp_x0};
        end
    end

endmodule
