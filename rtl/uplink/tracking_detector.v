module tracking_detector #(
    parameter VOTE_LIMIT = 8,
    parameter SETTLE = 8,
    parameter WINDOW_BITS = 8
) (
    input  wire clock,
    input  wire reset,
    input  wire enable,
    input  wire edge_sample,
    input  wire centre_sample,
    output reg  step_request = 1'b0,
    output reg  step_later = 1'b0,
    input  wire step_done,
    output reg  converged = 1'b0
);

    // edge_sample lies between the previous centre sample and this one
    reg previous_centre = 1'b0;
    reg vote_early = 1'b0;
    reg vote_late = 1'b0;

    always @(posedge clock) begin
        previous_centre <= centre_sample;
        vote_early <= previous_centre != centre_sample && edge_sample == previous_centre;
        vote_late <= previous_centre != centre_sample && edge_sample == centre_sample;
    end

    // score, with votes ignored from a request until the step has settled
    reg signed [4:0] score = 5'sd0;
    reg [3:0]        settle_left = 4'd0;

    always @(posedge clock) begin
        if (reset || !enable) begin
            score <= 5'sd0;
            settle_left <= 4'd0;
            step_request <= 1'b0;
        end else if (step_request) begin
            if (step_done) begin
                step_request <= 1'b0;
                settle_left <= SETTLE;
            end
        end else if (settle_left != 4'd0) begin
            settle_left <= settle_left - 4'd1;
        end else if (vote_early) begin
            if (score == VOTE_LIMIT - 1) begin
                score <= 5'sd0;
                step_request <= 1'b1;
                step_later <= 1'b1;
            end else begin
                score <= score + 5'sd1;
            end
        end else if (vote_late) begin
            if (score == 1 - VOTE_LIMIT) begin
                score <= 5'sd0;
                step_request <= 1'b1;
                step_later <= 1'b0;
            end else begin
                score <= score - 5'sd1;
            end
        end
    end

    // Converged needs two windows in a row with votes of both signs, and keeps
    // while each window has them. A first window that starts with the edge
    // near mid-bit gets votes of both signs from the pull-in's start alone.
    reg [WINDOW_BITS-1:0] window_count = {WINDOW_BITS{1'b0}};
    reg                   seen_early = 1'b0;
    reg                   seen_late = 1'b0;
    reg                   mixed_before = 1'b0;
    wire                  mixed = (seen_early || vote_early) && (seen_late || vote_late);

    always @(posedge clock) begin
        if (reset || !enable) begin
            window_count <= {WINDOW_BITS{1'b0}};
            seen_early <= 1'b0;
            seen_late <= 1'b0;
            mixed_before <= 1'b0;
            converged <= 1'b0;
        end else begin
            window_count <= window_count + 1'b1;
            if (&window_count) begin
                converged <= mixed && (converged || mixed_before);
                mixed_before <= mixed;
                seen_early <= 1'b0;
                seen_late <= 1'b0;
            end else begin
                seen_early <= seen_early || vote_early;
                seen_late <= seen_late || vote_late;
            end
        end
    end

endmodule
