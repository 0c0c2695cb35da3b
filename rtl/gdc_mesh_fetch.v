// ============================================================================
// gdc_mesh_fetch.v  Mesh row reads into the mesh-row buffer
// ============================================================================

module gdc_mesh_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         plane_start,
    input  wire [31:4]  mesh_base,
    input  wire [15:4]  mesh_stride,
    input  wire [11:0]  dst_width,
    input  wire [11:0]  dst_height,

    // Coordinate generator
    input  wire [6:0]   band,
    output reg  [6:0]   rows_loaded,
    input  wire         vertex_read,
    input  wire [7:0]   vertex_address,
    output wire [31:0]  vertex_data,

    // Read arbiter
    output reg          mesh_req_valid,
    input  wire         mesh_req_ready,
    output wire [31:0]  mesh_req_addr,
    output wire [7:0]   mesh_req_len,
    input  wire         mesh_beat_valid,
    output wire         mesh_beat_ready,
    input  wire [127:0] mesh_beat_data
);

    // ------------------------------------------------------------------------
    // Plane constants
    // ------------------------------------------------------------------------

    // A mesh row holds MW = ceil(W / 32) + 1 vertices in ceil(MW / 4) beats,
    // and a plane has MH = ceil(H / 32) + 1 mesh rows.
    wire [11:0] width_cells  = dst_width + 12'd31;
    wire [11:0] height_cells = dst_height + 12'd31;
    wire [7:0]  row_vertices = {1'b0, width_cells[11:5]} + 8'd4;
    wire [4:0]  beats_now    = row_vertices[6:2];

    reg  [4:0]  row_beats;
    reg  [6:0]  mesh_rows;
    reg  [15:4] stride;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_beats <= 5'd0;
            mesh_rows <= 7'd0;
            stride    <= 12'd0;
        end else if (plane_start) begin
            row_beats <= beats_now;
            mesh_rows <= height_cells[11:5] + 7'd1;
            stride    <= mesh_stride;
        end
    end

    // ------------------------------------------------------------------------
    // Burst requests
    // ------------------------------------------------------------------------

    // Mesh row m goes to half m[0] of the buffer, where row m - 2 stays
    // until the coordinate generator has left band m - 2. A row is
    // requested only then, so the buffer always has room for its bursts.

    reg  [6:0]  fetch_row;
    reg  [31:4] row_address;
    reg  [31:4] fetch_address;
    reg  [4:0]  beats_left;
    reg  [31:4] request_address;
    reg  [3:0]  request_length;

    wire [7:0]  band_end     = {1'b0, band} + 8'd2;
    wire        row_free     = ({1'b0, fetch_row} < band_end);
    wire        rows_left    = (fetch_row != mesh_rows);
    wire [4:0]  to_boundary  = 5'd16 - {1'b0, fetch_address[7:4]};
    wire [4:0]  burst_beats  = (beats_left < to_boundary) ? beats_left : to_boundary;
    wire        row_complete = (burst_beats == beats_left);
    wire        request      = ~mesh_req_valid & rows_left & row_free;
    wire [31:4] next_row     = row_address + {16'd0, stride};

    assign mesh_req_addr = {request_address, 4'd0};
    assign mesh_req_len  = {4'd0, request_length};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mesh_req_valid <= 1'b0;
            fetch_row      <= 7'd0;
            beats_left     <= 5'd0;
        end else if (plane_start) begin
            fetch_row      <= 7'd0;
            beats_left     <= beats_now;
        end else if (request) begin
            mesh_req_valid <= 1'b1;
            if (row_complete) begin
                fetch_row  <= fetch_row + 7'd1;
                beats_left <= row_beats;
            end else begin
                beats_left <= beats_left - burst_beats;
            end
        end else if (mesh_req_ready) begin
            mesh_req_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (plane_start) begin
            row_address   <= mesh_base;
            fetch_address <= mesh_base;
        end else if (request) begin
            request_address <= fetch_address;
            request_length  <= burst_beats[3:0] - 4'd1;
            if (row_complete) begin
                row_address   <= next_row;
                fetch_address <= next_row;
            end else begin
                fetch_address <= fetch_address + {23'd0, burst_beats};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat staging
    // ------------------------------------------------------------------------

    // One beat is held and written to the buffer as four vertices in four
    // cycles. The next beat is taken in the cycle of the fourth write.

    reg  [2:0]  words_left;
    reg  [1:0]  word;
    reg  [4:0]  write_beat;
    wire        staging_clk;
    reg  [127:0] staging;

    wire take    = mesh_beat_valid & mesh_beat_ready;
    wire writing = (words_left != 3'd0);
    wire beat_written = (words_left == 3'd1);

    assign mesh_beat_ready = (words_left[2:1] == 2'd0);

    gdc_clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk) begin
        staging <= mesh_beat_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left  <= 3'd0;
            word        <= 2'd0;
            write_beat  <= 5'd0;
            rows_loaded <= 7'd0;
        end else begin
            if (take) begin
                words_left <= 3'd4;
            end else if (writing) begin
                words_left <= words_left - 3'd1;
            end
            if (writing) begin
                word <= word + 2'd1;
            end
            if (plane_start) begin
                write_beat  <= 5'd0;
                rows_loaded <= 7'd0;
            end else if (beat_written) begin
                if (write_beat == row_beats - 5'd1) begin
                    write_beat  <= 5'd0;
                    rows_loaded <= rows_loaded + 7'd1;
                end else begin
                    write_beat <= write_beat + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Mesh-row buffer
    // ------------------------------------------------------------------------

    // Writes and vertex reads never meet: the coordinate generator reads a
    // band only after both of its rows have been written.
    reg  [31:0] write_data;

    always @(*) begin
        case (word)
            2'd0:    write_data = staging[31:0];
            2'd1:    write_data = staging[63:32];
            2'd2:    write_data = staging[95:64];
            default: write_data = staging[127:96];
        endcase
    end

    wire [7:0] write_address = {rows_loaded[0], write_beat, word};

    gdc_sram_1p #(
        .WORDS (256),
        .BITS  (32),
        .ABITS (8)
    ) u_buffer (
        .clk         (clk),
        .enable      (writing | vertex_read),
        .write       (writing),
        .address     (writing ? write_address : vertex_address),
        .write_data  (write_data),
        .write_mask  (32'hffffffff),
        .read_data   (),
        .read_data_q (vertex_data)
    );

endmodule
