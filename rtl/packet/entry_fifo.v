module entry_fifo #(
    parameter WIDTH = 64,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,
    input  wire             read_enable,
    output reg  [WIDTH-1:0] read_data = {WIDTH{1'b0}},
    output wire             read_empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // a full fifo refuses writes, so the address being written is never
    // read and synthesis is told to leave out the collision bypass
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg [DEPTH_LOG2-1:0] write_address = {DEPTH_LOG2{1'b0}};
    reg [DEPTH_LOG2-1:0] read_address = {DEPTH_LOG2{1'b0}};
    reg [DEPTH_LOG2:0]   stored = {(DEPTH_LOG2+1){1'b0}};
    reg [WIDTH-1:0]      fetched_data;
    reg                  fetched_valid = 1'b0;
    reg                  head_valid = 1'b0;

    // The ram is read only into an empty stage, so the read enable never
    // waits on the reader and the fetch path stays inside this cell. The
    // reader takes at most one entry every two cycles.
    wire push = write_enable && !write_full;
    wire pop = read_enable && head_valid;
    wire fetch = stored != {(DEPTH_LOG2+1){1'b0}} && (!fetched_valid || !head_valid);
    wire move = fetched_valid && (!head_valid || pop);

    assign write_full = stored[DEPTH_LOG2];
    assign read_empty = !head_valid;

    always @(posedge clock)
        if (push)
            memory[write_address] <= write_data;

    always @(posedge clock)
        if (fetch)
            fetched_data <= memory[read_address];

    always @(posedge clock)
        if (move)
            read_data <= fetched_data;

    always @(posedge clock) begin
        if (reset) begin
            write_address <= {DEPTH_LOG2{1'b0}};
            read_address <= {DEPTH_LOG2{1'b0}};
            stored <= {(DEPTH_LOG2+1){1'b0}};
            fetched_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            if (push)
                write_address <= write_address + 1'b1;
            if (fetch)
                read_address <= read_address + 1'b1;
            stored <= stored + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, fetch};
            if (fetch)
                fetched_valid <= 1'b1;
            else if (move)
                fetched_valid <= 1'b0;
            if (move)
                head_valid <= 1'b1;
            else if (pop)
                head_valid <= 1'b0;
        end
    end

endmodule
