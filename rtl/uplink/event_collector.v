module event_collector (
    input  wire         clock,
    input  wire         reset,
    input  wire [63:0]  time_now,
    input  wire         time_synchronized,

    input  wire         lock_gained,
    input  wire         lock_lost,
    input  wire         time_set,
    input  wire [63:0]  set_timestamp,
    input  wire         received_event,
    input  wire         ignored_event,
    input  wire [31:0]  received_argument,
    input  wire         received_unaligned,
    input  wire [63:0]  received_timestamp,
    input  wire         issued_event,
    input  wire [31:0]  issued_argument,
    input  wire         issued_unaligned,
    input  wire [63:0]  issued_timestamp,
    input  wire         flash_event,
    input  wire [31:0]  flash_argument,

    input  wire         clock_sram,
    input  wire         reset_sram,
    input  wire         frame_dropped,
    input  wire [31:0]  frame_dropped_number,
    input  wire         region_skipped,
    input  wire [2:0]   region_skipped_index,

    input  wire         clock_sensor_word,
    input  wire         reset_sensor,
    input  wire         sensor_error,
    input  wire [7:0]   sensor_error_flags,

    input  wire         clock_packet,
    input  wire         reset_packet,
    input  wire         link_down,
    input  wire [2:0]   link_down_index,
    input  wire [7:0]   link_down_cause,
    input  wire         link_up,
    input  wire [2:0]   link_up_index,

    output reg          event_write = 1'b0,
    output wire [111:0] event_entry,
    input  wire         event_full,
    output reg  [3:0]   events_discarded = 4'd0
);

    localparam [7:0] CODE_ISSUED = 8'h01;
    localparam [7:0] CODE_RECEIVED = 8'h02;
    localparam [7:0] CODE_FRAME_DROPPED = 8'h03;
    localparam [7:0] CODE_LINK_DOWN = 8'h04;
    localparam [7:0] CODE_LINK_UP = 8'h05;
    localparam [7:0] CODE_LOCK_LOST = 8'h06;
    localparam [7:0] CODE_LOCK_GAINED = 8'h07;
    localparam [7:0] CODE_IGNORED = 8'h08;
    localparam [7:0] CODE_TIME_SET = 8'h09;
    localparam [7:0] CODE_SENSOR_ERROR = 8'h0A;
    localparam [7:0] CODE_REGION_SKIPPED = 8'h0B;
    localparam [7:0] CODE_FLASH = 8'h0C;

    // events from other domains, four deep each
    wire        frame_empty;
    wire        region_empty;
    wire        sensor_empty;
    wire        down_empty;
    wire        up_empty;
    wire [31:0] frame_number;
    wire [2:0]  region_index;
    wire [7:0]  sensor_flags;
    wire [10:0] down_argument;
    wire [2:0]  up_index;
    reg  [4:0]  remote_take;

    // fill levels are not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire       frame_full;
    wire [2:0] frame_write_level;
    wire [2:0] frame_read_level;
    wire       region_full;
    wire [2:0] region_write_level;
    wire [2:0] region_read_level;
    wire       sensor_full;
    wire [2:0] sensor_write_level;
    wire [2:0] sensor_read_level;
    wire       down_full;
    wire [2:0] down_write_level;
    wire [2:0] down_read_level;
    wire       up_full;
    wire [2:0] up_write_level;
    wire [2:0] up_read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    // the writing sides take their resets from leaves of their own
    wire reset_sram_events;
    wire reset_sensor_events;
    wire reset_packet_events;
    reset_leaf leaf_reset_sram_events (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_events));
    reset_leaf leaf_reset_sensor_events (.clock(clock_sensor_word), .reset_in(reset_sensor), .reset_out(reset_sensor_events));
    reset_leaf leaf_reset_packet_events (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_events));

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) frame_fifo (
        .write_clock(clock_sram), .write_reset(reset_sram_events),
        .write_enable(frame_dropped), .write_data(frame_dropped_number),
        .write_full(frame_full), .write_level(frame_write_level),
        .read_clock(clock), .read_reset(reset),
        .read_enable(remote_take[0]), .read_data(frame_number),
        .read_empty(frame_empty), .read_level(frame_read_level)
    );

    async_fifo #(.WIDTH(3), .DEPTH_LOG2(2)) region_fifo (
        .write_clock(clock_sram), .write_reset(reset_sram_events),
        .write_enable(region_skipped), .write_data(region_skipped_index),
        .write_full(region_full), .write_level(region_write_level),
        .read_clock(clock), .read_reset(reset),
        .read_enable(remote_take[1]), .read_data(region_index),
        .read_empty(region_empty), .read_level(region_read_level)
    );

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) sensor_fifo (
        .write_clock(clock_sensor_word), .write_reset(reset_sensor_events),
        .write_enable(sensor_error), .write_data(sensor_error_flags),
        .write_full(sensor_full), .write_level(sensor_write_level),
        .read_clock(clock), .read_reset(reset),
        .read_enable(remote_take[2]), .read_data(sensor_flags),
        .read_empty(sensor_empty), .read_level(sensor_read_level)
    );

    async_fifo #(.WIDTH(11), .DEPTH_LOG2(2)) down_fifo (
        .write_clock(clock_packet), .write_reset(reset_packet_events),
        .write_enable(link_down), .write_data({link_down_cause, link_down_index}),
        .write_full(down_full), .write_level(down_write_level),
        .read_clock(clock), .read_reset(reset),
        .read_enable(remote_take[3]), .read_data(down_argument),
        .read_empty(down_empty), .read_level(down_read_level)
    );

    // Every link joins at once after power-up and after a packet domain
    // reset, and only a join after the link was lost raises event 0x05. The
    // lost set has no reset, so it keeps a loss through every domain reset.
    reg [7:0] link_lost = 8'd0;
    wire      rejoin = link_up && link_lost[link_up_index];

    always @(posedge clock_packet) begin
        if (link_down)
            link_lost[link_down_index] <= 1'b1;
        if (link_up)
            link_lost[link_up_index] <= 1'b0;
    end

    async_fifo #(.WIDTH(3), .DEPTH_LOG2(2)) up_fifo (
        .write_clock(clock_packet), .write_reset(reset_packet_events),
        .write_enable(rejoin), .write_data(link_up_index),
        .write_full(up_full), .write_level(up_write_level),
        .read_clock(clock), .read_reset(reset),
        .read_enable(remote_take[4]), .read_data(up_index),
        .read_empty(up_empty), .read_level(up_read_level)
    );

    // events that find their own FIFO full are counted here
    wire [4:0] overflow;

    pulse_crossing frame_overflow (
        .clock_in(clock_sram), .reset_in(reset_sram_events), .pulse_in(frame_dropped && frame_full),
        .clock_out(clock), .reset_out(reset), .pulse_out(overflow[0])
    );
    pulse_crossing region_overflow (
        .clock_in(clock_sram), .reset_in(reset_sram_events), .pulse_in(region_skipped && region_full),
        .clock_out(clock), .reset_out(reset), .pulse_out(overflow[1])
    );
    pulse_crossing sensor_overflow (
        .clock_in(clock_sensor_word), .reset_in(reset_sensor_events), .pulse_in(sensor_error && sensor_full),
        .clock_out(clock), .reset_out(reset), .pulse_out(overflow[2])
    );
    pulse_crossing down_overflow (
        .clock_in(clock_packet), .reset_in(reset_packet_events), .pulse_in(link_down && down_full),
        .clock_out(clock), .reset_out(reset), .pulse_out(overflow[3])
    );
    pulse_crossing up_overflow (
        .clock_in(clock_packet), .reset_in(reset_packet_events), .pulse_in(rejoin && up_full),
        .clock_out(clock), .reset_out(reset), .pulse_out(overflow[4])
    );

    // one held entry per source, for events raised in the same cycle; a
    // local event raised while the event FIFO is full, or while its source
    // still holds one, is discarded, and remote events wait in their FIFOs
    localparam SLOTS = 10;

    reg [SLOTS*112-1:0] slot_entry = {SLOTS*112{1'b0}};
    reg [SLOTS-1:0]     slot_held = {SLOTS{1'b0}};

    wire [7:0] flags = {7'd0, time_synchronized};

    // Lowest slot first, one a cycle. The grant is registered from the held
    // set of the next cycle for both states of the full flag, so only the
    // last selection waits for event_full. A remote event joins the grant a
    // cycle after it is taken, to keep the FIFO flags off the grant.
    reg  [SLOTS-1:0] grant = {SLOTS{1'b0}};
    reg  [SLOTS-1:0] take;
    reg  [111:0]     chosen;
    reg  [SLOTS-1:0] held_if_taken;
    reg  [SLOTS-1:0] lower_if_full;
    reg  [SLOTS-1:0] lower_if_taken;
    integer k;

    always @(*) begin
        take = grant & {SLOTS{!event_full}};
        chosen = 112'd0;
        for (k = 0; k < SLOTS; k = k + 1)
            chosen = chosen | (grant[k] ? slot_entry[k*112 +: 112] : 112'd0);
    end

    // Local sources in slots 0 to 4 are taken a cycle after they are raised,
    // with the time and flags of the cycle they were raised in. The trigger,
    // the time base and the flash controller hold their arguments and
    // timestamps until their next event, which is always more than a cycle
    // later.
    reg [6:0]  local_seen = 7'd0;
    reg [63:0] lock_time = 64'd0;
    reg [7:0]  flags_seen = 8'd0;

    always @(posedge clock) begin
        local_seen <= reset ? 7'd0 : {flash_event, time_set, lock_lost, lock_gained, ignored_event, received_event, issued_event};
        lock_time <= time_now;
        flags_seen <= flags;
    end

    wire [4:0] raised = {local_seen[6], local_seen[5], local_seen[4] || local_seen[3], local_seen[2] || local_seen[1],
                         local_seen[0]};
    wire [4:0] refused = raised & ({5{event_full}} | (slot_held[4:0] & ~take[4:0]));

    wire [111:0] local_entry [0:4];
    // flags bit 1 marks a trigger that was not aligned
    assign local_entry[0] = {CODE_ISSUED, flags_seen[7:2], issued_unaligned, flags_seen[0],
                             issued_argument, issued_timestamp};
    assign local_entry[1] = {local_seen[1] ? CODE_RECEIVED : CODE_IGNORED, flags_seen[7:2], received_unaligned,
                             flags_seen[0], received_argument, received_timestamp};
    assign local_entry[2] = {local_seen[4] ? CODE_LOCK_LOST : CODE_LOCK_GAINED, flags_seen, 32'd0, lock_time};
    assign local_entry[3] = {CODE_TIME_SET, 8'd1, 32'd0, set_timestamp};
    assign local_entry[4] = {CODE_FLASH, flags_seen, flash_argument, lock_time};

`ifndef SYNTHESIS
    // the grant must always be the first held slot that was not taken in the last cycle
    reg [4:0] remote_fresh = 5'd0;
    wire [SLOTS-1:0] eligible = slot_held & ~{remote_fresh, 5'd0};

    always @(posedge clock) begin
        remote_fresh <= remote_take;
        if (grant != (eligible & ~(eligible - 1'b1))) begin
            $display("FAIL event grant %b with slots eligible %b", grant, eligible);
            $finish;
        end
    end
`endif

    // remote FIFOs in slots 5 to 9, stamped as they are taken
    wire [4:0] remote_empty = {up_empty, down_empty, sensor_empty, region_empty, frame_empty};

    // next grant
    always @(*) begin
        held_if_taken = (slot_held & ~grant) | {5'd0, raised};
        lower_if_full[0] = 1'b0;
        lower_if_taken[0] = 1'b0;
        for (k = 1; k < SLOTS; k = k + 1) begin
            lower_if_full[k] = |(slot_held & ~({SLOTS{1'b1}} << k));
            lower_if_taken[k] = |(held_if_taken & ~({SLOTS{1'b1}} << k));
        end
    end

    // a remote FIFO is read only into an empty slot
    always @(*)
        remote_take = reset ? 5'd0 : ~remote_empty & ~slot_held[9:5];

    wire [111:0] remote_entry [0:4];
    assign remote_entry[0] = {CODE_FRAME_DROPPED, flags, frame_number, time_now};
    assign remote_entry[1] = {CODE_REGION_SKIPPED, flags, 29'd0, region_index, time_now};
    assign remote_entry[2] = {CODE_SENSOR_ERROR, flags, 24'd0, sensor_flags, time_now};
    assign remote_entry[3] = {CODE_LINK_DOWN, flags, 16'd0, down_argument[10:3], 5'd0, down_argument[2:0], time_now};
    assign remote_entry[4] = {CODE_LINK_UP, flags, 29'd0, up_index, time_now};

    // A take sees the full flag of the cycle before its write, so a write
    // that meets a full FIFO is repeated from a copy until it is accepted.
    // The copy is chosen by a register, which keeps the late full flag off
    // the 112 entry bits.
    reg [111:0] entry_taken = 112'd0;
    reg [111:0] entry_repeated = 112'd0;
    reg         repeating = 1'b0;

    assign event_entry = repeating ? entry_repeated : entry_taken;

    // The discards are counted a cycle after they happen, because the event
    // FIFO full flag and the overflow toggles arrive late in the cycle.
    reg [4:0] refused_seen = 5'd0;
    reg [4:0] overflow_seen = 5'd0;

    always @(posedge clock) begin
        refused_seen <= reset ? 5'd0 : refused;
        overflow_seen <= reset ? 5'd0 : overflow;
        events_discarded <= reset ? 4'd0
                          : {3'd0, refused_seen[0]} + {3'd0, refused_seen[1]} + {3'd0, refused_seen[2]}
                          + {3'd0, refused_seen[3]} + {3'd0, refused_seen[4]} + {3'd0, overflow_seen[0]}
                          + {3'd0, overflow_seen[1]}
                          + {3'd0, overflow_seen[2]} + {3'd0, overflow_seen[3]} + {3'd0, overflow_seen[4]};
        if (reset) begin
            slot_held <= {SLOTS{1'b0}};
            grant <= {SLOTS{1'b0}};
            event_write <= 1'b0;
            repeating <= 1'b0;
        end else begin
            grant <= event_full ? slot_held & ~lower_if_full : held_if_taken & ~lower_if_taken;
            event_write <= take != {SLOTS{1'b0}} || (event_write && event_full);
            repeating <= event_write && event_full;
            entry_taken <= chosen;
            entry_repeated <= event_entry;
            for (k = 0; k < 5; k = k + 1)
                if (raised[k] && !refused[k])
                    slot_held[k] <= 1'b1;
                else if (take[k])
                    slot_held[k] <= 1'b0;
            for (k = 0; k < 5; k = k + 1)
                if (remote_take[k])
                    slot_held[k+5] <= 1'b1;
                else if (take[k+5])
                    slot_held[k+5] <= 1'b0;
        end

        // A slot that is empty or being emptied loads its source on every
        // cycle, so it holds the entry of the cycle in which it is filled.
        for (k = 0; k < 5; k = k + 1)
            if (!slot_held[k] || take[k])
                slot_entry[k*112 +: 112] <= local_entry[k];
        for (k = 0; k < 5; k = k + 1)
            if (!slot_held[k+5])
                slot_entry[(k+5)*112 +: 112] <= remote_entry[k];
    end

endmodule
