module uplink_parser (
    input  wire        clock,
    input  wire        reset,

    input  wire        symbol_valid,
    input  wire [7:0]  symbol_data,
    input  wire        symbol_error,
    input  wire [5:0]  symbol_kind,
    input  wire [1:0]  symbol_phase,
    input  wire        symbol_ends_first,
    input  wire        symbol_lock,
    input  wire [1:0]  aligned_bit_count,
    input  wire [1:0]  aligned_first_phase,
    input  wire        aligned_step_later,
    input  wire        aligned_step_earlier,

    output reg         request_valid = 1'b0,
    output reg         request_write = 1'b0,
    output reg  [7:0]  request_tag = 8'd0,
    output reg  [15:0] request_address = 16'd0,
    output reg  [31:0] request_data = 32'd0,
    output reg         link_status_valid = 1'b0,
    output reg  [7:0]  link_status_mask = 8'd0,
    output reg         time_valid = 1'b0,
    output reg  [63:0] time_value = 64'd0,
    output reg         message_discarded = 1'b0,
    output reg         code_error = 1'b0,

    output reg         trigger_arrival = 1'b0,
    output reg         marker_arrival = 1'b0,
    output reg  [1:0]  arrival_phase = 2'd0,
    output reg  [3:0]  marker_adjust = 4'd8,
    output reg         arrival_ends_first = 1'b0,
    output reg         lock = 1'b0,
    output reg  [1:0]  bit_count = 2'd0,
    output reg  [1:0]  first_phase = 2'd0,
    output reg         step_later = 1'b0,
    output reg         step_earlier = 1'b0
);

    localparam [7:0] TYPE_WRITE = 8'h01;
    localparam [7:0] TYPE_READ = 8'h02;
    localparam [7:0] TYPE_LINK_STATUS = 8'h10;
    localparam [7:0] TYPE_TIME = 8'h20;

    function [7:0] crc_step(input [7:0] crc, input [7:0] value);
        integer i;
        reg [7:0] next;
        begin
            next = crc ^ value;
            for (i = 0; i < 8; i = i + 1)
                next = next[7] ? {next[6:0], 1'b0} ^ 8'h07 : {next[6:0], 1'b0};
            crc_step = next;
        end
    endfunction

    wire accepted = symbol_valid && symbol_lock;
    wire is_data = symbol_lock && symbol_kind[0];
    wire is_marker = symbol_lock && symbol_kind[1];
    wire is_trigger = symbol_lock && symbol_kind[2];
    wire is_start = symbol_lock && symbol_kind[3];
    wire is_end = symbol_lock && symbol_kind[4];
    wire is_other = symbol_lock && symbol_kind[5];

    // message body, byte 0 is the type and the last byte the CRC; after a
    // message is cut, its own end symbol is not counted a second time
    reg        in_message = 1'b0;
    reg        skipping = 1'b0;
    reg [3:0]  length = 4'd0;
    reg [7:0]  crc = 8'd0;
    reg [7:0]  body [0:9];

    // the type byte is also decoded as it is stored
    reg        type_write = 1'b0;
    reg        type_read = 1'b0;
    reg        type_link_status = 1'b0;
    reg        type_time = 1'b0;

    wire [3:0] expected_length = type_write ? 4'd9
                               : type_read ? 4'd5
                               : type_link_status ? 4'd3
                               : type_time ? 4'd10
                               : 4'd0;

    // The length and CRC checks are registered a cycle after the byte that
    // they cover. Symbols arrive at least five cycles apart, so both are
    // settled when the end symbol comes.
    reg message_good = 1'b0;

    always @(posedge clock)
        message_good <= length == expected_length && crc == 8'd0;

`ifndef SYNTHESIS
    // only a realignment while hunting can put two symbols back to back
    reg symbol_recent = 1'b0;

    always @(posedge clock) begin
        symbol_recent <= accepted;
        if (accepted && symbol_recent) begin
            $display("FAIL parser accepted symbols in consecutive cycles");
            $finish;
        end
    end
`endif

    always @(posedge clock)
        if (is_data && in_message && length < 4'd10) begin
            body[length] <= symbol_data;
            if (length == 4'd0) begin
                type_write <= symbol_data == TYPE_WRITE;
                type_read <= symbol_data == TYPE_READ;
                type_link_status <= symbol_data == TYPE_LINK_STATUS;
                type_time <= symbol_data == TYPE_TIME;
            end
        end

    // fields are taken from the body on every cycle and qualified by their valid flags
    always @(posedge clock) begin
        request_write <= type_write;
        request_tag <= body[1];
        request_address <= {body[2], body[3]};
        request_data <= {body[4], body[5], body[6], body[7]} & {32{type_write}};
        link_status_mask <= body[1];
        time_value <= {body[1], body[2], body[3], body[4], body[5], body[6], body[7], body[8]};
    end

    always @(posedge clock) begin
        request_valid <= 1'b0;
        link_status_valid <= 1'b0;
        time_valid <= 1'b0;
        message_discarded <= 1'b0;
        code_error <= accepted && symbol_error;
        if (reset) begin
            in_message <= 1'b0;
            skipping <= 1'b0;
            length <= 4'd0;
            crc <= 8'd0;
        end else if (!symbol_lock) begin
            if (in_message)
                message_discarded <= 1'b1;
            in_message <= 1'b0;
            skipping <= 1'b0;
        end else if (is_start) begin
            if (in_message)
                message_discarded <= 1'b1;
            in_message <= 1'b1;
            skipping <= 1'b0;
            length <= 4'd0;
            crc <= 8'd0;
        end else if (is_data && in_message) begin
            if (length == 4'd10) begin
                message_discarded <= 1'b1;
                in_message <= 1'b0;
                skipping <= 1'b1;
            end else begin
                length <= length + 4'd1;
                crc <= crc_step(crc, symbol_data);
            end
        end else if (is_end) begin
            in_message <= 1'b0;
            skipping <= 1'b0;
            if (!in_message)
                message_discarded <= !skipping;
            else if (!message_good)
                message_discarded <= 1'b1;
            else if (type_write || type_read)
                request_valid <= 1'b1;
            else if (type_link_status)
                link_status_valid <= 1'b1;
            else if (type_time)
                time_valid <= 1'b1;
            else
                // an empty message after one of unknown type matches length 0
                message_discarded <= 1'b1;
        end else if (is_other && in_message) begin
            message_discarded <= 1'b1;
            in_message <= 1'b0;
            skipping <= 1'b1;
        end
    end

    // trigger and marker keep the timing of the bit stream
    always @(posedge clock) begin
        if (reset) begin
            trigger_arrival <= 1'b0;
            marker_arrival <= 1'b0;
            lock <= 1'b0;
            bit_count <= 2'd0;
            step_later <= 1'b0;
            step_earlier <= 1'b0;
        end else begin
            trigger_arrival <= is_trigger;
            marker_arrival <= is_marker;
            lock <= symbol_lock;
            bit_count <= aligned_bit_count;
            step_later <= aligned_step_later;
            step_earlier <= aligned_step_earlier;
        end
        arrival_phase <= symbol_phase;
        // the second bit of a two-bit cycle counts one bin later, as in the trigger
        marker_adjust <= 4'd8 - {1'b0, symbol_phase, 1'b0} - {2'd0, aligned_step_later, 1'b0}
                       + {2'd0, aligned_step_earlier, 1'b0}
                       - {2'd0, aligned_bit_count == 2'd2 && !symbol_ends_first, 1'b0};
        arrival_ends_first <= symbol_ends_first;
        first_phase <= aligned_first_phase;
    end

endmodule
