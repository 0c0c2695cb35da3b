// ============================================================================
// tarqeq_gdc.v  Tarqeq-GDC distortion correction engine, top level
// ============================================================================

module tarqeq_gdc #(
    parameter MISS_DEPTH = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // AXI read master
    output wire [31:0]  rd_axi_araddr,
    output wire [7:0]   rd_axi_arlen,
    output wire         rd_axi_arvalid,
    input  wire         rd_axi_arready,
    input  wire [127:0] rd_axi_rdata,
    input  wire [1:0]   rd_axi_rresp,
    input  wire         rd_axi_rlast,
    input  wire         rd_axi_rvalid,
    output wire         rd_axi_rready,

    // AXI write master
    output wire [31:0]  wr_axi_awaddr,
    output wire [7:0]   wr_axi_awlen,
    output wire         wr_axi_awvalid,
    input  wire         wr_axi_awready,
    output wire [127:0] wr_axi_wdata,
    output wire [15:0]  wr_axi_wstrb,
    output wire         wr_axi_wlast,
    output wire         wr_axi_wvalid,
    input  wire         wr_axi_wready,
    input  wire [1:0]   wr_axi_bresp,
    input  wire         wr_axi_bvalid,
    output wire         wr_axi_bready,

    // Register port
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [9:0]   reg_addr,
    input  wire [15:0]  reg_wdata,
    output wire         reg_ack,
    output wire [15:0]  reg_rdata,
    output wire         irq,

    // Test
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    wire rst_n;

    gdc_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n)
    );

    // ------------------------------------------------------------------------
    // Register port and control
    // ------------------------------------------------------------------------

    wire        request_level;
    wire        hold_we;
    wire [9:0]  hold_addr;
    wire [15:0] hold_wdata;
    wire        acknowledge_level;
    wire [15:0] read_data;
    wire        interrupt_level;

    wire        plane_start;
    wire [31:0] src_base;
    wire [15:0] src_stride;
    wire [11:0] src_width;
    wire [11:0] src_height;
    wire [31:4] dst_base;
    wire [15:4] dst_stride;
    wire [11:0] dst_width;
    wire [11:0] dst_height;
    wire [31:4] mesh_base;
    wire [15:4] mesh_stride;
    wire        plane_written;
    wire        cache_idle;
    wire        rd_error;
    wire        write_error;
    wire        fill_count_pulse;

    gdc_reg_port u_reg_port (
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .scan_mode         (scan_mode),
        .core_reset_n      (rst_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .irq               (irq),
        .request_level     (request_level),
        .hold_we           (hold_we),
        .hold_addr         (hold_addr),
        .hold_wdata        (hold_wdata),
        .acknowledge_level (acknowledge_level),
        .read_data         (read_data),
        .interrupt_level   (interrupt_level)
    );

    gdc_csr #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_csr (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .request_level     (request_level),
        .hold_we           (hold_we),
        .hold_addr         (hold_addr),
        .hold_wdata        (hold_wdata),
        .acknowledge_level (acknowledge_level),
        .read_data         (read_data),
        .interrupt_level   (interrupt_level),
        .plane_start       (plane_start),
        .src_base          (src_base),
        .src_stride        (src_stride),
        .src_width         (src_width),
        .src_height        (src_height),
        .dst_base          (dst_base),
        .dst_stride        (dst_stride),
        .dst_width         (dst_width),
        .dst_height        (dst_height),
        .mesh_base         (mesh_base),
        .mesh_stride       (mesh_stride),
        .plane_written     (plane_written),
        .cache_idle        (cache_idle),
        .rd_error          (rd_error),
        .wr_error          (write_error),
        .fill_count_pulse  (fill_count_pulse)
    );

    // ------------------------------------------------------------------------
    // Mesh and coordinates
    // ------------------------------------------------------------------------

    wire [6:0]   band;
    wire [6:0]   rows_loaded;
    wire         vertex_read;
    wire [7:0]   vertex_address;
    wire [31:0]  vertex_data;

    wire         mesh_req_valid;
    wire         mesh_req_ready;
    wire [31:0]  mesh_req_addr;
    wire [7:0]   mesh_req_len;
    wire         mesh_beat_valid;
    wire         mesh_beat_ready;
    wire [127:0] mesh_beat_data;

    wire         coord_valid;
    wire         coord_ready;
    wire [15:0]  coord_x0;
    wire [15:0]  coord_y0;
    wire [15:0]  coord_x1;
    wire [15:0]  coord_y1;

    gdc_mesh_fetch u_mesh_fetch (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .plane_start     (plane_start),
        .mesh_base       (mesh_base),
        .mesh_stride     (mesh_stride),
        .dst_width       (dst_width),
        .dst_height      (dst_height),
        .band            (band),
        .rows_loaded     (rows_loaded),
        .vertex_read     (vertex_read),
        .vertex_address  (vertex_address),
        .vertex_data     (vertex_data),
        .mesh_req_valid  (mesh_req_valid),
        .mesh_req_ready  (mesh_req_ready),
        .mesh_req_addr   (mesh_req_addr),
        .mesh_req_len    (mesh_req_len),
        .mesh_beat_valid (mesh_beat_valid),
        .mesh_beat_ready (mesh_beat_ready),
        .mesh_beat_data  (mesh_beat_data)
    );

    gdc_coord_gen u_coord_gen (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .plane_start    (plane_start),
        .src_width      (src_width),
        .src_height     (src_height),
        .dst_width      (dst_width),
        .dst_height     (dst_height),
        .rows_loaded    (rows_loaded),
        .band           (band),
        .vertex_read    (vertex_read),
        .vertex_address (vertex_address),
        .vertex_data    (vertex_data),
        .coord_valid    (coord_valid),
        .coord_ready    (coord_ready),
        .coord_x0       (coord_x0),
        .coord_y0       (coord_y0),
        .coord_x1       (coord_x1),
        .coord_y1       (coord_y1)
    );

    // ------------------------------------------------------------------------
    // Source cache
    // ------------------------------------------------------------------------

    wire        pix_valid;
    wire [7:0]  pix_l0_p00;
    wire [7:0]  pix_l0_p10;
    wire [7:0]  pix_l0_p01;
    wire [7:0]  pix_l0_p11;
    wire [4:0]  pix_l0_ax;
    wire [4:0]  pix_l0_ay;
    wire [7:0]  pix_l1_p00;
    wire [7:0]  pix_l1_p10;
    wire [7:0]  pix_l1_p01;
    wire [7:0]  pix_l1_p11;
    wire [4:0]  pix_l1_ax;
    wire [4:0]  pix_l1_ay;
    wire [9:0]  sink_room_pairs;

    gdc_cache_core #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_cache_core (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .plane_start      (plane_start),
        .src_base         (src_base),
        .src_stride       (src_stride),
        .cache_idle       (cache_idle),
        .rd_error         (rd_error),
        .fill_count_pulse (fill_count_pulse),
        .coord_valid      (coord_valid),
        .coord_ready      (coord_ready),
        .coord_x0         (coord_x0),
        .coord_y0         (coord_y0),
        .coord_x1         (coord_x1),
        .coord_y1         (coord_y1),
        .pix_valid        (pix_valid),
        .pix_l0_p00       (pix_l0_p00),
        .pix_l0_p10       (pix_l0_p10),
        .pix_l0_p01       (pix_l0_p01),
        .pix_l0_p11       (pix_l0_p11),
        .pix_l0_ax        (pix_l0_ax),
        .pix_l0_ay        (pix_l0_ay),
        .pix_l1_p00       (pix_l1_p00),
        .pix_l1_p10       (pix_l1_p10),
        .pix_l1_p01       (pix_l1_p01),
        .pix_l1_p11       (pix_l1_p11),
        .pix_l1_ax        (pix_l1_ax),
        .pix_l1_ay        (pix_l1_ay),
        .sink_room_pairs  (sink_room_pairs),
        .mesh_req_valid   (mesh_req_valid),
        .mesh_req_ready   (mesh_req_ready),
        .mesh_req_addr    (mesh_req_addr),
        .mesh_req_len     (mesh_req_len),
        .mesh_beat_valid  (mesh_beat_valid),
        .mesh_beat_ready  (mesh_beat_ready),
        .mesh_beat_data   (mesh_beat_data),
        .rd_axi_araddr    (rd_axi_araddr),
        .rd_axi_arlen     (rd_axi_arlen),
        .rd_axi_arvalid   (rd_axi_arvalid),
        .rd_axi_arready   (rd_axi_arready),
        .rd_axi_rdata     (rd_axi_rdata),
        .rd_axi_rresp     (rd_axi_rresp),
        .rd_axi_rlast     (rd_axi_rlast),
        .rd_axi_rvalid    (rd_axi_rvalid),
        .rd_axi_rready    (rd_axi_rready)
    );

    // ------------------------------------------------------------------------
    // Filters
    // ------------------------------------------------------------------------

    wire [7:0] lane0_sample;
    wire [7:0] lane1_sample;

    gdc_filter u_filter0 (
        .clk    (core_clk),
        .p00    (pix_l0_p00),
        .p10    (pix_l0_p10),
        .p01    (pix_l0_p01),
        .p11    (pix_l0_p11),
        .ax     (pix_l0_ax),
        .ay     (pix_l0_ay),
        .sample (lane0_sample)
    );

    gdc_filter u_filter1 (
        .clk    (core_clk),
        .p00    (pix_l1_p00),
        .p10    (pix_l1_p10),
        .p01    (pix_l1_p01),
        .p11    (pix_l1_p11),
        .ax     (pix_l1_ax),
        .ay     (pix_l1_ay),
        .sample (lane1_sample)
    );

    // ------------------------------------------------------------------------
    // Output path
    // ------------------------------------------------------------------------

    wire        entry_write;
    wire [63:0] entry_data;
    wire [6:0]  fifo_count;
    wire [63:0] half0;
    wire [63:0] half1;
    wire [2:0]  half_count;
    wire [1:0]  half_pop;

    gdc_packer u_packer (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .plane_start     (plane_start),
        .dst_width       (dst_width),
        .pix_valid       (pix_valid),
        .lane0_sample    (lane0_sample),
        .lane1_sample    (lane1_sample),
        .fifo_count      (fifo_count),
        .entry_write     (entry_write),
        .entry_data      (entry_data),
        .sink_room_pairs (sink_room_pairs)
    );

    gdc_out_fifo u_out_fifo (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .entry_write (entry_write),
        .entry_data  (entry_data),
        .fifo_count  (fifo_count),
        .half0       (half0),
        .half1       (half1),
        .half_count  (half_count),
        .half_pop    (half_pop)
    );

    gdc_wr_master u_wr_master (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .plane_start    (plane_start),
        .dst_base       (dst_base),
        .dst_stride     (dst_stride),
        .dst_width      (dst_width),
        .dst_height     (dst_height),
        .half0          (half0),
        .half1          (half1),
        .half_count     (half_count),
        .half_pop       (half_pop),
        .wr_axi_awaddr  (wr_axi_awaddr),
        .wr_axi_awlen   (wr_axi_awlen),
        .wr_axi_awvalid (wr_axi_awvalid),
        .wr_axi_awready (wr_axi_awready),
        .wr_axi_wdata   (wr_axi_wdata),
        .wr_axi_wstrb   (wr_axi_wstrb),
        .wr_axi_wlast   (wr_axi_wlast),
        .wr_axi_wvalid  (wr_axi_wvalid),
        .wr_axi_wready  (wr_axi_wready),
        .wr_axi_bresp   (wr_axi_bresp),
        .wr_axi_bvalid  (wr_axi_bvalid),
        .wr_axi_bready  (wr_axi_bready),
        .plane_written  (plane_written),
        .write_error    (write_error)
    );

endmodule
