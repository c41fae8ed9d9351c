module packet_path (
    input  wire            clock_packet,
    input  wire            reset_packet,
    input  wire            clock_link_word,
    input  wire            clock_link_edge,
    input  wire            reset_link,
    input  wire            clock_uplink,
    input  wire            reset_uplink,

    input  wire [7:0]      stream_header_valid,
    input  wire [8*32-1:0] stream_frame,
    input  wire [8*12-1:0] stream_line,
    input  wire [7:0]      stream_packet_index,
    input  wire [8*11-1:0] stream_payload_bytes,
    input  wire [7:0]      stream_frame_last,
    input  wire [15:0]     stream_factor,
    input  wire [7:0]      stream_trailer,
    input  wire [7:0]      stream_valid,
    output wire [7:0]      stream_ready,
    input  wire [8*64-1:0] stream_data,
    input  wire [7:0]      stream_last,
    input  wire [8*3-1:0]  stream_last_bytes,

    output wire            record_read_enable,
    output wire [6:0]      record_read_address,
    input  wire [31:0]     record_read_data,

    input  wire            ack_write,
    input  wire [63:0]     ack_entry,
    output wire            ack_full,
    input  wire            event_write,
    input  wire [111:0]    event_entry,
    output wire            event_full,
    input  wire [7:0]      link_lock,
    input  wire            link_status_received,
    input  wire            link_zero_uplink_down,
    input  wire            sfp_los_0,
    input  wire [7:0]      sfp_tx_fault,
    input  wire            power_up,
    input  wire            time_synchronized,

    input  wire            packet_register_request,
    input  wire            packet_register_write,
    input  wire [11:0]     packet_register_address,
    input  wire [31:0]     packet_register_write_data,
    output wire            packet_register_done,
    output wire [31:0]     packet_register_read_data,
    output wire            packet_register_error,

    input  wire            link_register_request,
    input  wire            link_register_write,
    input  wire [11:0]     link_register_address,
    input  wire [31:0]     link_register_write_data,
    output wire            link_register_done,
    output wire [31:0]     link_register_read_data,
    output wire            link_register_error,

    output wire            link_down,
    output wire [2:0]      link_down_index,
    output wire [7:0]      link_down_cause,
    output wire            link_up,
    output wire [2:0]      link_up_index,
    output wire [7:0]      links_in_use,

    output wire [7:0]      link_tx_p
);

    // Acknowledges and events cross in small Gray FIFOs and are moved at
    // once into block RAM FIFOs in the packet domain, which give the depths
    // that the uplink rates need while no link is up.
    wire         ack_crossed_empty;
    wire [63:0]  ack_crossed;
    wire         ack_store_full;
    wire         ack_move = !ack_crossed_empty && !ack_store_full;
    wire         ack_empty;
    wire [63:0]  ack_head;
    wire         ack_read;
    wire         event_crossed_empty;
    wire [111:0] event_crossed;
    wire         event_store_full;
    wire         event_move = !event_crossed_empty && !event_store_full;
    wire         event_empty;
    wire [111:0] event_head;
    wire         event_read;

    /* verilator lint_off PINCONNECTEMPTY */
    wire reset_uplink_ack_crossing;
    reset_leaf leaf_reset_uplink_ack_crossing (.clock(clock_uplink), .reset_in(reset_uplink), .reset_out(reset_uplink_ack_crossing));
    wire reset_packet_ack_crossing;
    reset_leaf leaf_reset_packet_ack_crossing (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_ack_crossing));

    async_fifo #(.WIDTH(64), .DEPTH_LOG2(4), .REGISTERED_FULL(1)) ack_crossing (
        .write_clock(clock_uplink),
        .write_reset(reset_uplink_ack_crossing),
        .write_enable(ack_write),
        .write_data(ack_entry),
        .write_full(ack_full),
        .write_level(),
        .read_clock(clock_packet),
        .read_reset(reset_packet_ack_crossing),
        .read_enable(ack_move),
        .read_data(ack_crossed),
        .read_empty(ack_crossed_empty),
        .read_level()
    );

    wire reset_uplink_event_crossing;
    reset_leaf leaf_reset_uplink_event_crossing (.clock(clock_uplink), .reset_in(reset_uplink), .reset_out(reset_uplink_event_crossing));
    wire reset_packet_event_crossing;
    reset_leaf leaf_reset_packet_event_crossing (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_event_crossing));

    async_fifo #(.WIDTH(112), .DEPTH_LOG2(4), .REGISTERED_FULL(1)) event_crossing (
        .write_clock(clock_uplink),
        .write_reset(reset_uplink_event_crossing),
        .write_enable(event_write),
        .write_data(event_entry),
        .write_full(event_full),
        .write_level(),
        .read_clock(clock_packet),
        .read_reset(reset_packet_event_crossing),
        .read_enable(event_move),
        .read_data(event_crossed),
        .read_empty(event_crossed_empty),
        .read_level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire reset_packet_ack_fifo;
    reset_leaf leaf_reset_packet_ack_fifo (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_ack_fifo));

    entry_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) ack_fifo (
        .clock(clock_packet),
        .reset(reset_packet_ack_fifo),
        .write_enable(ack_move),
        .write_data(ack_crossed),
        .write_full(ack_store_full),
        .read_enable(ack_read),
        .read_data(ack_head),
        .read_empty(ack_empty)
    );

    wire reset_packet_event_fifo;
    reset_leaf leaf_reset_packet_event_fifo (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_event_fifo));

    entry_fifo #(.WIDTH(112), .DEPTH_LOG2(9)) event_fifo (
        .clock(clock_packet),
        .reset(reset_packet_event_fifo),
        .write_enable(event_move),
        .write_data(event_crossed),
        .write_full(event_store_full),
        .read_enable(event_read),
        .read_data(event_head),
        .read_empty(event_empty)
    );

    wire power_up_packet;
    sync_bit #(.RESET_VALUE(1'b1)) sync_power_up (.clock(clock_packet), .in(power_up), .out(power_up_packet));

    wire time_synchronized_packet;
    sync_bit sync_time (.clock(clock_packet), .in(time_synchronized), .out(time_synchronized_packet));

    // link status and faults
    wire [7:0] link_enable;
    wire [7:0] lock_packet;
    wire [7:0] enable_packet;
    wire [7:0] tx_fault_packet;
    wire       uplink_down_packet;
    wire       los_packet;
    wire       link_reset_packet;
    wire       status_pulse;

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : link_state
            sync_bit sync_lock (.clock(clock_packet), .in(link_lock[link]), .out(lock_packet[link]));
            sync_bit sync_enable (.clock(clock_packet), .in(link_enable[link]), .out(enable_packet[link]));
            sync_bit sync_tx_fault (.clock(clock_packet), .in(sfp_tx_fault[link]), .out(tx_fault_packet[link]));
        end
    endgenerate

    sync_bit sync_uplink_down (.clock(clock_packet), .in(link_zero_uplink_down), .out(uplink_down_packet));
    sync_bit sync_los (.clock(clock_packet), .in(sfp_los_0), .out(los_packet));
    sync_bit #(.RESET_VALUE(1'b1)) sync_link_reset (.clock(clock_packet), .in(reset_link), .out(link_reset_packet));

    wire reset_uplink_status_crossing;
    reset_leaf leaf_reset_uplink_status_crossing (.clock(clock_uplink), .reset_in(reset_uplink), .reset_out(reset_uplink_status_crossing));
    wire reset_packet_status_crossing;
    reset_leaf leaf_reset_packet_status_crossing (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_status_crossing));

    pulse_crossing status_crossing (
        .clock_in(clock_uplink),
        .reset_in(reset_uplink_status_crossing),
        .pulse_in(link_status_received),
        .clock_out(clock_packet),
        .reset_out(reset_packet_status_crossing),
        .pulse_out(status_pulse)
    );

    // The lock bits cross on their own synchronizers and settle one uplink
    // cycle after the message strobe, so the strobe is delayed three more
    // packet cycles before the bits are sampled.
    reg [2:0] status_delay = 3'd0;

    always @(posedge clock_packet)
        status_delay <= {status_delay[1:0], status_pulse};

    wire       status_received = status_delay[2];
    wire [7:0] links_up;

    assign links_in_use = links_up;

    // framer and distributor
    wire        frame_valid;
    wire        frame_ready;
    wire [63:0] frame_data;
    wire        frame_start;
    wire        frame_end;
    wire [2:0]  frame_end_bytes;
    wire [7:0]  frame_length_words;
    wire        frame_opens;
    wire        frame_epoch_start;
    wire [87:0] link_free;
    wire [87:0] write_pointers;
    wire [87:0] committed_pointers;
    wire [87:0] free_pointers;
    wire [7:0]  use_acknowledged;
    wire [7:0]  link_use;
    wire [7:0]  free_freeze;
    wire [7:0]  replay_enable;
    wire [9:0]  replay_address;
    wire [575:0] replay_entries;
    wire        buffer_flush;
    wire [7:0]  buffer_write;
    wire [71:0] buffer_entry;

    wire reset_packet_framer;
    reset_leaf leaf_reset_packet_framer (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_framer));

    // The choice and the open flags take a leaf of their own, because the
    // framer's leaf reached them only over long routes.
    wire reset_packet_choice;
    reset_leaf leaf_reset_packet_choice (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_choice));

    packet_framer framer (
        .clock(clock_packet),
        .reset(reset_packet_framer),
        .reset_choice(reset_packet_choice),
        .power_up(power_up_packet),
        .flush(buffer_flush),
        .time_synchronized(time_synchronized_packet),
        .ack_empty(ack_empty),
        .ack_entry(ack_head),
        .ack_read(ack_read),
        .event_empty(event_empty),
        .event_entry(event_head),
        .event_read(event_read),
        .stream_header_valid(stream_header_valid),
        .stream_frame(stream_frame),
        .stream_line(stream_line),
        .stream_packet_index(stream_packet_index),
        .stream_payload_bytes(stream_payload_bytes),
        .stream_frame_last(stream_frame_last),
        .stream_factor(stream_factor),
        .stream_trailer(stream_trailer),
        .stream_valid(stream_valid),
        .stream_ready(stream_ready),
        .stream_data(stream_data),
        .stream_last(stream_last),
        .stream_last_bytes(stream_last_bytes),
        .frame_valid(frame_valid),
        .frame_ready(frame_ready),
        .frame_data(frame_data),
        .frame_start(frame_start),
        .frame_end(frame_end),
        .frame_end_bytes(frame_end_bytes),
        .frame_length_words(frame_length_words),
        .frame_opens(frame_opens),
        .frame_epoch_start(frame_epoch_start),
        .links_up(links_up),
        .link_free(link_free),
        .record_read_enable(record_read_enable),
        .record_read_address(record_read_address),
        .record_read_data(record_read_data),
        .register_request(packet_register_request),
        .register_write(packet_register_write),
        .register_address(packet_register_address),
        .register_write_data(packet_register_write_data),
        .register_done(packet_register_done),
        .register_read_data(packet_register_read_data),
        .register_error(packet_register_error)
    );

    wire reset_packet_distributor;
    reset_leaf leaf_reset_packet_distributor (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_distributor));

    distributor distributor (
        .clock(clock_packet),
        .reset(reset_packet_distributor),
        .power_up(power_up_packet),
        .frame_valid(frame_valid),
        .frame_ready(frame_ready),
        .frame_data(frame_data),
        .frame_start(frame_start),
        .frame_end(frame_end),
        .frame_end_bytes(frame_end_bytes),
        .frame_length_words(frame_length_words),
        .frame_opens(frame_opens),
        .frame_epoch_start(frame_epoch_start),
        .framer_flush(buffer_flush),
        .status_received(status_received),
        .link_lock(lock_packet),
        .uplink_down(uplink_down_packet),
        .los_0(los_packet),
        .tx_fault(tx_fault_packet),
        .link_enable(enable_packet),
        .link_domain_reset(link_reset_packet),
        .link_free(link_free),
        .write_pointers(write_pointers),
        .committed_pointers(committed_pointers),
        .free_pointers(free_pointers),
        .use_acknowledged(use_acknowledged),
        .link_use(link_use),
        .free_freeze(free_freeze),
        .replay_enable(replay_enable),
        .replay_address(replay_address),
        .replay_entries(replay_entries),
        .buffer_write(buffer_write),
        .buffer_entry(buffer_entry),
        .links_up(links_up),
        .link_down(link_down),
        .link_down_index(link_down_index),
        .link_down_cause(link_down_cause),
        .link_up(link_up),
        .link_up_index(link_up_index)
    );

    // link buffers and transmitters
    wire [7:0] link_active;
    wire [7:0] frame_sent;

    generate
        for (link = 0; link < 8; link = link + 1) begin : lane
            wire        read_ready;
            wire        read_enable;
            wire [71:0] read_entry;

            /* verilator lint_off PINCONNECTEMPTY */
            wire reset_packet_buffer;
            reset_leaf leaf_reset_packet_buffer (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_packet_buffer));
            wire reset_link_buffer;
            reset_leaf leaf_reset_link_buffer (.clock(clock_link_word), .reset_in(reset_link), .reset_out(reset_link_buffer));

            link_buffer buffer (
                .write_clock(clock_packet),
                .write_reset(reset_packet_buffer),
                .write_enable(buffer_write[link]),
                .write_entry(buffer_entry),
                .free_words(link_free[11*link +: 11]),
                .write_hold(),
                .write_pointer(write_pointers[11*link +: 11]),
                .committed_pointer(committed_pointers[11*link +: 11]),
                .free_pointer(free_pointers[11*link +: 11]),
                .free_freeze(free_freeze[link]),
                .link_use(link_use[link]),
                .use_acknowledged(use_acknowledged[link]),
                .replay_enable(replay_enable[link]),
                .replay_address(replay_address),
                .replay_entry(replay_entries[72*link +: 72]),
                .read_clock(clock_link_word),
                .read_reset(reset_link_buffer),
                .sending(link_active[link]),
                .read_ready(read_ready),
                .read_enable(read_enable),
                .read_entry(read_entry)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            wire reset_link_transmitter;
            reset_leaf leaf_reset_link_transmitter (.clock(clock_link_word), .reset_in(reset_link), .reset_out(reset_link_transmitter));

            link_transmitter transmitter (
                .clock_word(clock_link_word),
                .clock_edge(clock_link_edge),
                .reset(reset_link_transmitter),
                .enable(link_enable[link]),
                .read_ready(read_ready),
                .read_enable(read_enable),
                .read_entry(read_entry),
                .active(link_active[link]),
                .frame_sent(frame_sent[link]),
                .link_tx(link_tx_p[link])
            );
        end
    endgenerate

    wire reset_link_registers;
    reset_leaf leaf_reset_link_registers (.clock(clock_link_word), .reset_in(reset_link), .reset_out(reset_link_registers));

    link_registers registers (
        .clock(clock_link_word),
        .reset(reset_link_registers),
        .link_active(link_active),
        .frame_sent(frame_sent),
        .link_enable(link_enable),
        .register_request(link_register_request),
        .register_write(link_register_write),
        .register_address(link_register_address),
        .register_write_data(link_register_write_data),
        .register_done(link_register_done),
        .register_read_data(link_register_read_data),
        .register_error(link_register_error)
    );

endmodule
