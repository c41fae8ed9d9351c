module count_crossing #(
    parameter WIDTH = 7
) (
    input  wire             clock_in,
    input  wire             event_in,
    input  wire             clock_out,
    output reg  [WIDTH-1:0] count_out = {WIDTH{1'b0}}
);

    // The count is never cleared, so every change seen across the boundary
    // is one Gray step. The far side gets it two flops after a write pointer
    // changed at the same edge, and one cycle later in binary.
    reg [WIDTH-1:0] count = {WIDTH{1'b0}};
    reg [WIDTH-1:0] count_gray = {WIDTH{1'b0}};
    wire [WIDTH-1:0] count_next = count + 1'b1;

    always @(posedge clock_in)
        if (event_in) begin
            count <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end

    (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta = {WIDTH{1'b0}};
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_out = {WIDTH{1'b0}};
    integer position;

    always @(posedge clock_out) begin
        gray_meta <= count_gray;
        gray_out <= gray_meta;
        for (position = 0; position < WIDTH; position = position + 1)
            count_out[position] <= ^(gray_out >> position);
    end

endmodule
