module tracking_symbol (
    input  wire clock,
    input  wire reset,
    input  wire centre_sample,
    output reg  symbol_lock = 1'b0,
    output reg  symbol_end = 1'b0,
    output reg  trigger = 1'b0
);

    // bit a of a symbol reaches window[9] when its last bit reaches window[0]
    reg [9:0] window = 10'd0;

    always @(posedge clock)
        window <= {window[8:0], centre_sample};

    wire comma = window == 10'b0011111010 || window == 10'b1100000101;
    wire trigger_code = window == 10'b0011110010 || window == 10'b1100001101;

    // alignment by K28.5, three at one alignment to lock, 16 symbols without one to lose it
    reg [3:0] position = 4'd0;
    reg [1:0] commas = 2'd0;
    reg [3:0] symbols_without = 4'd0;
    wire      at_end = position == 4'd9;

    always @(posedge clock) begin
        if (reset) begin
            position <= 4'd0;
            commas <= 2'd0;
            symbols_without <= 4'd0;
            symbol_lock <= 1'b0;
            symbol_end <= 1'b0;
            trigger <= 1'b0;
        end else begin
            position <= (at_end || (comma && !at_end)) ? 4'd0 : position + 4'd1;
            symbol_end <= symbol_lock && at_end;
            trigger <= symbol_lock && at_end && trigger_code;
            if (comma && !at_end) begin
                commas <= 2'd1;
                symbols_without <= 4'd0;
                symbol_lock <= 1'b0;
            end else if (comma) begin
                symbols_without <= 4'd0;
                if (commas == 2'd2)
                    symbol_lock <= 1'b1;
                if (commas != 2'd3)
                    commas <= commas + 2'd1;
            end else if (at_end) begin
                if (symbols_without == 4'd15) begin
                    symbol_lock <= 1'b0;
                    commas <= 2'd0;
                end else begin
                    symbols_without <= symbols_without + 4'd1;
                end
            end
        end
    end

endmodule
