module tracking_sampler (
    input  wire clock,
    input  wire uplink_rx_p,
    output reg  edge_sample = 1'b0,
    output reg  centre_sample = 1'b0
);

    // pad samples, to be placed beside the pad
    (* keep *) reg tracking_edge_sample = 1'b0;
    (* keep *) reg tracking_centre_sample = 1'b0;

    always @(posedge clock) tracking_edge_sample <= uplink_rx_p;
    always @(negedge clock) tracking_centre_sample <= uplink_rx_p;

    // both samples of one bit together, the centre sample after a half-cycle path
    always @(posedge clock) begin
        edge_sample <= tracking_edge_sample;
        centre_sample <= tracking_centre_sample;
    end

endmodule
