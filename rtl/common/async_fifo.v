module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    // 1: the full flag is a register one entry early, so that a writer placed
    // far from the memory sees a flip-flop; the FIFO then holds DEPTH - 1
    parameter REGISTERED_FULL = 0
) (
    input  wire                  write_clock,
    input  wire                  write_reset,
    input  wire                  write_enable,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  write_full,
    output wire [DEPTH_LOG2:0]   write_level,

    input  wire                  read_clock,
    input  wire                  read_reset,
    input  wire                  read_enable,
    output wire [WIDTH-1:0]      read_data,
    output wire                  read_empty,
    output wire [DEPTH_LOG2:0]   read_level
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    function [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] value);
        integer i;
        begin
            from_gray[DEPTH_LOG2] = value[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ value[i];
        end
    endfunction

    // Pointers are never cleared, so every change seen across the boundary
    // is one Gray step. A flush moves the read pointer onto the write
    // pointer, and the writer waits until the reader has stopped flushing,
    // so nothing written after a reset is thrown away.
    reg  read_holding = 1'b1;
    wire writer_in_reset;
    wire reader_holding;
    sync_bit #(.RESET_VALUE(1'b1)) sync_write_reset (.clock(read_clock), .in(write_reset), .out(writer_in_reset));
    sync_bit #(.RESET_VALUE(1'b1)) sync_read_holding (.clock(write_clock), .in(read_holding), .out(reader_holding));

    wire write_hold = write_reset | reader_holding;
    wire read_hold = read_reset | writer_in_reset;

    // pointers
    reg [DEPTH_LOG2:0] write_pointer = 0;
    reg [DEPTH_LOG2:0] write_pointer_gray = 0;
    reg [DEPTH_LOG2:0] read_pointer = 0;
    reg [DEPTH_LOG2:0] read_pointer_gray = 0;

    // write side
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] read_gray_meta = 0;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] read_gray_write = 0;

    // full by Gray compare, level one cycle behind to keep the decode off the full path
    reg  [DEPTH_LOG2:0] read_pointer_at_write = 0;
    wire [DEPTH_LOG2:0] used_at_write = write_pointer - read_pointer_at_write;
    wire [DEPTH_LOG2:0] full_pattern = {~read_gray_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_write[DEPTH_LOG2-2:0]};
    assign write_level = write_hold ? DEPTH[DEPTH_LOG2:0] : used_at_write;

    // The registered flag is set when DEPTH - 1 entries are in use against a
    // read pointer one cycle older, so it is never late: at most one write is
    // accepted in the cycle before it is seen.
    reg  full_registered = 1'b1;
    wire full_now = REGISTERED_FULL != 0 ? full_registered : write_pointer_gray == full_pattern;
    assign write_full = write_hold | full_now;

    wire write_accept = write_enable & ~write_full;

    always @(posedge write_clock) begin
        read_gray_meta <= read_pointer_gray;
        read_gray_write <= read_gray_meta;
        read_pointer_at_write <= from_gray(read_gray_write);
        full_registered <= used_at_write >= DEPTH - 1;
        if (write_accept) begin
            write_pointer <= write_pointer + 1'b1;
            write_pointer_gray <= to_gray(write_pointer + 1'b1);
        end
    end

    always @(posedge write_clock)
        if (write_accept)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    // read side
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] write_gray_meta = 0;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] write_gray_read = 0;

    wire [DEPTH_LOG2:0] write_pointer_at_read = from_gray(write_gray_read);
    assign read_level = read_hold ? {(DEPTH_LOG2+1){1'b0}} : write_pointer_at_read - read_pointer;
    assign read_empty = read_hold | (write_gray_read == read_pointer_gray);
    assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];

    always @(posedge read_clock) begin
        write_gray_meta <= write_pointer_gray;
        write_gray_read <= write_gray_meta;
        read_holding <= read_hold;
        if (read_hold) begin
            read_pointer <= write_pointer_at_read;
            read_pointer_gray <= write_gray_read;
        end else if (read_enable && !read_empty) begin
            read_pointer <= read_pointer + 1'b1;
            read_pointer_gray <= to_gray(read_pointer + 1'b1);
        end
    end

endmodule
