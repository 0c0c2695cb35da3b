// ============================================================================
// gdc_miss_tracker.v  Outstanding line fills and their read requests
// ============================================================================

module gdc_miss_tracker #(
    parameter MISS_DEPTH = 16,
    parameter IDXW       = 4,
    parameter SEQW       = 5
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            plane_start,
    input  wire [31:0]     src_base,
    input  wire [15:0]     src_stride,

    input  wire            alloc,
    input  wire [10:0]     alloc_row,
    input  wire [4:0]      alloc_xline,
    output reg             full,
    output reg             busy,
    output wire [SEQW-1:0] next_seq,
    output reg  [SEQW-1:0] last_seq,
    output wire [SEQW-1:0] oldest_seq,
    output wire [SEQW-1:0] outstanding,

    input  wire            fill_release,
    output reg  [4:0]      fill_row,
    output reg  [2:0]      fill_xline,

    output wire            fill_req_valid,
    input  wire            fill_req_ready,
    output wire [31:0]     fill_req_addr,
    output wire            idle
);

    localparam integer LAST_INDEX = MISS_DEPTH - 1;

    function [IDXW-1:0] wrap_inc;
        input [IDXW-1:0] index;
        begin
            if (index == LAST_INDEX[IDXW-1:0])
                wrap_inc = {IDXW{1'b0}};
            else
                wrap_inc = index + 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence numbers and entry pointers
    // ------------------------------------------------------------------------

    reg  [SEQW-1:0] alloc_seq;
    reg  [SEQW-1:0] release_seq;
    reg  [SEQW-1:0] count;
    reg  [IDXW-1:0] alloc_index;
    reg  [IDXW-1:0] release_index;
    reg  [IDXW-1:0] request_index;
    reg  [SEQW-1:0] request_pending;

    wire            request_load;
    wire [SEQW-1:0] count_next = count + {{(SEQW-1){1'b0}}, alloc} - {{(SEQW-1){1'b0}}, fill_release};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_seq       <= {SEQW{1'b0}};
            release_seq     <= {SEQW{1'b0}};
            last_seq        <= {SEQW{1'b1}};
            count           <= {SEQW{1'b0}};
            alloc_index     <= {IDXW{1'b0}};
            release_index   <= {IDXW{1'b0}};
            request_index   <= {IDXW{1'b0}};
            request_pending <= {SEQW{1'b0}};
            full            <= 1'b0;
            busy            <= 1'b0;
        end else if (plane_start) begin
            alloc_seq       <= {SEQW{1'b0}};
            release_seq     <= {SEQW{1'b0}};
            last_seq        <= {SEQW{1'b1}};
            count           <= {SEQW{1'b0}};
            alloc_index     <= {IDXW{1'b0}};
            release_index   <= {IDXW{1'b0}};
            request_index   <= {IDXW{1'b0}};
            request_pending <= {SEQW{1'b0}};
            full            <= 1'b0;
            busy            <= 1'b0;
        end else begin
            if (alloc) begin
                alloc_seq   <= alloc_seq + 1'b1;
                last_seq    <= alloc_seq;
                alloc_index <= wrap_inc(alloc_index);
            end
            if (fill_release) begin
                release_seq   <= release_seq + 1'b1;
                release_index <= wrap_inc(release_index);
            end
            if (request_load)
                request_index <= wrap_inc(request_index);
            request_pending <= request_pending + {{(SEQW-1){1'b0}}, alloc} - {{(SEQW-1){1'b0}}, request_load};
            count <= count_next;
            full  <= (count_next == MISS_DEPTH[SEQW-1:0]);
            busy  <= (count_next != {SEQW{1'b0}});
        end
    end

    assign next_seq    = alloc_seq;
    assign oldest_seq  = release_seq;
    assign outstanding = count;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    reg [10:0] entry_row   [0:MISS_DEPTH-1];
    reg [4:0]  entry_xline [0:MISS_DEPTH-1];

    always @(posedge clk) begin
        if (alloc) begin
            entry_row[alloc_index]   <= alloc_row;
            entry_xline[alloc_index] <= alloc_xline;
        end
    end

    // Line of the fill whose beats arrive next, for the fill unit
    wire [IDXW-1:0] release_index_next = wrap_inc(release_index);

    always @(posedge clk) begin
        if (fill_release) begin
            fill_row   <= entry_row[release_index_next][4:0];
            fill_xline <= entry_xline[release_index_next][2:0];
        end else begin
            fill_row   <= entry_row[release_index][4:0];
            fill_xline <= entry_xline[release_index][2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Address pipeline: entry read, partial products, sum
    // ------------------------------------------------------------------------

    reg        e_valid;
    reg [10:0] e_row;
    reg [4:0]  e_xline;
    reg        a_valid;
    reg [15:0] a_low;
    reg [15:0] a_high;
    reg [25:0] a_base;
    reg        b_valid;
    reg [25:0] b_line;

    wire b_free = ~b_valid | fill_req_ready;
    wire a_free = ~a_valid | b_free;
    wire e_free = ~e_valid | a_free;

    assign request_load = (request_pending != {SEQW{1'b0}}) & e_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid <= 1'b0;
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else if (plane_start) begin
            e_valid <= 1'b0;
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            if (e_free)
                e_valid <= request_load;
            if (a_free)
                a_valid <= e_valid;
            if (b_free)
                b_valid <= a_valid;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            e_row   <= entry_row[request_index];
            e_xline <= entry_xline[request_index];
        end
        if (a_free & e_valid) begin
            a_low  <= e_row * src_stride[10:6];
            a_high <= e_row * src_stride[15:11];
            a_base <= src_base[31:6] + {21'd0, e_xline};
        end
        if (b_free & a_valid)
            b_line <= a_base + {10'd0, a_low} + {5'd0, a_high, 5'd0};
    end

    assign fill_req_valid = b_valid;
    assign fill_req_addr  = {b_line, 6'd0};

    assign idle = ~busy & ~e_valid & ~a_valid & ~b_valid;

endmodule
