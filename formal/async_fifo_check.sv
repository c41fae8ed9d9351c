module async_fifo_check #(
    parameter DEPTH_LOG2 = 2,
    parameter HALF_PERIOD_MAX = 2,
    parameter RESET_EDGES_MIN = 6,
    parameter REGISTERED_FULL = 0,
`ifdef SHORT_RESETS
    parameter RESET_HOLD = 16
`else
    parameter RESET_HOLD = 1
`endif
) (
    input wire write_tick,
    input wire read_tick,
    input wire write_reset_request,
    input wire read_reset_request,
    input wire write_enable_next,
    input wire read_enable_next,
    input wire mark_next
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // free-running clocks of unrelated rates
    reg write_clock = 1'b0;
    reg read_clock = 1'b0;
    reg [3:0] write_idle = 4'd0;
    reg [3:0] read_idle = 4'd0;

    always @($global_clock) begin
        write_clock <= write_clock ^ write_tick;
        read_clock <= read_clock ^ read_tick;
        write_idle <= write_tick ? 4'd0 : write_idle + 1'b1;
        read_idle <= read_tick ? 4'd0 : read_idle + 1'b1;
    end

    always @* begin
        assume(write_idle < HALF_PERIOD_MAX);
        assume(read_idle < HALF_PERIOD_MAX);
    end

    // Domain resets come from the real reset synchronizer. Except in the
    // full-hold tasks its hold is shortened from 16 cycles to 1, so that 56
    // steps of BMC still reach a flush between the two marks. Requests are
    // free, so a longer request makes every reset that the full hold makes.
    reg write_request = 1'b1;
    reg read_request = 1'b1;

    always @($global_clock) begin
        write_request <= write_reset_request;
        read_request <= read_reset_request;
    end

    wire write_reset;
    wire read_reset;
    reset_sync #(.MINIMUM_CYCLES(RESET_HOLD)) write_reset_sync (.clock(write_clock), .reset_in(write_request), .reset_out(write_reset));
    reset_sync #(.MINIMUM_CYCLES(RESET_HOLD)) read_reset_sync (.clock(read_clock), .reset_in(read_request), .reset_out(read_reset));

    // edges of both clocks seen by each reset request
    reg [3:0] write_request_write_edges = 4'd0;
    reg [3:0] write_request_read_edges = 4'd0;
    reg [3:0] read_request_write_edges = 4'd0;
    reg [3:0] read_request_read_edges = 4'd0;

    always @(posedge write_clock) begin
        write_request_write_edges <= !write_request ? 4'd0 : write_request_write_edges + (write_request_write_edges != 4'd15);
        read_request_write_edges <= !read_request ? 4'd0 : read_request_write_edges + (read_request_write_edges != 4'd15);
    end

    always @(posedge read_clock) begin
        write_request_read_edges <= !write_request ? 4'd0 : write_request_read_edges + (write_request_read_edges != 4'd15);
        read_request_read_edges <= !read_request ? 4'd0 : read_request_read_edges + (read_request_read_edges != 4'd15);
    end

    // The cell needs a reset to be seen by the far side before it ends. The
    // full-hold tasks drop this rule and leave it to the synchronizer's hold.
`ifndef SHORT_RESETS
    always @($global_clock)
        if (write_request && !write_reset_request)
            assume(write_request_write_edges >= RESET_EDGES_MIN && write_request_read_edges >= RESET_EDGES_MIN);

    always @($global_clock)
        if (read_request && !read_reset_request)
            assume(read_request_write_edges >= RESET_EDGES_MIN && read_request_read_edges >= RESET_EDGES_MIN);
`endif

    // Two words, chosen freely and in order, carry marks 1 and 2, every
    // other word is 0. A mark is stale once either side has been in reset
    // since it was written.
    reg write_enable = 1'b0;
    reg read_enable = 1'b0;
    wire write_full;
    wire read_empty;
    wire [1:0] read_data;
    wire [DEPTH_LOG2:0] write_level;
    wire [DEPTH_LOG2:0] read_level;

    reg [1:0] chosen = 2'b00;
    wire [1:0] write_data = {mark_next && chosen == 2'b01, mark_next && chosen == 2'b00};

    async_fifo #(.WIDTH(2), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_FULL(REGISTERED_FULL)) fifo (
        .write_clock(write_clock),
        .write_reset(write_reset),
        .write_enable(write_enable),
        .write_data(write_data),
        .write_full(write_full),
        .write_level(write_level),
        .read_clock(read_clock),
        .read_reset(read_reset),
        .read_enable(read_enable),
        .read_data(read_data),
        .read_empty(read_empty),
        .read_level(read_level)
    );

    wire write_accept = write_enable && !write_full;
    wire read_pop = read_enable && !read_empty;

    reg [1:0] stale_write = 2'b00;
    reg [1:0] stale_read = 2'b00;
    reg [1:0] marked_read = 2'b00;
    wire [1:0] stale = stale_write | stale_read;
    reg [DEPTH_LOG2:0] after_first = 0;
    reg [DEPTH_LOG2:0] after_second = 0;

    always @(posedge write_clock) begin
        write_enable <= write_enable_next;
        if (write_accept)
            chosen <= chosen | write_data;
        stale_write <= stale_write | (write_accept ? write_data & {2{read_reset}} : 2'b00)
                                   | (write_reset ? chosen : 2'b00);
        if (write_accept && chosen[0] && after_first != DEPTH)
            after_first <= after_first + 1'b1;
        if (write_accept && chosen[1] && after_second != DEPTH)
            after_second <= after_second + 1'b1;
    end

    // no slot is written again before its mark was read or flushed
    always @(posedge write_clock)
        if (write_accept) begin
            if (chosen[0] && after_first == DEPTH - 1)
                assert(marked_read[0] || stale[0]);
            if (chosen[1] && after_second == DEPTH - 1)
                assert(marked_read[1] || stale[1]);
        end

    // read side
    reg [2:0] write_reset_read_edges = 3'd0;

    always @(posedge read_clock) begin
        read_enable <= read_enable_next;
        write_reset_read_edges <= !write_reset ? 3'd0 : write_reset_read_edges + (write_reset_read_edges != 3'd7);
        if (read_reset)
            stale_read <= stale_read | chosen;
        if (read_pop)
            marked_read <= marked_read | read_data;
    end

    // each mark comes out once, after it was written, in order, never stale
    always @(posedge read_clock)
        if (read_pop) begin
            assert(read_data != 2'b11);
            if (read_data[0]) begin
                assert(chosen[0] && !marked_read[0]);
                if (!write_reset && !read_reset)
                    assert(!stale[0]);
            end
            if (read_data[1]) begin
                assert(chosen[1] && !marked_read[1]);
                assert(marked_read[0] || stale[0]);
                if (!write_reset && !read_reset)
                    assert(!stale[1]);
            end
        end

    // reader side of the count
    always @*
        if (!read_empty)
            assert(read_level != 0 && read_level <= DEPTH);

    // full and empty while either side is in reset
    reg read_reset_seen = 1'b0;
    reg [2:0] read_reset_write_edges = 3'd0;

    always @(posedge read_clock)
        read_reset_seen <= read_reset;

    always @(posedge write_clock)
        read_reset_write_edges <= !read_reset_seen ? 3'd0 : read_reset_write_edges + (read_reset_write_edges != 3'd7);

    always @* begin
        if (write_reset)
            assert(write_full);
        if (read_reset)
            assert(read_empty);
        if (read_reset_write_edges >= 2 && read_reset)
            assert(write_full);
        if (write_reset_read_edges >= 2)
            assert(read_empty);
    end

    // reachability
    always @* begin
        cover(write_level == DEPTH && !write_reset && !read_reset);
        cover(marked_read == 2'b11 && stale == 2'b00);
    end

    // A flush between the two marks is reached by a failing assertion,
    // because the cover search does not reach that depth in useful time.
`ifdef REACH_FLUSH
    always @*
        assert(!(marked_read == 2'b10 && stale == 2'b01));
`endif

endmodule
