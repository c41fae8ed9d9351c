module register_crossing #(
    parameter TIMEOUT_CYCLES = 256
) (
    input  wire        clock_master,
    input  wire        reset_master,
    input  wire        master_request,
    input  wire        master_write,
    input  wire [11:0] master_address,
    input  wire [31:0] master_write_data,
    output reg         master_done = 1'b0,
    output reg  [31:0] master_read_data = 32'd0,
    output reg  [7:0]  master_status = 8'd0,

    input  wire        clock_unit,
    input  wire        reset_unit,
    output reg         register_request = 1'b0,
    output reg         register_write = 1'b0,
    output reg  [11:0] register_address = 12'd0,
    output reg  [31:0] register_write_data = 32'd0,
    input  wire        register_done,
    input  wire [31:0] register_read_data,
    input  wire        register_error
);

    localparam STATUS_OK = 8'h00;
    localparam STATUS_ERROR = 8'h01;
    localparam STATUS_IN_RESET = 8'h02;
    localparam STATUS_TIMEOUT = 8'h03;

    // master side
    reg        request_toggle = 1'b0;
    reg        held_write = 1'b0;
    reg [11:0] held_address = 12'd0;
    reg [31:0] held_write_data = 32'd0;
    reg        busy = 1'b0;
    reg [8:0]  wait_count = 9'd0;
    reg        timeout_reached = 1'b0;

    reg        done_toggle = 1'b0;
    reg        unit_ready = 1'b0;
    reg [31:0] unit_read_data = 32'd0;
    reg [7:0]  unit_status = 8'd0;

    // The unit status is sampled every cycle before the multiplexer, so the
    // crossing leaves a flip-flop. It is stable for two cycles before the
    // done toggle is seen, as the read data is.
    reg [7:0] unit_status_seen = 8'd0;

    always @(posedge clock_master)
        unit_status_seen <= unit_status;

    wire done_toggle_synced;
    wire unit_ready_synced;
    wire unit_in_reset;
    sync_bit sync_done (.clock(clock_master), .in(done_toggle), .out(done_toggle_synced));
    sync_bit sync_ready (.clock(clock_master), .in(unit_ready), .out(unit_ready_synced));
    sync_bit #(.RESET_VALUE(1'b1)) sync_unit_reset (.clock(clock_master), .in(reset_unit), .out(unit_in_reset));

    // toggles are never cleared: a unit in reset answers a pending request
    // with IN_RESET instead, so a reset cannot fake a completion
    wire unit_settled = unit_ready_synced & ~unit_in_reset;
    wire unit_caught_up = done_toggle_synced == request_toggle;

    // A new request is judged on the catch-up of the cycle before, so that
    // the request, which comes from the register master, meets flip-flops
    // here. While busy it is not used, and when busy ends it holds the state
    // in which busy ended.
    reg caught_up_seen = 1'b1;

    always @(posedge clock_master)
        caught_up_seen <= unit_caught_up;

    always @(posedge clock_master) begin
        master_done <= 1'b0;
        timeout_reached <= busy && wait_count == TIMEOUT_CYCLES - 2;
        if (reset_master) begin
            busy <= 1'b0;
            wait_count <= 9'd0;
        end else if (!busy) begin
            if (master_request) begin
                if (!unit_settled || !caught_up_seen) begin
                    master_done <= 1'b1;
                    master_read_data <= 32'd0;
                    master_status <= unit_settled ? STATUS_TIMEOUT : STATUS_IN_RESET;
                end else begin
                    held_write <= master_write;
                    held_address <= master_address;
                    held_write_data <= master_write_data;
                    request_toggle <= ~request_toggle;
                    busy <= 1'b1;
                    wait_count <= 9'd0;
                end
            end
        end else begin
            wait_count <= wait_count + 1'b1;
            // The answer always comes from the unit side, which answers a
            // request caught by its reset with IN_RESET, so a short reset
            // seen late here cannot hide a request that the unit served.
            if (unit_caught_up) begin
                busy <= 1'b0;
                master_done <= 1'b1;
                master_read_data <= unit_read_data;
                master_status <= unit_status_seen;
            end else if (timeout_reached) begin
                busy <= 1'b0;
                master_done <= 1'b1;
                master_read_data <= 32'd0;
                master_status <= unit_in_reset ? STATUS_IN_RESET : STATUS_TIMEOUT;
            end
        end
    end

    // unit side
    wire request_toggle_synced;
    sync_bit sync_request (.clock(clock_unit), .in(request_toggle), .out(request_toggle_synced));

    reg       request_seen = 1'b0;
    reg       waiting = 1'b0;
    reg [3:0] ready_count = 4'd0;

    always @(posedge clock_unit) begin
        register_request <= 1'b0;
        if (reset_unit) begin
            waiting <= 1'b0;
            unit_ready <= 1'b0;
            ready_count <= 4'd0;
            if (request_toggle_synced != done_toggle) begin
                request_seen <= request_toggle_synced;
                unit_read_data <= 32'd0;
                unit_status <= STATUS_IN_RESET;
                done_toggle <= request_toggle_synced;
            end
        end else begin
            if (ready_count != 4'd8)
                ready_count <= ready_count + 1'b1;
            else
                unit_ready <= 1'b1;

            // held fields are stable for two cycles before the toggle is seen
            if (!waiting && request_toggle_synced != request_seen) begin
                request_seen <= request_toggle_synced;
                register_request <= 1'b1;
                register_write <= held_write;
                register_address <= held_address;
                register_write_data <= held_write_data;
                waiting <= 1'b1;
            end

            if (waiting && register_done) begin
                waiting <= 1'b0;
                unit_read_data <= register_read_data;
                unit_status <= register_error ? STATUS_ERROR : STATUS_OK;
                done_toggle <= request_seen;
            end
        end
    end

endmodule
