// ============================================================================
// gdc_fill_unit.v  Fill beat buffer and data bank writes
// ============================================================================

module gdc_fill_unit (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    output wire [1:0]   beat_count,
    output wire         beat_take,

    input  wire [4:0]   line_row,
    input  wire [2:0]   line_xline,

    output wire         write_valid,
    output wire [7:0]   write_banks,
    output wire [7:0]   write_address,
    output wire [127:0] write_data,
    input  wire         write_grant,
    output wire         fill_release,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Beat buffer, written straight from the R channel
    // ------------------------------------------------------------------------

    reg [127:0] buffer [0:1];
    reg         write_slot;
    reg         read_slot;
    reg [1:0]   count;
    reg [1:0]   beat_number;

    wire take = write_valid & write_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
            count       <= 2'd0;
            beat_number <= 2'd0;
        end else begin
            if (beat_valid)
                write_slot <= ~write_slot;
            if (take) begin
                read_slot   <= ~read_slot;
                beat_number <= beat_number + 2'd1;
            end
            count <= count + {1'b0, beat_valid} - {1'b0, take};
        end
    end

    always @(posedge clk) begin
        if (beat_valid)
            buffer[write_slot] <= beat_data;
    end

    assign beat_count = count;
    assign beat_take  = take;

    // ------------------------------------------------------------------------
    // Bank write request
    // ------------------------------------------------------------------------

    // Beat b holds pixels 16b to 16b+15 of the line: word columns {0,1} for
    // even b and {2,3} for odd b, in the banks of the line's row parity
    wire [2:0] first_bank = {line_row[0], beat_number[0], 1'b0};

    assign write_valid   = (count != 2'd0);
    assign write_banks   = 8'b0000_0011 << first_bank;
    assign write_address = {line_xline, line_row[4:1], beat_number[1]};
    assign write_data    = buffer[read_slot];

    // The fill is released when its last beat's writes are issued, so a
    // sample that waits on it reads the banks at least one cycle later
    assign fill_release = take & (beat_number == 2'd3);

    assign idle = (count == 2'd0);

endmodule
