module flash_spi #(
    parameter DIVIDER = 4,
    parameter SELECT_GAP = 16
) (
    input  wire       clock,
    input  wire       reset,

    input  wire       load,
    input  wire [7:0] load_byte,
    input  wire       load_last,
    input  wire       finish,
    output wire       ready,
    output reg        received = 1'b0,
    output reg  [7:0] receive_byte = 8'd0,

    output reg        spi_clock = 1'b0,
    output wire       spi_select_n,
    output wire       spi_data_out,
    input  wire       spi_data_in
);

    localparam PHASE_WIDTH = $clog2(DIVIDER);
    localparam integer RISE_PHASE = DIVIDER / 2 - 1;
    localparam integer LAST_PHASE = DIVIDER - 1;
    localparam GAP_WIDTH = $clog2(SELECT_GAP + 1);

    // next byte
    reg       pending = 1'b0;
    reg [7:0] pending_byte = 8'd0;
    reg       pending_last = 1'b0;

    // bit timing
    reg                   selected = 1'b0;
    reg                   shifting = 1'b0;
    reg [PHASE_WIDTH-1:0] phase = {PHASE_WIDTH{1'b0}};
    reg [2:0]             bit_count = 3'd0;
    reg [7:0]             shift_out = 8'd0;
    reg                   byte_last = 1'b0;
    reg [GAP_WIDTH-1:0]   gap = SELECT_GAP;
    reg                   gap_done = 1'b0;

    wire period_end = shifting && phase == LAST_PHASE[PHASE_WIDTH-1:0];
    wire byte_end = period_end && bit_count == 3'd7;
    wire start = !shifting && pending && (selected || gap_done);

    wire open = selected && !shifting && !pending;

    assign ready = !pending;

    // CS# and D0 leave from output registers in their I/O cells, a cycle
    // after the state above, and SCK is delayed to match. D1 is taken by the
    // input register of its cell at the edge that lowers SCK for the next
    // period. The I/O registers have no reset or enable, so that they pack.
    (* syn_useioff = 1 *) reg select_register = 1'b1;
    (* syn_useioff = 1 *) reg data_register = 1'b0;
    (* syn_useioff = 1 *) reg sample_register = 1'b0;
    reg next_data = 1'b0;
    reg clock_level = 1'b0;

    always @(posedge clock) begin
        select_register <= reset || !selected;
        data_register <= next_data;
        sample_register <= spi_data_in;
        spi_clock <= clock_level && !reset;
    end

    assign spi_select_n = select_register;
    assign spi_data_out = data_register;

    always @(posedge clock)
        if (reset) begin
            pending <= 1'b0;
            selected <= 1'b0;
            shifting <= 1'b0;
            clock_level <= 1'b0;
            phase <= {PHASE_WIDTH{1'b0}};
            bit_count <= 3'd0;
            gap <= SELECT_GAP;
            gap_done <= 1'b0;
        end else begin
            if (load)
                pending <= 1'b1;
            else if (start || (byte_end && !byte_last))
                pending <= 1'b0;

            if (shifting) begin
                phase <= period_end ? {PHASE_WIDTH{1'b0}} : phase + 1'b1;
                if (phase == RISE_PHASE[PHASE_WIDTH-1:0])
                    clock_level <= 1'b1;
                if (period_end) begin
                    clock_level <= 1'b0;
                    bit_count <= bit_count + 3'd1;
                end
            end

            // a byte starts from the pending one, at once after the last if it is there
            if (start || (byte_end && !byte_last && pending)) begin
                selected <= 1'b1;
                shifting <= 1'b1;
                phase <= {PHASE_WIDTH{1'b0}};
                bit_count <= 3'd0;
            end else if (byte_end) begin
                shifting <= 1'b0;
                if (byte_last)
                    selected <= 1'b0;
            end else if (finish && open) begin
                selected <= 1'b0;
            end

            if (selected || shifting)
                gap <= {GAP_WIDTH{1'b0}};
            else if (!gap_done)
                gap <= gap + 1'b1;
            gap_done <= !selected && !shifting && (gap_done || gap == SELECT_GAP - 1);
        end

    always @(posedge clock) begin
        if (load) begin
            pending_byte <= load_byte;
            pending_last <= load_last;
        end
        if (start || (byte_end && !byte_last && pending)) begin
            shift_out <= {pending_byte[6:0], 1'b0};
            next_data <= pending_byte[7];
            byte_last <= pending_last;
        end else if (period_end && bit_count != 3'd7) begin
            shift_out <= {shift_out[6:0], 1'b0};
            next_data <= shift_out[7];
        end
    end

    // receive, a cycle after the sample register took each bit
    reg [1:0] bit_taken = 2'd0;
    reg [1:0] byte_taken = 2'd0;
    reg [6:0] shift_in = 7'd0;

    always @(posedge clock) begin
        bit_taken <= reset ? 2'd0 : {bit_taken[0], period_end};
        byte_taken <= reset ? 2'd0 : {byte_taken[0], byte_end};
        received <= 1'b0;
        if (bit_taken[1]) begin
            shift_in <= {shift_in[5:0], sample_register};
            if (byte_taken[1]) begin
                receive_byte <= {shift_in[6:0], sample_register};
                received <= !reset;
            end
        end
    end

endmodule
