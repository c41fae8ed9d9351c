module exposure_records (
    input  wire        clock,
    input  wire        reset,

    input  wire        issued_event,
    input  wire [31:0] issued_argument,
    input  wire [63:0] issued_timestamp,
    input  wire        issued_unaligned,
    input  wire        time_synchronized,
    input  wire [23:0] exposure_width,
    input  wire [23:0] readout_window,
    output reg  [31:0] stale_count = 32'd0,

    input  wire        clock_sram,
    input  wire        reset_sram,
    input  wire        frame_start_report,
    input  wire [31:0] frame_start_number,

    input  wire        clock_packet,
    input  wire        record_read_enable,
    input  wire [6:0]  record_read_address,
    output wire [31:0] record_read_data
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PAIR = 2'd1;
    localparam [1:0] COMMIT = 2'd2;
    localparam [1:0] WRITE = 2'd3;

    reg [1:0] state = IDLE;

    // free-running stamp count
    reg [31:0] cycle_count = 32'd0;

    always @(posedge clock)
        if (reset)
            cycle_count <= 32'd0;
        else
            cycle_count <= cycle_count + 32'd1;

    // Frame start reports cross as write requests of a register crossing with
    // the SRAM side as master. The answer is held back until the record is
    // written, so the next report cannot overtake this one.
    wire        arrival;
    wire [31:0] arrival_number;
    reg         arrival_done = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        report_done;
    wire [31:0] report_read_data;
    wire [7:0]  report_status;
    wire        arrival_write;
    wire [11:0] arrival_address;
    /* verilator lint_on UNUSEDSIGNAL */

    register_crossing frame_start_crossing (
        .clock_master(clock_sram), .reset_master(reset_sram),
        .master_request(frame_start_report), .master_write(1'b1),
        .master_address(12'd0), .master_write_data(frame_start_number),
        .master_done(report_done), .master_read_data(report_read_data),
        .master_status(report_status),
        .clock_unit(clock), .reset_unit(reset),
        .register_request(arrival), .register_write(arrival_write),
        .register_address(arrival_address), .register_write_data(arrival_number),
        .register_done(arrival_done), .register_read_data(32'd0),
        .register_error(1'b0)
    );

    // a report that arrives while the SRAM domain is in reset is answered and dropped
    wire sram_in_reset;
    sync_bit #(.RESET_VALUE(1'b1)) sync_sram_reset (.clock(clock), .in(reset_sram), .out(sram_in_reset));

    wire arrival_take = arrival && !sram_in_reset && state == IDLE;

    // request capture, applied to a slot on the next cycle
    reg        push_pending = 1'b0;
    reg [31:0] push_count = 32'd0;
    reg [63:0] push_time = 64'd0;
    reg [23:0] push_width = 24'd0;
    reg        push_synchronized = 1'b0;
    reg        push_aligned = 1'b0;
    reg [31:0] push_end = 32'd0;
    reg        slots_changed = 1'b1;
    wire       push_apply = push_pending && state != COMMIT && !slots_changed;

    always @(posedge clock) begin
        if (issued_event) begin
            push_count <= issued_argument;
            push_time <= issued_timestamp;
            push_width <= exposure_width;
            push_synchronized <= time_synchronized;
            push_aligned <= !issued_unaligned;
            push_end <= cycle_count + {8'd0, exposure_width};
        end
        if (reset)
            push_pending <= 1'b0;
        else if (issued_event)
            push_pending <= 1'b1;
        else if (push_apply)
            push_pending <= 1'b0;
    end

    // pending entries
    reg [3:0]  valid = 4'd0;
    reg [31:0] entry_count [0:3];
    reg [63:0] entry_time [0:3];
    reg [23:0] entry_width [0:3];
    reg [3:0]  entry_synchronized = 4'd0;
    reg [3:0]  entry_aligned = 4'd0;
    reg [31:0] entry_end [0:3];

    // older[4k + j] is set when slot k was filled before slot j. It is
    // written a cycle after the push from older_set, so the push target and
    // the next push wait that cycle out through slots_changed.
    reg [15:0] older = 16'd0;
    reg [3:0]  older_set = 4'd0;

    integer k;
    integer j;
    initial
        for (k = 0; k < 4; k = k + 1) begin
            entry_count[k] = 32'd0;
            entry_time[k] = 64'd0;
            entry_width[k] = 24'd0;
            entry_end[k] = 32'd0;
        end

    // oldest of a set of slots
    function [3:0] oldest_of(input [3:0] set, input [15:0] order);
        integer a;
        integer b;
        begin
            for (a = 0; a < 4; a = a + 1) begin
                oldest_of[a] = set[a];
                for (b = 0; b < 4; b = b + 1)
                    if (b != a && set[b] && !order[4 * a + b])
                        oldest_of[a] = 1'b0;
            end
        end
    endfunction

    function [2:0] ones(input [3:0] set);
        ones = {2'd0, set[0]} + {2'd0, set[1]} + {2'd0, set[2]} + {2'd0, set[3]};
    endfunction

    // Push target, a free slot or else the oldest entry, which is discarded.
    // It is registered, so a push waits a cycle after any change of the slots.
    wire [3:0] free = ~valid;
    reg  [3:0] target = 4'd0;
    reg        full = 1'b0;

    always @(posedge clock) begin
        target <= &valid ? oldest_of(valid, older) : free & ~(free - 4'd1);
        full <= &valid;
    end

    // Each entry keeps its stamp plus its width, so an age a pairs when
    // a - W lies in 0 to R. The reference is the frame stamp while a frame
    // start is paired and the count otherwise. The flags are two cycles
    // behind the slots, so nothing acts on them until two cycles after a
    // push or a change of reference.
    reg  [31:0] frame_stamp = 32'd0;
    wire [31:0] reference = (state == PAIR || state == COMMIT) ? frame_stamp : cycle_count;
    reg  [31:0] elapsed [0:3];
    reg  [3:0]  over = 4'd0;
    reg  [3:0]  under = 4'd0;
    reg  [1:0]  quiet = 2'd0;

    initial
        for (k = 0; k < 4; k = k + 1)
            elapsed[k] = 32'd0;

    // A negative elapsed count is an exposure not yet ended at the reference,
    // or an entry stamped after the frame start. Real counts lie within 2^26
    // of zero, because expiry removes an entry a few cycles after R.
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : ages
            always @(posedge clock) begin
                elapsed[slot] <= reference - entry_end[slot];
                over[slot] <= !elapsed[slot][31] && elapsed[slot][30:0] > {7'd0, readout_window};
                under[slot] <= elapsed[slot][31];
            end
        end
    endgenerate

    wire       settled = quiet == 2'd2;
    wire [3:0] pairs = valid & ~over & ~under;
    wire [3:0] stale = valid & over;
    wire [3:0] pick = oldest_of(pairs, older);
    wire       decide = state == PAIR && settled && !push_pending;
    wire       expire = (state == IDLE || state == WRITE) && settled && !push_apply && stale != 4'd0;

    // record fields
    reg [31:0] frame_number = 32'd0;
    reg [3:0]  picked = 4'd0;
    reg [31:0] record_count = 32'd0;
    reg [63:0] record_time = 64'd0;
    reg [23:0] record_width = 24'd0;
    reg [2:0]  record_flags = 3'd0;
    reg [2:0]  word = 3'd0;

    reg        ring_write_enable = 1'b0;
    reg [6:0]  ring_write_address = 7'd0;
    reg [31:0] ring_write_data = 32'd0;

    // discards are counted a cycle late, off the decision path
    reg  [2:0]  stale_added = 3'd0;
    wire [32:0] stale_sum = {1'b0, stale_count} + {30'd0, stale_added};

    always @(posedge clock) begin
        arrival_done <= 1'b0;
        ring_write_enable <= 1'b0;

        if (reset) begin
            state <= IDLE;
            valid <= 4'd0;
            quiet <= 2'd0;
            stale_count <= 32'd0;
            stale_added <= 3'd0;
            slots_changed <= 1'b1;
            older_set <= 4'd0;
        end else begin
            slots_changed <= push_apply || older_set != 4'd0 || decide || expire;
            stale_added <= (push_apply && full) ? 3'd1 : (decide || expire) ? ones(stale) : 3'd0;
            stale_count <= stale_sum[32] ? 32'hFFFFFFFF : stale_sum[31:0];

            if (push_apply || arrival_take || state == COMMIT)
                quiet <= 2'd0;
            else if (!settled)
                quiet <= quiet + 2'd1;

            // requests
            if (push_apply) begin
                for (k = 0; k < 4; k = k + 1)
                    if (target[k]) begin
                        entry_count[k] <= push_count;
                        entry_time[k] <= push_time;
                        entry_width[k] <= push_width;
                        entry_synchronized[k] <= push_synchronized;
                        entry_aligned[k] <= push_aligned;
                        entry_end[k] <= push_end;
                    end
                valid <= valid | target;
            end

            // age order a cycle behind the push
            older_set <= push_apply ? target : 4'd0;
            for (k = 0; k < 4; k = k + 1)
                if (older_set[k])
                    for (j = 0; j < 4; j = j + 1)
                        if (j != k) begin
                            older[4 * k + j] <= 1'b0;
                            older[4 * j + k] <= 1'b1;
                        end

            // continuous expiry
            if (expire)
                valid <= valid & ~stale;

            case (state)
                IDLE:
                    if (arrival && sram_in_reset)
                        arrival_done <= 1'b1;
                    else if (arrival_take) begin
                        frame_number <= arrival_number;
                        frame_stamp <= cycle_count;
                        state <= PAIR;
                    end
                PAIR:
                    if (decide) begin
                        valid <= valid & ~pick & ~stale;
                        picked <= pick;
                        state <= COMMIT;
                    end
                COMMIT: begin
                    record_count <= 32'd0;
                    record_time <= 64'd0;
                    record_width <= 24'd0;
                    record_flags <= {picked == 4'd0, 2'd0};
                    for (k = 0; k < 4; k = k + 1)
                        if (picked[k]) begin
                            record_count <= entry_count[k];
                            record_time <= entry_time[k];
                            record_width <= entry_width[k];
                            record_flags <= {1'b0, entry_aligned[k], entry_synchronized[k]};
                        end
                    word <= 3'd0;
                    state <= WRITE;
                end
                default: begin
                    // ring burst, words 0 to 7
                    ring_write_enable <= 1'b1;
                    ring_write_address <= {frame_number[3:0], word};
                    case (word)
                        3'd0: ring_write_data <= frame_number;
                        3'd1: ring_write_data <= record_count;
                        3'd2: ring_write_data <= record_time[63:32];
                        3'd3: ring_write_data <= record_time[31:0];
                        3'd4: ring_write_data <= {8'd0, record_width};
                        3'd5: ring_write_data <= {29'd0, record_flags};
                        3'd6: ring_write_data <= 32'd0;
                        default: ring_write_data <= frame_number;
                    endcase
                    word <= word + 3'd1;
                    if (word == 3'd7) begin
                        arrival_done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    record_ring ring (
        .write_clock(clock),
        .write_enable(ring_write_enable),
        .write_address(ring_write_address),
        .write_data(ring_write_data),
        .read_clock(clock_packet),
        .read_enable(record_read_enable),
        .read_address(record_read_address),
        .read_data(record_read_data)
    );

endmodule
