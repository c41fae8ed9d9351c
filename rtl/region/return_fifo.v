module return_fifo #(
    parameter WIDTH = 42
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             empty_next
);

    reg [WIDTH-1:0] memory [0:15];
    reg [3:0] write_pointer = 4'd0;
    reg [3:0] read_pointer = 4'd0;
    reg [4:0] count = 5'd0;
    reg       empty_flag = 1'b1;
    reg       single = 1'b0;

    wire take = pop & ~empty_flag;

    always @(posedge clock)
        if (push)
            memory[write_pointer] <= push_data;

    // empty and single are kept as registers and follow from the flags, so
    // a pop reaches them through one level of logic
    always @(posedge clock)
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            empty_flag <= 1'b1;
            single <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, push};
            read_pointer <= read_pointer + {3'd0, take};
            count <= count + {4'd0, push} - {4'd0, take};
            empty_flag <= ~push & (empty_flag | (single & take));
            single <= (single & (push == take)) | (empty_flag & push) | ((count == 5'd2) & take & ~push);
        end

    assign head = memory[read_pointer];
    assign empty = empty_flag;
    assign empty_next = ~push & (empty_flag | (single & take));

endmodule
