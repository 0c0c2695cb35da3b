// ============================================================================
// gdc_req_fifo.v  Request FIFO of one lane with bypass
// ============================================================================

module gdc_req_fifo #(
    parameter SEQW = 5
) (
    input  wire            clk,
    input  wire            rst_n,

    input  wire            push,
    input  wire [31:0]     push_record,
    input  wire            push_ready,
    output reg             room,

    input  wire [SEQW-1:0] oldest_seq,
    input  wire [SEQW-1:0] outstanding,
    input  wire            fill_release,

    output wire            head_valid,
    output wire [24:0]     head_sample,
    output wire [7:0]      head_need,
    output wire            head_ready,
    input  wire            pop,
    output wire            empty
);

    // Record fields: [31] present, [30:22] ix[8:0], [21:17] ax,
    // [16:12] iy[4:0], [11:7] ay, [SEQW-1:0] wait sequence number

    // Data banks {parity, word column} read by one lane
    function [7:0] bank_need;
        input       present;
        input [4:0] ix;
        reg   [1:0] column_left;
        reg   [1:0] column_right;
        reg   [3:0] columns;
        begin
            column_left  = ix[4:3];
            column_right = ix[4:3] + {1'b0, (ix[2:0] == 3'd7)};
            columns      = (4'b0001 << column_left) | (4'b0001 << column_right);
            bank_need    = present ? {columns, columns} : 8'd0;
        end
    endfunction

    // A fill is outstanding while its number lies in [oldest, oldest + outstanding)
    function seq_done;
        input [SEQW-1:0] seq;
        input [SEQW-1:0] oldest;
        input [SEQW-1:0] count;
        input            release_now;
        reg   [SEQW-1:0] distance;
        begin
            distance = seq - oldest;
            seq_done = (distance >= count) | (release_now & (distance == {SEQW{1'b0}}));
        end
    endfunction

    // ------------------------------------------------------------------------
    // SRAM side: write register, macro, reads in flight
    // ------------------------------------------------------------------------

    reg        write_valid;
    reg [7:0]  write_address;
    reg [31:0] write_record;
    reg [7:0]  read_address;
    reg [8:0]  stored;
    reg        read_stage1;
    reg        read_stage2;
    reg [2:0]  pq_count;

    wire [31:0] read_record;
    wire [31:0] unused_read_data;

    wire side_empty = ~write_valid & (stored == 9'd0) & ~read_stage1 & ~read_stage2;
    wire read_go    = (stored != 9'd0) & (({1'b0, pq_count} + {3'd0, read_stage1} + {3'd0, read_stage2}) < 4'd4);

    wire load_sram   = read_stage2;
    wire load_bypass = push & side_empty & (pq_count != 3'd4);
    wire to_sram     = push & ~load_bypass;

    gdc_sram_2p #(
        .WORDS (256),
        .BITS  (32),
        .ABITS (8)
    ) u_sram (
        .clk           (clk),
        .write         (write_valid),
        .write_address (write_address),
        .write_data    (write_record),
        .read          (read_go),
        .read_address  (read_address),
        .read_data     (unused_read_data),
        .read_data_q   (read_record)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_address <= 8'd0;
            read_address  <= 8'd0;
            stored        <= 9'd0;
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
            room          <= 1'b1;
        end else begin
            write_valid <= to_sram;
            if (write_valid)
                write_address <= write_address + 8'd1;
            if (read_go)
                read_address <= read_address + 8'd1;
            stored      <= stored + {8'd0, write_valid} - {8'd0, read_go};
            read_stage1 <= read_go;
            read_stage2 <= read_stage1;
            room        <= (stored + {8'd0, write_valid}) <= 9'd254;
        end
    end

    always @(posedge clk) begin
        if (to_sram)
            write_record <= push_record;
    end

    // ------------------------------------------------------------------------
    // Prefetch queue, entry 0 is the head
    // ------------------------------------------------------------------------

    reg  [31:0] pq_record [0:3];
    reg  [7:0]  pq_need   [0:3];
    reg  [3:0]  pq_ready;
    wire [3:0]  pq_ready_now;

    wire        pq_load     = load_sram | load_bypass;
    wire [31:0] load_record = load_sram ? read_record : push_record;
    wire [7:0]  load_need   = bank_need(load_record[31], load_record[26:22]);
    wire        load_ready;
    wire [2:0]  load_slot   = pq_count - {2'd0, pop};

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_ready
            assign pq_ready_now[slot] = pq_ready[slot] |
                                        seq_done(pq_record[slot][SEQW-1:0], oldest_seq, outstanding, fill_release);
        end
    endgenerate

    assign load_ready = load_sram ? seq_done(read_record[SEQW-1:0], oldest_seq, outstanding, fill_release)
                                  : push_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pq_count <= 3'd0;
        else
            pq_count <= pq_count + {2'd0, pq_load} - {2'd0, pop};
    end

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (pq_load & (load_slot == entry[2:0])) begin
                pq_record[entry] <= load_record;
                pq_need[entry]   <= load_need;
                pq_ready[entry]  <= load_ready;
            end else if (pop) begin
                if (entry < 3) begin
                    pq_record[entry] <= pq_record[entry + 1];
                    pq_need[entry]   <= pq_need[entry + 1];
                    pq_ready[entry]  <= pq_ready_now[entry + 1];
                end
            end else begin
                pq_ready[entry] <= pq_ready_now[entry];
            end
        end
    end

    assign head_valid  = (pq_count != 3'd0);
    assign head_sample = pq_record[0][31:7];
    assign head_need   = pq_need[0];
    assign head_ready  = pq_ready[0];

    assign empty = side_empty & (pq_count == 3'd0);

endmodule
