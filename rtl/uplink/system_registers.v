module system_registers (
    input  wire        clock,
    input  wire        reset,

    input  wire        request,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [31:0] write_data,
    output reg         done = 1'b0,
    output reg  [31:0] read_data = 32'd0,
    output reg         error = 1'b0,

    input  wire        symbol_lock,
    input  wire        time_synchronized,
    input  wire [3:0]  pll_lock,
    input  wire [4:0]  domain_in_reset,
    input  wire        sensor_clock_missing,
    input  wire [7:0]  links_in_use,
    input  wire        link_status_valid,
    input  wire [7:0]  link_status_mask,
    input  wire [63:0] time_now,
    input  wire [31:0] trigger_count,
    input  wire        code_error,
    input  wire        message_discarded,
    input  wire [3:0]  events_discarded,
    input  wire        tracking_in_reset,
    input  wire [31:0] tracking_status,
    input  wire [31:0] exposure_stale,

    output reg  [4:0]  domain_reset_request = 5'd0,
    output reg         tracking_reset_request = 1'b0,
    output reg  [7:0]  link_lock_mask = 8'd0,
    output reg  [31:0] delay_correction = 32'd0,
    output reg         trigger_enable = 1'b0,
    output reg  [23:0] trigger_delay = 24'd0,
    output reg  [23:0] exposure_width = 24'd125,
    output reg  [31:0] tracking_control = 32'h04E20000,
    output reg  [23:0] readout_window = 24'd3125
);

    localparam [11:0] ID = 12'h000;
    localparam [11:0] VERSION = 12'h004;
    localparam [11:0] SCRATCH = 12'h008;
    localparam [11:0] DOMAIN_RESET = 12'h00C;
    localparam [11:0] STATUS = 12'h010;
    localparam [11:0] LINK_STATUS = 12'h014;
    localparam [11:0] TIME_HIGH = 12'h020;
    localparam [11:0] TIME_LOW = 12'h024;
    localparam [11:0] DELAY_CORRECTION = 12'h028;
    localparam [11:0] TRIGGER_CONTROL = 12'h030;
    localparam [11:0] TRIGGER_DELAY = 12'h034;
    localparam [11:0] EXPOSURE_WIDTH = 12'h038;
    localparam [11:0] TRIGGER_COUNT = 12'h03C;
    localparam [11:0] UPLINK_ERRORS = 12'h040;
    localparam [11:0] EVENTS_DISCARDED = 12'h044;
    localparam [11:0] TRACKING_CONTROL = 12'h048;
    localparam [11:0] TRACKING_STATUS = 12'h04C;
    localparam [11:0] EXPOSURE_STALE = 12'h050;
    localparam [11:0] READOUT_WINDOW = 12'h054;

    // the release flow packs the major and minor release into USERCODE from here
    localparam [31:0] RELEASE_VERSION = 32'h00010006;

    reg [31:0] scratch = 32'd0;
    reg [31:0] time_high = 32'd0;
    reg [15:0] code_errors = 16'd0;
    reg [15:0] discarded_messages = 16'd0;
    reg [31:0] discarded_events = 32'd0;

    // block lock reported by the grabber; link 0 is down from a loss of
    // symbol lock until a later status message reports it locked
    always @(posedge clock)
        if (reset)
            link_lock_mask <= 8'd0;
        else if (!symbol_lock)
            link_lock_mask[0] <= 1'b0;
        else if (link_status_valid)
            link_lock_mask <= link_status_mask;

    always @(posedge clock)
        if (reset) begin
            code_errors <= 16'd0;
            discarded_messages <= 16'd0;
            discarded_events <= 32'd0;
        end else begin
            if (discarded_events < 32'hFFFFFFF0)
                discarded_events <= discarded_events + {28'd0, events_discarded};
            if (code_error && code_errors != 16'hFFFF)
                code_errors <= code_errors + 16'd1;
            if (message_discarded && discarded_messages != 16'hFFFF)
                discarded_messages <= discarded_messages + 16'd1;
        end

    // Register access, answered two cycles after the request. The master
    // holds the address until the answer, so the address is decoded into one
    // select line per register on every cycle, and the values are sampled
    // beside it, so that the cycle after the request only reads selects.
    localparam SELECTS = 19;

    reg [SELECTS-1:0] select = {SELECTS{1'b0}};
    reg               known_held = 1'b0;
    reg               writable_held = 1'b0;
    reg               request_held = 1'b0;
    reg               write_held = 1'b0;
    reg [63:0]        time_held = 64'd0;
    reg [31:0]        time_low_held = 32'd0;
    reg [31:0]        time_high_held = 32'd0;
    reg [6:0]         domain_held = 7'd0;
    reg [31:0]        tracking_status_held = 32'd0;
    reg               tracking_valid_held = 1'b0;
    reg               window_valid_held = 1'b0;
    reg [7:0]         status_held = 8'd0;
    reg [15:0]        link_status_held = 16'd0;
    reg [31:0]        trigger_count_held = 32'd0;
    reg [31:0]        uplink_errors_held = 32'd0;
    reg [31:0]        discarded_events_held = 32'd0;
    reg [31:0]        exposure_stale_held = 32'd0;

    always @(posedge clock) begin
        select[0] <= address == ID;
        select[1] <= address == VERSION;
        select[2] <= address == SCRATCH;
        select[3] <= address == DOMAIN_RESET;
        select[4] <= address == STATUS;
        select[5] <= address == LINK_STATUS;
        select[6] <= address == TIME_HIGH;
        select[7] <= address == TIME_LOW;
        select[8] <= address == DELAY_CORRECTION;
        select[9] <= address == TRIGGER_CONTROL;
        select[10] <= address == TRIGGER_DELAY;
        select[11] <= address == EXPOSURE_WIDTH;
        select[12] <= address == TRIGGER_COUNT;
        select[13] <= address == UPLINK_ERRORS;
        select[14] <= address == EVENTS_DISCARDED;
        select[15] <= address == TRACKING_CONTROL;
        select[16] <= address == TRACKING_STATUS;
        select[17] <= address == EXPOSURE_STALE;
        select[18] <= address == READOUT_WINDOW;
        known_held <= address == ID || address == VERSION || address == SCRATCH || address == DOMAIN_RESET ||
                      address == STATUS || address == LINK_STATUS || address == TIME_HIGH ||
                      address == TIME_LOW || address == DELAY_CORRECTION || address == TRIGGER_CONTROL ||
                      address == TRIGGER_DELAY || address == EXPOSURE_WIDTH || address == TRIGGER_COUNT ||
                      address == UPLINK_ERRORS || address == EVENTS_DISCARDED ||
                      address == TRACKING_CONTROL || address == TRACKING_STATUS ||
                      address == EXPOSURE_STALE || address == READOUT_WINDOW;
        writable_held <= address == SCRATCH || address == DOMAIN_RESET || address == DELAY_CORRECTION ||
                         address == TRIGGER_CONTROL || address == TRIGGER_DELAY || address == EXPOSURE_WIDTH ||
                         address == TRACKING_CONTROL || address == READOUT_WINDOW;
        // a residue above 4, a walk interval below 16 or a readout window of 0 is refused
        tracking_valid_held <= write_data[2:0] <= 3'd4 && write_data[31:16] >= 16'd16;
        window_valid_held <= write_data[23:0] != 24'd0;

        time_held <= time_now;
        time_low_held <= time_held[31:0];
        time_high_held <= time_held[63:32];
        domain_held <= {tracking_in_reset, sensor_clock_missing, domain_in_reset};
        tracking_status_held <= tracking_status;
        status_held <= {pll_lock, 2'd0, time_synchronized, symbol_lock};
        link_status_held <= {links_in_use, link_lock_mask};
        trigger_count_held <= trigger_count;
        uplink_errors_held <= {discarded_messages, code_errors};
        discarded_events_held <= discarded_events;
        exposure_stale_held <= exposure_stale;
        request_held <= request && !reset;
        write_held <= write;
    end

    reg [31:0] value;

    always @(*)
        value = ({32{select[0]}} & 32'h43585046) |
                ({32{select[1]}} & RELEASE_VERSION) |
                ({32{select[2]}} & scratch) |
                ({32{select[3]}} & {25'd0, domain_held}) |
                ({32{select[4]}} & {24'd0, status_held}) |
                ({32{select[5]}} & {16'd0, link_status_held}) |
                ({32{select[6]}} & time_high) |
                ({32{select[7]}} & time_low_held) |
                ({32{select[8]}} & delay_correction) |
                ({32{select[9]}} & {31'd0, trigger_enable}) |
                ({32{select[10]}} & {8'd0, trigger_delay}) |
                ({32{select[11]}} & {8'd0, exposure_width}) |
                ({32{select[12]}} & trigger_count_held) |
                ({32{select[13]}} & uplink_errors_held) |
                ({32{select[14]}} & discarded_events_held) |
                ({32{select[15]}} & tracking_control) |
                ({32{select[16]}} & tracking_status_held) |
                ({32{select[17]}} & exposure_stale_held) |
                ({32{select[18]}} & {8'd0, readout_window});

    always @(posedge clock) begin
        done <= 1'b0;
        domain_reset_request <= 5'd0;
        tracking_reset_request <= 1'b0;
        // settings take their reset values from the configuration only
        if (reset) begin
            error <= 1'b0;
            time_high <= 32'd0;
        end else if (request_held) begin
            done <= 1'b1;
            error <= !known_held || (write_held && !writable_held) || (write_held && select[15] && !tracking_valid_held) ||
                     (write_held && select[18] && !window_valid_held);
            read_data <= write_held ? 32'd0 : value;
            if (!write_held && select[7])
                time_high <= time_high_held;
            if (write_held) begin
                if (select[2])
                    scratch <= write_data;
                if (select[3]) begin
                    domain_reset_request <= write_data[4:0];
                    tracking_reset_request <= write_data[6];
                end
                if (select[8])
                    delay_correction <= write_data;
                if (select[9])
                    trigger_enable <= write_data[0];
                if (select[10])
                    trigger_delay <= write_data[23:0];
                if (select[11])
                    exposure_width <= write_data[23:0];
                if (select[15] && tracking_valid_held)
                    tracking_control <= {write_data[31:16], 12'd0, write_data[3:0]};
                if (select[18] && window_valid_held)
                    readout_window <= write_data[23:0];
            end
        end
    end

endmodule
