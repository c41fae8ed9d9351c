module uplink_recovery #(
    parameter VOTE_LIMIT = 4
) (
    input  wire       clock,
    input  wire       reset,
    input  wire [3:0] samples,
    output reg  [1:0] bit_count = 2'd0,
    output reg        bit_first = 1'b0,
    output reg        bit_second = 1'b0,
    output reg  [1:0] first_phase = 2'd0,
    output reg        step_later = 1'b0,
    output reg        step_earlier = 1'b0
);

    // transitions, edge k lies between sample k-1 and sample k
    reg        previous_last = 1'b0;
    wire [3:0] edges = samples ^ {samples[2:0], previous_last};

    // the picked sample sits two bins after the expected edge bin, so the
    // pick is a fixed function of where the edges are. Votes are registered
    // before they are counted, so a step decided on one set applies two
    // sets later. An edge in the bin of the picked sample itself counts as
    // late, because it is two bins from where it belongs and no other vote
    // would ever move the pick off it.
    reg  [1:0] pick = 2'd0;
    reg        vote_later = 1'b0;
    reg        vote_earlier = 1'b0;
    reg        vote_centre = 1'b0;

    // a late or early edge moves the score by one, and an edge on time with
    // no other vote pulls it one step back towards zero
    reg  signed [2:0] score = 3'sd0;
    wire       score_up = (vote_later && !vote_earlier)
                       || (!vote_later && !vote_earlier && vote_centre && score < 0);
    wire       score_down = (vote_earlier && !vote_later)
                         || (!vote_later && !vote_earlier && vote_centre && score > 0);
    wire       move_later = score_up && score == VOTE_LIMIT - 1;
    wire       move_earlier = score_down && score == 1 - VOTE_LIMIT;

    // the set and its step wait one cycle, so a step back from phase 0
    // can still take phase 3 of the same set
    reg [3:0] held_samples = 4'd0;
    reg [1:0] held_pick = 2'd0;
    reg       held_later = 1'b0;
    reg       held_earlier = 1'b0;
    reg       skip_next = 1'b0;

    always @(posedge clock) begin
        previous_last <= samples[3];
        if (reset) begin
            pick <= 2'd0;
            score <= 3'sd0;
            vote_later <= 1'b0;
            vote_earlier <= 1'b0;
            vote_centre <= 1'b0;
            held_samples <= 4'd0;
            held_pick <= 2'd0;
            held_later <= 1'b0;
            held_earlier <= 1'b0;
        end else begin
            vote_later <= edges[pick - 2'd1] || edges[pick];
            vote_earlier <= edges[pick + 2'd1];
            vote_centre <= edges[pick + 2'd2];
            held_samples <= samples;
            held_pick <= pick;
            held_later <= move_later;
            held_earlier <= move_earlier;
            if (move_later) begin
                pick <= pick + 2'd1;
                score <= 3'sd0;
            end else if (move_earlier) begin
                pick <= pick - 2'd1;
                score <= 3'sd0;
            end else if (score_up) begin
                score <= score + 3'sd1;
            end else if (score_down) begin
                score <= score - 3'sd1;
            end
        end
    end

    // bits of the held set
    wire wrap_earlier = held_earlier && held_pick == 2'd0;
    wire wrap_later = held_later && held_pick == 2'd3;

    always @(posedge clock) begin
        if (reset) begin
            bit_count <= 2'd0;
            skip_next <= 1'b0;
            step_later <= 1'b0;
            step_earlier <= 1'b0;
        end else begin
            skip_next <= wrap_later;
            step_later <= held_later;
            step_earlier <= held_earlier;
            bit_second <= held_samples[3];
            if (skip_next && wrap_earlier) begin
                bit_count <= 2'd1;
                bit_first <= held_samples[3];
                first_phase <= 2'd3;
            end else if (skip_next) begin
                bit_count <= 2'd0;
            end else if (wrap_earlier) begin
                bit_count <= 2'd2;
                bit_first <= held_samples[0];
                first_phase <= 2'd0;
            end else begin
                bit_count <= 2'd1;
                bit_first <= held_samples[held_pick];
                first_phase <= held_pick;
            end
        end
    end

endmodule
