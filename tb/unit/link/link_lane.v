module link_lane (
    input  wire        clock_packet,
    input  wire        reset_packet,
    input  wire        clock_link_word,
    input  wire        clock_link_edge,
    input  wire        reset_link,
    input  wire        enable,

    input  wire        write_enable,
    input  wire [71:0] write_entry,
    output wire [10:0] free_words,
    output wire        write_hold,
    output wire [10:0] write_pointer,
    output wire [10:0] committed_pointer,
    output wire [10:0] free_pointer,
    input  wire        free_freeze,
    input  wire        link_use,
    output wire        use_acknowledged,
    input  wire        replay_enable,
    input  wire [9:0]  replay_address,
    output wire [71:0] replay_entry,

    output wire        active,
    output wire        frame_sent,
    output wire        link_tx
);

    wire        read_ready;
    wire        read_enable;
    wire [71:0] read_entry;

    link_buffer buffer (
        .write_clock(clock_packet),
        .write_reset(reset_packet),
        .write_enable(write_enable),
        .write_entry(write_entry),
        .free_words(free_words),
        .write_hold(write_hold),
        .write_pointer(write_pointer),
        .committed_pointer(committed_pointer),
        .free_pointer(free_pointer),
        .free_freeze(free_freeze),
        .link_use(link_use),
        .use_acknowledged(use_acknowledged),
        .replay_enable(replay_enable),
        .replay_address(replay_address),
        .replay_entry(replay_entry),
        .read_clock(clock_link_word),
        .read_reset(reset_link),
        .sending(active),
        .read_ready(read_ready),
        .read_enable(read_enable),
        .read_entry(read_entry)
    );

    link_transmitter transmitter (
        .clock_word(clock_link_word),
        .clock_edge(clock_link_edge),
        .reset(reset_link),
        .enable(enable),
        .read_ready(read_ready),
        .read_enable(read_enable),
        .read_entry(read_entry),
        .active(active),
        .frame_sent(frame_sent),
        .link_tx(link_tx)
    );

endmodule
