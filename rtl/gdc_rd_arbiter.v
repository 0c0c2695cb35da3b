// ============================================================================
// gdc_rd_arbiter.v  AXI read channel shared by fills and mesh
// ============================================================================

module gdc_rd_arbiter (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fill_req_valid,
    output wire         fill_req_ready,
    input  wire [31:0]  fill_req_addr,
    output reg          fill_count_pulse,

    input  wire         mesh_req_valid,
    output wire         mesh_req_ready,
    input  wire [31:0]  mesh_req_addr,
    input  wire [7:0]   mesh_req_len,
    output wire         mesh_beat_valid,
    input  wire         mesh_beat_ready,
    output wire [127:0] mesh_beat_data,

    output reg  [31:0]  rd_axi_araddr,
    output reg  [7:0]   rd_axi_arlen,
    output reg          rd_axi_arvalid,
    input  wire         rd_axi_arready,
    input  wire [127:0] rd_axi_rdata,
    input  wire [1:0]   rd_axi_rresp,
    input  wire         rd_axi_rlast,
    input  wire         rd_axi_rvalid,
    output reg          rd_axi_rready,

    output wire         fill_beat_valid,
    output wire [127:0] fill_beat_data,
    input  wire [1:0]   fill_beat_count,
    input  wire         fill_beat_take,

    output reg          rd_error,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Burst kinds in request order (1 = mesh)
    // ------------------------------------------------------------------------

    reg [31:0] kind_mem;
    reg [4:0]  kind_write;
    reg [4:0]  kind_read;
    reg [5:0]  kind_count;

    wire ar_free  = ~rd_axi_arvalid | rd_axi_arready;
    wire can_load = ar_free & ~kind_count[5];

    // ------------------------------------------------------------------------
    // Address channel, alternating between fills and mesh
    // ------------------------------------------------------------------------

    reg last_mesh;
    reg ar_mesh;

    assign fill_req_ready = can_load & (~mesh_req_valid | last_mesh);
    assign mesh_req_ready = can_load & (~fill_req_valid | ~last_mesh);

    wire fill_take = fill_req_valid & fill_req_ready;
    wire mesh_take = mesh_req_valid & mesh_req_ready;
    wire ar_load   = fill_take | mesh_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_axi_arvalid   <= 1'b0;
            last_mesh        <= 1'b0;
            ar_mesh          <= 1'b0;
            fill_count_pulse <= 1'b0;
        end else begin
            if (ar_free)
                rd_axi_arvalid <= ar_load;
            if (ar_load) begin
                last_mesh <= mesh_take;
                ar_mesh   <= mesh_take;
            end
            fill_count_pulse <= rd_axi_arvalid & rd_axi_arready & ~ar_mesh;
        end
    end

    always @(posedge clk) begin
        if (ar_load) begin
            rd_axi_araddr <= mesh_take ? mesh_req_addr : fill_req_addr;
            rd_axi_arlen  <= mesh_take ? mesh_req_len : 8'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Read data routing
    // ------------------------------------------------------------------------

    wire beat_take = rd_axi_rvalid & rd_axi_rready;
    wire beat_mesh = kind_mem[kind_read];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind_write <= 5'd0;
            kind_read  <= 5'd0;
            kind_count <= 6'd0;
        end else begin
            if (ar_load)
                kind_write <= kind_write + 5'd1;
            if (beat_take & rd_axi_rlast)
                kind_read <= kind_read + 5'd1;
            kind_count <= kind_count + {5'd0, ar_load} - {5'd0, beat_take & rd_axi_rlast};
        end
    end

    always @(posedge clk) begin
        if (ar_load)
            kind_mem[kind_write] <= mesh_take;
    end

    assign fill_beat_valid = beat_take & ~beat_mesh;
    assign fill_beat_data  = rd_axi_rdata;

    // Mesh beat buffer, written straight from the R channel
    reg [127:0] mesh_buffer [0:1];
    reg         mesh_write;
    reg         mesh_read;
    reg [1:0]   mesh_count;

    wire mesh_push = beat_take & beat_mesh;
    wire mesh_pop  = mesh_beat_valid & mesh_beat_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mesh_write <= 1'b0;
            mesh_read  <= 1'b0;
            mesh_count <= 2'd0;
        end else begin
            if (mesh_push)
                mesh_write <= ~mesh_write;
            if (mesh_pop)
                mesh_read <= ~mesh_read;
            mesh_count <= mesh_count + {1'b0, mesh_push} - {1'b0, mesh_pop};
        end
    end

    always @(posedge clk) begin
        if (mesh_push)
            mesh_buffer[mesh_write] <= rd_axi_rdata;
    end

    assign mesh_beat_valid = (mesh_count != 2'd0);
    assign mesh_beat_data  = mesh_buffer[mesh_read];

    // ------------------------------------------------------------------------
    // Ready and error flag
    // ------------------------------------------------------------------------

    // rready is a flop, so it counts a beat in every cycle that it is high.
    // Each two-beat buffer then keeps at most one beat ahead of a new one.
    wire [2:0] fill_next = {1'b0, fill_beat_count} + {2'd0, rd_axi_rready} - {2'd0, fill_beat_take};
    wire [2:0] mesh_next = {1'b0, mesh_count} + {2'd0, rd_axi_rready} - {2'd0, mesh_pop};
    wire       fill_room = (fill_next <= 3'd1);
    wire       mesh_room = (mesh_next <= 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_axi_rready <= 1'b0;
            rd_error      <= 1'b0;
        end else begin
            rd_axi_rready <= fill_room & mesh_room;
            rd_error      <= beat_take & (rd_axi_rresp != 2'b00);
        end
    end

    assign idle = ~rd_axi_arvalid & (kind_count == 6'd0) & (mesh_count == 2'd0);

endmodule
