module tracking_trigger #(
    parameter [27:0] PIPELINE_PAD = 28'd0,
    parameter HOLD_CYCLES = 24
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        trigger,
    input  wire        aligned,

    input  wire        trigger_enable,
    input  wire [23:0] trigger_delay,
    input  wire [23:0] exposure_width,
    input  wire [2:0]  residue,

    output reg         request = 1'b0,
    output reg         step_hold = 1'b0,

    output reg         accepted = 1'b0,
    output reg         ignored = 1'b0,
    output reg         rose = 1'b0,
    output reg         accepted_unaligned = 1'b0,
    output reg         ignored_unaligned = 1'b0,
    output reg  [23:0] accepted_delay = 24'd0,
    output reg  [2:0]  accepted_residue = 3'd0
);

    // counts of the settings, formed ahead of any trigger
    reg [27:0] delay_count = 28'd0;
    reg [23:0] width_count = 24'd0;

    always @(posedge clock) begin
        delay_count <= {2'd0, trigger_delay, 2'd0} + {4'd0, trigger_delay} + {25'd0, residue} + PIPELINE_PAD;
        width_count <= exposure_width == 24'd0 ? 24'd0 : exposure_width - 24'd1;
    end

    // pending from the accept to the rise, high from the rise for the width
    reg        pending = 1'b0;
    reg [27:0] delay_left = 28'd0;
    reg        delay_last = 1'b0;
    reg [23:0] width_left = 24'd0;
    wire       accept = trigger && trigger_enable && !pending && !request;

    always @(posedge clock) begin
        accepted <= 1'b0;
        ignored <= 1'b0;
        rose <= 1'b0;
        if (reset) begin
            pending <= 1'b0;
            request <= 1'b0;
            step_hold <= 1'b0;
            delay_last <= 1'b0;
        end else begin
            accepted <= accept;
            ignored <= trigger && trigger_enable && !accept;
            step_hold <= pending && delay_left < HOLD_CYCLES;

            if (accept) begin
                pending <= 1'b1;
                delay_left <= delay_count;
                delay_last <= delay_count == 28'd0;
            end else if (pending) begin
                delay_left <= delay_left - 28'd1;
                delay_last <= delay_left == 28'd1;
            end

            if (pending && delay_last) begin
                pending <= 1'b0;
                request <= 1'b1;
                rose <= 1'b1;
                width_left <= width_count;
            end else if (request) begin
                if (width_left == 24'd0)
                    request <= 1'b0;
                else
                    width_left <= width_left - 24'd1;
            end
        end

        if (accept) begin
            accepted_unaligned <= !aligned;
            accepted_delay <= trigger_delay;
            accepted_residue <= residue;
        end
        if (trigger && trigger_enable && !accept)
            ignored_unaligned <= !aligned;
    end

endmodule
