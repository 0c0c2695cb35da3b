// ============================================================================
// gdc_reg_port.v  Register port handshake and interrupt, reg_clk side
// ============================================================================

module gdc_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        scan_mode,
    input  wire        core_reset_n,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [9:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output reg  [15:0] reg_rdata,
    output wire        irq,

    // Crossing to the core
    output reg         request_level,
    output reg         hold_we,
    output reg  [9:0]  hold_addr,
    output reg  [15:0] hold_wdata,
    input  wire        acknowledge_level,
    input  wire [15:0] read_data,
    input  wire        interrupt_level
);

    // ------------------------------------------------------------------------
    // Resets and synchronizers
    // ------------------------------------------------------------------------

    wire rst_n;
    wire core_running;
    wire acknowledge_sync;

    gdc_reset_sync u_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n)
    );

    gdc_sync2 u_core_running_sync (
        .clk   (reg_clk),
        .rst_n (rst_n),
        .d     (core_reset_n),
        .q     (core_running)
    );

    gdc_sync2 u_acknowledge_sync (
        .clk   (reg_clk),
        .rst_n (rst_n),
        .d     (acknowledge_level),
        .q     (acknowledge_sync)
    );

    // irq comes straight from the synchronizer, so that it follows the
    // core's level within three reg_clk edges.
    gdc_sync2 u_interrupt_sync (
        .clk   (reg_clk),
        .rst_n (rst_n),
        .d     (interrupt_level),
        .q     (irq)
    );

    // ------------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------------

    // reg_ack is bit 1 of the state, high in S_ACK and S_RELEASE
    localparam [1:0] S_IDLE    = 2'd0;
    localparam [1:0] S_REQUEST = 2'd1;
    localparam [1:0] S_ACK     = 2'd2;
    localparam [1:0] S_RELEASE = 2'd3;

    reg  [1:0] state;

    assign reg_ack = state[1];

    // core_running stays low until both synchronizers hold samples taken
    // after reg_rst_n, so the acknowledge is seen low before any request.
    wire accept = (state == S_IDLE) & reg_req & ~acknowledge_sync & core_running;

    always @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= S_IDLE;
            reg_rdata <= 16'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (accept) begin
                        state <= S_REQUEST;
                    end
                end
                // A core reset sends the request back to wait, and the
                // master still holds it, so it is taken again afterwards.
                S_REQUEST: begin
                    if (!core_running) begin
                        state <= S_IDLE;
                    end else if (acknowledge_sync) begin
                        state     <= S_ACK;
                        reg_rdata <= read_data;
                    end
                end
                S_ACK: begin
                    if (!reg_req) begin
                        state <= S_RELEASE;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // The level also falls while the core is in reset, so that the core
    // never performs an acknowledged transfer a second time after it.
    always @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_level <= 1'b0;
        end else if (!core_running) begin
            request_level <= 1'b0;
        end else if (accept) begin
            request_level <= 1'b1;
        end else if ((state == S_ACK) & ~reg_req) begin
            request_level <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------------

    always @(posedge reg_clk) begin
        if (accept) begin
            hold_we    <= reg_we;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

endmodule
