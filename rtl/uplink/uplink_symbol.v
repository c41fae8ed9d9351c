module uplink_symbol (
    input  wire       clock,
    input  wire       reset,

    input  wire [1:0] bit_count,
    input  wire       bit_first,
    input  wire       bit_second,
    input  wire [1:0] first_phase,
    input  wire       step_later,
    input  wire       step_earlier,

    output reg        symbol_valid = 1'b0,
    output reg  [7:0] symbol_data = 8'd0,
    output reg        symbol_error = 1'b0,
    output reg  [1:0] symbol_phase = 2'd0,
    output reg        symbol_ends_first = 1'b0,
    output reg  [5:0] symbol_kind = 6'd0,
    output reg        symbol_lock = 1'b0,
    output reg        lock_gained = 1'b0,
    output reg        lock_lost = 1'b0,

    output reg  [1:0] aligned_bit_count = 2'd0,
    output reg  [1:0] aligned_first_phase = 2'd0,
    output reg        aligned_step_later = 1'b0,
    output reg        aligned_step_earlier = 1'b0
);

    localparam [9:0] COMMA_NEGATIVE = 10'b0011111010;
    localparam [9:0] COMMA_POSITIVE = 10'b1100000101;

    // newest bit at bit 0
    reg  [10:0] history = 11'd0;
    reg  [3:0]  position = 4'd0;

    wire [10:0] history_next = bit_count == 2'd2 ? {history[8:0], bit_first, bit_second}
                             : bit_count == 2'd1 ? {history[9:0], bit_first}
                             : history;

    // comma search, one cycle ahead of the boundary decision
    wire [9:0] one_bit_code = {history[8:0], bit_first};
    wire [9:0] two_bit_code = {history[7:0], bit_first, bit_second};
    wire one_bit_comma = one_bit_code == COMMA_NEGATIVE || one_bit_code == COMMA_POSITIVE;
    wire two_bit_comma = two_bit_code == COMMA_NEGATIVE || two_bit_code == COMMA_POSITIVE;

    reg       comma_last = 1'b0;
    reg       comma_first = 1'b0;
    reg [1:0] shift_count = 2'd0;
    reg [1:0] shift_first_phase = 2'd0;
    reg       shift_step_later = 1'b0;
    reg       shift_step_earlier = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            history <= 11'd0;
            comma_last <= 1'b0;
            comma_first <= 1'b0;
            shift_count <= 2'd0;
            shift_step_later <= 1'b0;
            shift_step_earlier <= 1'b0;
        end else begin
            history <= history_next;
            comma_last <= (bit_count == 2'd1 && one_bit_comma) || (bit_count == 2'd2 && two_bit_comma);
            comma_first <= bit_count == 2'd2 && one_bit_comma;
            shift_count <= bit_count;
            shift_step_later <= step_later;
            shift_step_earlier <= step_earlier;
        end
        shift_first_phase <= first_phase;
    end

    wire ends_last = (shift_count == 2'd1 && position == 4'd9) || (shift_count == 2'd2 && position == 4'd8);
    wire ends_first = shift_count == 2'd2 && position == 4'd9;
    wire [4:0] position_sum = {1'b0, position} + {3'd0, shift_count};
    wire [1:0] last_phase = shift_count == 2'd2 ? 2'd3 : shift_first_phase;

    // alignment stage
    reg       raw_valid = 1'b0;
    reg [9:0] raw_code = 10'd0;
    reg       raw_realigned = 1'b0;
    reg [1:0] raw_phase = 2'd0;
    reg       raw_ends_first = 1'b0;
    reg [1:0] raw_bit_count = 2'd0;
    reg [1:0] raw_first_phase = 2'd0;
    reg       raw_step_later = 1'b0;
    reg       raw_step_earlier = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            position <= 4'd0;
            raw_valid <= 1'b0;
            raw_realigned <= 1'b0;
            raw_bit_count <= 2'd0;
            raw_step_later <= 1'b0;
            raw_step_earlier <= 1'b0;
        end else begin
            raw_bit_count <= shift_count;
            raw_first_phase <= shift_first_phase;
            raw_step_later <= shift_step_later;
            raw_step_earlier <= shift_step_earlier;
            raw_valid <= 1'b0;
            raw_realigned <= 1'b0;

            // while hunting, a comma off the current boundary moves it
            if (!symbol_lock && comma_last && !ends_last) begin
                raw_valid <= 1'b1;
                raw_realigned <= 1'b1;
                raw_code <= history[9:0];
                raw_phase <= last_phase;
                raw_ends_first <= 1'b0;
                position <= 4'd0;
            end else if (!symbol_lock && comma_first && !ends_first) begin
                raw_valid <= 1'b1;
                raw_realigned <= 1'b1;
                raw_code <= history[10:1];
                raw_phase <= shift_first_phase;
                raw_ends_first <= 1'b1;
                position <= 4'd1;
            end else begin
                if (ends_last) begin
                    raw_valid <= 1'b1;
                    raw_code <= history[9:0];
                    raw_phase <= last_phase;
                    raw_ends_first <= 1'b0;
                end else if (ends_first) begin
                    raw_valid <= 1'b1;
                    raw_code <= history[10:1];
                    raw_phase <= shift_first_phase;
                    raw_ends_first <= 1'b1;
                end
                position <= position_sum >= 5'd10 ? position_sum[3:0] - 4'd10 : position_sum[3:0];
            end
        end
    end

    // decode: two table stages, then the running disparity, then lock
    reg [1:0] table_valid = 2'd0;
    reg [1:0] table_realigned = 2'd0;
    reg [1:0] table_positive_comma = 2'd0;
    reg [3:0] table_phase = 4'd0;
    reg [1:0] table_ends_first = 2'd0;
    reg [3:0] table_bit_count = 4'd0;
    reg [3:0] table_first_phase = 4'd0;
    reg [1:0] table_step_later = 2'd0;
    reg [1:0] table_step_earlier = 2'd0;

    always @(posedge clock) begin
        if (reset) begin
            table_valid <= 2'd0;
            table_bit_count <= 4'd0;
            table_step_later <= 2'd0;
            table_step_earlier <= 2'd0;
        end else begin
            table_valid <= {table_valid[0], raw_valid};
            table_bit_count <= {table_bit_count[1:0], raw_bit_count};
            table_step_later <= {table_step_later[0], raw_step_later};
            table_step_earlier <= {table_step_earlier[0], raw_step_earlier};
        end
        table_realigned <= {table_realigned[0], raw_realigned};
        table_positive_comma <= {table_positive_comma[0], raw_code[9:4] == 6'b110000};
        table_phase <= {table_phase[1:0], raw_phase};
        table_ends_first <= {table_ends_first[0], raw_ends_first};
        table_first_phase <= {table_first_phase[1:0], raw_first_phase};
    end

    // a comma that moved the boundary sets the running disparity itself
    reg  disparity = 1'b0;
    wire disparity_in = table_realigned[1] ? table_positive_comma[1] : disparity;
    wire [7:0] decoded_data;
    wire decoded_control;
    wire decoded_error;
    wire disparity_out;

    symbol_decoder decoder (
        .clock(clock),
        .code(raw_code),
        .disparity_in(disparity_in),
        .data(decoded_data),
        .control(decoded_control),
        .error(decoded_error),
        .disparity_out(disparity_out)
    );

    reg       checked_valid = 1'b0;
    reg [7:0] checked_data = 8'd0;
    reg       checked_control = 1'b0;
    reg       checked_error = 1'b0;
    reg       checked_realigned = 1'b0;
    reg [1:0] checked_phase = 2'd0;
    reg       checked_ends_first = 1'b0;
    reg [1:0] checked_bit_count = 2'd0;
    reg [1:0] checked_first_phase = 2'd0;
    reg       checked_step_later = 1'b0;
    reg       checked_step_earlier = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            disparity <= 1'b0;
            checked_valid <= 1'b0;
            checked_bit_count <= 2'd0;
            checked_step_later <= 1'b0;
            checked_step_earlier <= 1'b0;
        end else begin
            if (table_valid[1])
                disparity <= disparity_out;
            checked_valid <= table_valid[1];
            checked_bit_count <= table_bit_count[3:2];
            checked_step_later <= table_step_later[1];
            checked_step_earlier <= table_step_earlier[1];
        end
        checked_data <= decoded_data;
        checked_control <= decoded_control;
        checked_error <= decoded_error;
        checked_realigned <= table_realigned[1];
        checked_phase <= table_phase[3:2];
        checked_ends_first <= table_ends_first[1];
        checked_first_phase <= table_first_phase[3:2];
    end

    wire is_comma = checked_valid && !checked_error && checked_control && checked_data == 8'hBC;

    // symbol kinds for the parser, decoded beside the symbol
    localparam [7:0] K28_3 = 8'h7C;
    localparam [7:0] K28_4 = 8'h9C;
    localparam [7:0] K27_7 = 8'hFB;
    localparam [7:0] K29_7 = 8'hFD;

    wire checked_good = checked_valid && !checked_error;
    wire [4:0] checked_kind = {checked_good && checked_control && checked_data == K29_7,
                               checked_good && checked_control && checked_data == K27_7,
                               checked_good && checked_control && checked_data == K28_4,
                               checked_good && checked_control && checked_data == K28_3,
                               checked_good && !checked_control};

    // symbol lock
    reg [1:0] commas_seen = 2'd0;
    reg [3:0] symbols_since_comma = 4'd0;
    reg [1:0] errors_since_comma = 2'd0;

    always @(posedge clock) begin
        lock_gained <= 1'b0;
        lock_lost <= 1'b0;
        if (reset) begin
            commas_seen <= 2'd0;
            symbols_since_comma <= 4'd0;
            errors_since_comma <= 2'd0;
            symbol_lock <= 1'b0;
            symbol_valid <= 1'b0;
            symbol_kind <= 6'd0;
            aligned_bit_count <= 2'd0;
            aligned_step_later <= 1'b0;
            aligned_step_earlier <= 1'b0;
        end else begin
            aligned_bit_count <= checked_bit_count;
            aligned_step_later <= checked_step_later;
            aligned_step_earlier <= checked_step_earlier;
            symbol_valid <= checked_valid;
            symbol_kind <= {checked_valid && checked_kind == 5'd0, checked_kind};

            if (checked_valid && !symbol_lock) begin
                if (checked_realigned)
                    commas_seen <= 2'd1;
                else if (checked_error)
                    commas_seen <= 2'd0;
                else if (is_comma) begin
                    if (commas_seen == 2'd2) begin
                        symbol_lock <= 1'b1;
                        lock_gained <= 1'b1;
                        symbols_since_comma <= 4'd0;
                        errors_since_comma <= 2'd0;
                        commas_seen <= 2'd0;
                    end else begin
                        commas_seen <= commas_seen + 2'd1;
                    end
                end
            end else if (checked_valid) begin
                if (is_comma) begin
                    symbols_since_comma <= 4'd0;
                    errors_since_comma <= 2'd0;
                end else begin
                    symbols_since_comma <= symbols_since_comma + 4'd1;
                    if (checked_error)
                        errors_since_comma <= errors_since_comma + 2'd1;
                    if (symbols_since_comma == 4'd15 || (checked_error && errors_since_comma == 2'd2)) begin
                        symbol_lock <= 1'b0;
                        lock_lost <= 1'b1;
                    end
                end
            end
        end
        aligned_first_phase <= checked_first_phase;
        symbol_data <= checked_data;
        symbol_error <= checked_error;
        symbol_phase <= checked_phase;
        symbol_ends_first <= checked_ends_first;
    end

endmodule
