module symbol_decoder (
    input  wire       clock,
    input  wire [9:0] code,
    input  wire       disparity_in,
    output reg  [7:0] data = 8'd0,
    output reg        control = 1'b0,
    output wire       error,
    output wire       disparity_out
);

    // code[9] is bit a, the first bit on the line; disparity 1 is positive
    wire [5:0] six = code[9:4];
    wire [3:0] four = code[3:0];

    function [2:0] count_six(input [5:0] value);
        count_six = {2'd0, value[0]} + {2'd0, value[1]} + {2'd0, value[2]}
                  + {2'd0, value[3]} + {2'd0, value[4]} + {2'd0, value[5]};
    endfunction

    function [2:0] count_four(input [3:0] value);
        count_four = {2'd0, value[0]} + {2'd0, value[1]} + {2'd0, value[2]} + {2'd0, value[3]};
    endfunction

    wire [2:0] ones_six = count_six(six);
    wire [2:0] ones_four = count_four(four);

    // The tables take the received sub-blocks as they are, with both
    // disparities listed, so that no complement sits in front of them.
    // K28 with positive disparity sends its four-bit part complemented.
    wire k28 = six == 6'b001111 || six == 6'b110000;
    wire k28_positive = six == 6'b110000;

    reg [4:0] low;
    reg       low_valid;

    always @(*) begin
        low_valid = 1'b1;
        case (six)
            6'b100111, 6'b011000: low = 5'd0;
            6'b011101, 6'b100010: low = 5'd1;
            6'b101101, 6'b010010: low = 5'd2;
            6'b110001: low = 5'd3;
            6'b110101, 6'b001010: low = 5'd4;
            6'b101001: low = 5'd5;
            6'b011001: low = 5'd6;
            6'b111000, 6'b000111: low = 5'd7;
            6'b111001, 6'b000110: low = 5'd8;
            6'b100101: low = 5'd9;
            6'b010101: low = 5'd10;
            6'b110100: low = 5'd11;
            6'b001101: low = 5'd12;
            6'b101100: low = 5'd13;
            6'b011100: low = 5'd14;
            6'b010111, 6'b101000: low = 5'd15;
            6'b011011, 6'b100100: low = 5'd16;
            6'b100011: low = 5'd17;
            6'b010011: low = 5'd18;
            6'b110010: low = 5'd19;
            6'b001011: low = 5'd20;
            6'b101010: low = 5'd21;
            6'b011010: low = 5'd22;
            6'b111010, 6'b000101: low = 5'd23;
            6'b110011, 6'b001100: low = 5'd24;
            6'b100110: low = 5'd25;
            6'b010110: low = 5'd26;
            6'b110110, 6'b001001: low = 5'd27;
            6'b001110, 6'b001111, 6'b110000: low = 5'd28;
            6'b101110, 6'b010001: low = 5'd29;
            6'b011110, 6'b100001: low = 5'd30;
            6'b101011, 6'b010100: low = 5'd31;
            default: begin
                low = 5'd0;
                low_valid = 1'b0;
            end
        endcase
    end

    function [3:0] four_table(input [3:0] value);
        case (value)
            4'b1011, 4'b0100: four_table = {1'b0, 3'd0};
            4'b1001: four_table = {1'b0, 3'd1};
            4'b0101: four_table = {1'b0, 3'd2};
            4'b1100, 4'b0011: four_table = {1'b0, 3'd3};
            4'b1101, 4'b0010: four_table = {1'b0, 3'd4};
            4'b1010: four_table = {1'b0, 3'd5};
            4'b0110: four_table = {1'b0, 3'd6};
            4'b1110, 4'b0001: four_table = {1'b0, 3'd7};
            default: four_table = {1'b1, 3'd7};
        endcase
    endfunction

    // bit 3 marks the alternate D.x.7 and K28.7 codes, and every unknown one
    wire [3:0] four_plain = four_table(four);
    wire [3:0] four_complemented = four_table(~four);
    wire [2:0] high = k28_positive ? four_complemented[2:0] : four_plain[2:0];
    wire       high_alternate = k28_positive ? four_complemented[3] : four_plain[3];

    // disparity rules of each sub-block, independent of the running disparity
    wire six_needs_negative = ones_six == 3'd4 || six == 6'b111000;
    wire six_needs_positive = ones_six == 3'd2 || six == 6'b000111;
    wire six_sets = ones_six != 3'd3 || six == 6'b111000 || six == 6'b000111;
    wire six_value = ones_six > 3'd3 || six == 6'b000111;
    wire four_needs_negative = ones_four == 3'd3 || four == 4'b1100;
    wire four_needs_positive = ones_four == 3'd1 || four == 4'b0011;
    wire four_sets = ones_four != 3'd2 || four == 4'b1100 || four == 4'b0011;
    wire four_value = ones_four > 3'd2 || four == 4'b0011;

    // tables first, then the checks that need the decoded values
    reg [4:0] table_low = 5'd0;
    reg       table_low_valid = 1'b0;
    reg [2:0] table_high = 3'd0;
    reg       table_alternate = 1'b0;
    reg       table_k28 = 1'b0;
    reg       table_four_bad = 1'b0;
    reg [3:0] table_four = 4'd0;
    reg [7:0] table_rules = 8'd0;

    always @(posedge clock) begin
        table_low <= low;
        table_low_valid <= low_valid;
        table_high <= high;
        table_alternate <= high_alternate;
        table_k28 <= k28;
        table_four_bad <= ones_four == 3'd0 || ones_four == 3'd4;
        table_four <= four;
        table_rules <= {six_needs_negative, six_needs_positive, six_sets, six_value,
                        four_needs_negative, four_needs_positive, four_sets, four_value};
    end

    // the alternate D.x.7 follows only x = 17, 18, 20 (negative) or 11, 13, 14
    // (positive), and K28.7 always uses it
    wire alternate_negative = table_low == 5'd17 || table_low == 5'd18 || table_low == 5'd20;
    wire alternate_positive = table_low == 5'd11 || table_low == 5'd13 || table_low == 5'd14;
    wire control_seven = table_low == 5'd23 || table_low == 5'd27 || table_low == 5'd29 || table_low == 5'd30;

    reg code_error;

    always @(*) begin
        code_error = !table_low_valid || table_four_bad;
        if (table_k28 && !table_alternate && table_high == 3'd7)
            code_error = 1'b1;
        if (!table_k28) begin
            if (table_alternate && !control_seven
                && !(alternate_negative && table_four == 4'b0111)
                && !(alternate_positive && table_four == 4'b1000))
                code_error = 1'b1;
            if (!table_alternate && table_high == 3'd7
                && ((alternate_negative && table_four == 4'b1110) || (alternate_positive && table_four == 4'b0001)))
                code_error = 1'b1;
        end
    end

    // disparity_in applies to the code of two cycles before
    reg held_error = 1'b0;
    reg [7:0] held_rules = 8'd0;

    always @(posedge clock) begin
        data <= {table_high, table_low};
        control <= table_k28 || (table_alternate && control_seven);
        held_error <= code_error;
        held_rules <= table_rules;
    end

    wire disparity_middle = held_rules[5] ? held_rules[4] : disparity_in;

    assign disparity_out = held_rules[1] ? held_rules[0] : disparity_middle;
    assign error = held_error
                || (held_rules[7] && disparity_in) || (held_rules[6] && !disparity_in)
                || (held_rules[3] && disparity_middle) || (held_rules[2] && !disparity_middle);

endmodule
