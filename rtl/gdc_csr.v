// ============================================================================
// gdc_csr.v  Registers, plane descriptors and frame sequencing
// ============================================================================

module gdc_csr #(
    parameter MISS_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Register port crossing
    input  wire        request_level,
    input  wire        hold_we,
    input  wire [9:0]  hold_addr,
    input  wire [15:0] hold_wdata,
    output reg         acknowledge_level,
    output reg  [15:0] read_data,
    output reg         interrupt_level,

    // Plane in progress
    output reg         plane_start,
    output reg  [31:0] src_base,
    output reg  [15:0] src_stride,
    output reg  [11:0] src_width,
    output reg  [11:0] src_height,
    output reg  [31:4] dst_base,
    output reg  [15:4] dst_stride,
    output reg  [11:0] dst_width,
    output reg  [11:0] dst_height,
    output reg  [31:4] mesh_base,
    output reg  [15:4] mesh_stride,

    // Engine status
    input  wire        plane_written,
    input  wire        cache_idle,
    input  wire        rd_error,
    input  wire        wr_error,
    input  wire        fill_count_pulse
);

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    wire request_sync;

    gdc_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_level),
        .q     (request_sync)
    );

    // One access per rising request level, acknowledged until it falls
    wire access = request_sync & ~acknowledge_level;
    wire write  = access & hold_we;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_level <= 1'b0;
        end else begin
            acknowledge_level <= request_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    localparam [9:0] A_CTRL      = 10'h000;
    localparam [9:0] A_STATUS    = 10'h001;
    localparam [9:0] A_VERSION   = 10'h002;
    localparam [9:0] A_CONFIG    = 10'h003;
    localparam [9:0] A_CYCLES_LO = 10'h004;
    localparam [9:0] A_CYCLES_HI = 10'h005;
    localparam [9:0] A_FILLS_LO  = 10'h006;
    localparam [9:0] A_FILLS_HI  = 10'h007;

    localparam [3:0] O_SRC_BASE_LO  = 4'h0;
    localparam [3:0] O_SRC_BASE_HI  = 4'h1;
    localparam [3:0] O_SRC_STRIDE   = 4'h2;
    localparam [3:0] O_SRC_WIDTH    = 4'h3;
    localparam [3:0] O_SRC_HEIGHT   = 4'h4;
    localparam [3:0] O_DST_BASE_LO  = 4'h5;
    localparam [3:0] O_DST_BASE_HI  = 4'h6;
    localparam [3:0] O_DST_STRIDE   = 4'h7;
    localparam [3:0] O_DST_WIDTH    = 4'h8;
    localparam [3:0] O_DST_HEIGHT   = 4'h9;
    localparam [3:0] O_MESH_BASE_LO = 4'hA;
    localparam [3:0] O_MESH_BASE_HI = 4'hB;
    localparam [3:0] O_MESH_STRIDE  = 4'hC;

    localparam [7:0] CONFIG_DEPTH = MISS_DEPTH[7:0];

    wire [3:0] offset = hold_addr[3:0];

    wire ctrl_write   = write & (hold_addr == A_CTRL);
    wire status_write = write & (hold_addr == A_STATUS);

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    localparam [1:0] S_IDLE   = 2'd0;
    localparam [1:0] S_SELECT = 2'd1;
    localparam [1:0] S_START  = 2'd2;
    localparam [1:0] S_RUN    = 2'd3;

    reg  [1:0]  state;
    reg         busy;
    reg         done;
    reg         rd_err;
    reg         wr_err;
    reg         irq_en;
    reg  [2:0]  plane_en;
    reg  [2:0]  planes_left;
    reg  [1:0]  plane;
    reg  [31:0] cycles;
    reg  [31:0] fills;

    wire start      = ctrl_write & hold_wdata[0] & ~busy;
    wire frame_end  = (state == S_SELECT) & (planes_left == 3'b000);
    wire plane_done = (state == S_RUN) & plane_written & cache_idle;

    // While busy a CTRL write changes IRQ_EN only
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_en   <= 1'b0;
            plane_en <= 3'b111;
        end else if (ctrl_write) begin
            irq_en <= hold_wdata[1];
            if (!busy) begin
                plane_en <= hold_wdata[4:2];
            end
        end
    end

    // A set wins over a write of 1 in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done   <= 1'b0;
            rd_err <= 1'b0;
            wr_err <= 1'b0;
        end else begin
            done   <= frame_end | (done   & ~(status_write & hold_wdata[1]));
            rd_err <= rd_error  | (rd_err & ~(status_write & hold_wdata[2]));
            wr_err <= wr_error  | (wr_err & ~(status_write & hold_wdata[3]));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interrupt_level <= 1'b0;
        end else begin
            interrupt_level <= done & irq_en;
        end
    end

    // ------------------------------------------------------------------------
    // Frame sequencing, Y then Cb then Cr
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= S_IDLE;
            busy        <= 1'b0;
            planes_left <= 3'b000;
            plane       <= 2'd0;
            plane_start <= 1'b0;
        end else begin
            plane_start <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (start) begin
                        busy        <= 1'b1;
                        planes_left <= hold_wdata[4:2];
                        state       <= S_SELECT;
                    end
                end
                S_SELECT: begin
                    if (frame_end) begin
                        busy  <= 1'b0;
                        state <= S_IDLE;
                    end else begin
                        plane_start <= 1'b1;
                        state       <= S_START;
                        if (planes_left[0]) begin
                            plane          <= 2'd0;
                            planes_left[0] <= 1'b0;
                        end else if (planes_left[1]) begin
                            plane          <= 2'd1;
                            planes_left[1] <= 1'b0;
                        end else begin
                            plane          <= 2'd2;
                            planes_left[2] <= 1'b0;
                        end
                    end
                end
                // plane_written still shows the previous plane here
                S_START: begin
                    state <= S_RUN;
                end
                default: begin
                    if (plane_done) begin
                        state <= S_SELECT;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame counters
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles <= 32'd0;
            fills  <= 32'd0;
        end else if (start) begin
            cycles <= 32'd0;
            fills  <= 32'd0;
        end else if (busy) begin
            cycles <= cycles + 32'd1;
            if (fill_count_pulse) begin
                fills <= fills + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Plane descriptors
    // ------------------------------------------------------------------------

    localparam FIELDS = 163;

    wire [3*FIELDS-1:0] descriptors;
    wire [3*16-1:0]     descriptor_data;

    wire descriptor_write = write & ~busy & (hold_addr[9:6] == 4'd0);

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : g_plane
            wire block_write = descriptor_write & (hold_addr[5:4] == p + 1);
            wire block_clk;

            reg  [31:6] src_base_q;
            reg  [15:6] src_stride_q;
            reg  [11:0] src_width_q;
            reg  [11:0] src_height_q;
            reg  [31:4] dst_base_q;
            reg  [15:4] dst_stride_q;
            reg  [11:1] dst_width_q;
            reg  [11:0] dst_height_q;
            reg  [31:4] mesh_base_q;
            reg  [15:4] mesh_stride_q;
            reg  [15:0] block_data;

            // Descriptors change only between frames
            gdc_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (block_write),
                .scan_en   (scan_en),
                .gated_clk (block_clk)
            );

            always @(posedge block_clk or negedge rst_n) begin
                if (!rst_n) begin
                    src_base_q    <= 26'd0;
                    src_stride_q  <= 10'd0;
                    src_width_q   <= 12'd0;
                    src_height_q  <= 12'd0;
                    dst_base_q    <= 28'd0;
                    dst_stride_q  <= 12'd0;
                    dst_width_q   <= 11'd0;
                    dst_height_q  <= 12'd0;
                    mesh_base_q   <= 28'd0;
                    mesh_stride_q <= 12'd0;
                end else begin
                    case (offset)
                        O_SRC_BASE_LO:  src_base_q[15:6]   <= hold_wdata[15:6];
                        O_SRC_BASE_HI:  src_base_q[31:16]  <= hold_wdata;
                        O_SRC_STRIDE:   src_stride_q       <= hold_wdata[15:6];
                        O_SRC_WIDTH:    src_width_q        <= hold_wdata[11:0];
                        O_SRC_HEIGHT:   src_height_q       <= hold_wdata[11:0];
                        O_DST_BASE_LO:  dst_base_q[15:4]   <= hold_wdata[15:4];
                        O_DST_BASE_HI:  dst_base_q[31:16]  <= hold_wdata;
                        O_DST_STRIDE:   dst_stride_q       <= hold_wdata[15:4];
                        O_DST_WIDTH:    dst_width_q        <= hold_wdata[11:1];
                        O_DST_HEIGHT:   dst_height_q       <= hold_wdata[11:0];
                        O_MESH_BASE_LO: mesh_base_q[15:4]  <= hold_wdata[15:4];
                        O_MESH_BASE_HI: mesh_base_q[31:16] <= hold_wdata;
                        O_MESH_STRIDE:  mesh_stride_q      <= hold_wdata[15:4];
                        default:        ;
                    endcase
                end
            end

            always @(*) begin
                case (offset)
                    O_SRC_BASE_LO:  block_data = {src_base_q[15:6], 6'd0};
                    O_SRC_BASE_HI:  block_data = src_base_q[31:16];
                    O_SRC_STRIDE:   block_data = {src_stride_q, 6'd0};
                    O_SRC_WIDTH:    block_data = {4'd0, src_width_q};
                    O_SRC_HEIGHT:   block_data = {4'd0, src_height_q};
                    O_DST_BASE_LO:  block_data = {dst_base_q[15:4], 4'd0};
                    O_DST_BASE_HI:  block_data = dst_base_q[31:16];
                    O_DST_STRIDE:   block_data = {dst_stride_q, 4'd0};
                    O_DST_WIDTH:    block_data = {4'd0, dst_width_q, 1'b0};
                    O_DST_HEIGHT:   block_data = {4'd0, dst_height_q};
                    O_MESH_BASE_LO: block_data = {mesh_base_q[15:4], 4'd0};
                    O_MESH_BASE_HI: block_data = mesh_base_q[31:16];
                    O_MESH_STRIDE:  block_data = {mesh_stride_q, 4'd0};
                    default:        block_data = 16'd0;
                endcase
            end

            assign descriptors[p*FIELDS +: FIELDS] = {src_base_q, src_stride_q,
                                                      src_width_q, src_height_q,
                                                      dst_base_q, dst_stride_q,
                                                      dst_width_q, dst_height_q,
                                                      mesh_base_q, mesh_stride_q};

            assign descriptor_data[p*16 +: 16] = block_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Descriptor of the plane in progress
    // ------------------------------------------------------------------------

    reg [FIELDS-1:0] active;

    // plane changes as plane_start rises and holds to the end of the plane
    always @(*) begin
        case (plane)
            2'd1:    active = descriptors[1*FIELDS +: FIELDS];
            2'd2:    active = descriptors[2*FIELDS +: FIELDS];
            default: active = descriptors[0 +: FIELDS];
        endcase
    end

    always @(*) begin
        {src_base[31:6], src_stride[15:6], src_width, src_height,
         dst_base, dst_stride, dst_width[11:1], dst_height,
         mesh_base, mesh_stride} = active;
        src_base[5:0]   = 6'd0;
        src_stride[5:0] = 6'd0;
        dst_width[0]    = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [15:0] register_data;

    always @(*) begin
        case (hold_addr)
            A_CTRL:      register_data = {11'd0, plane_en, irq_en, 1'b0};
            A_STATUS:    register_data = {10'd0, plane, wr_err, rd_err, done, busy};
            A_VERSION:   register_data = 16'h0100;
            A_CONFIG:    register_data = {8'd0, CONFIG_DEPTH};
            A_CYCLES_LO: register_data = cycles[15:0];
            A_CYCLES_HI: register_data = cycles[31:16];
            A_FILLS_LO:  register_data = fills[15:0];
            A_FILLS_HI:  register_data = fills[31:16];
            default: begin
                if (hold_addr[9:4] == 6'h01) begin
                    register_data = descriptor_data[0 +: 16];
                end else if (hold_addr[9:4] == 6'h02) begin
                    register_data = descriptor_data[16 +: 16];
                end else if (hold_addr[9:4] == 6'h03) begin
                    register_data = descriptor_data[32 +: 16];
                end else begin
                    register_data = 16'd0;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (access) begin
            read_data <= register_data;
        end
    end

endmodule
