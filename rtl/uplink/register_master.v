module register_master #(
    parameter SETTLE_CYCLES = 32
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         request_valid,
    input  wire         request_write,
    input  wire [7:0]   request_tag,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_data,
    output reg          request_dropped = 1'b0,

    output reg          access_write = 1'b0,
    output reg  [11:0]  access_address = 12'd0,
    output reg  [31:0]  access_write_data = 32'd0,

    // The management window decodes its address on every cycle, so it gets
    // a copy of its own, loaded with its request, to keep that decode short.
    output reg          management_write = 1'b0,
    output reg  [11:0]  management_address = 12'd0,
    output reg  [16:0]  management_write_data = 17'd0,

    output reg          system_request = 1'b0,
    input  wire         system_done,
    input  wire [31:0]  system_read_data,
    input  wire         system_error,

    output reg          management_request = 1'b0,
    input  wire         management_done,
    input  wire [31:0]  management_read_data,
    input  wire         management_error,

    output reg          flash_request = 1'b0,
    input  wire         flash_done,
    input  wire [31:0]  flash_read_data,
    input  wire         flash_error,

    output reg  [4:0]   crossing_request = 5'd0,
    input  wire [4:0]   crossing_done,
    input  wire [159:0] crossing_read_data,
    input  wire [39:0]  crossing_status,
    input  wire [4:0]   unit_in_reset,

    output reg          ack_write = 1'b0,
    output reg  [63:0]  ack_entry = 64'd0,
    input  wire         ack_full
);

    localparam [7:0] STATUS_OK = 8'h00;
    localparam [7:0] STATUS_ERROR = 8'h01;
    localparam [7:0] STATUS_BAD_MESSAGE = 8'h05;

    localparam IDLE = 3'd0;
    localparam DISPATCH = 3'd1;
    localparam SETTLE = 3'd2;
    localparam LOCAL = 3'd3;
    localparam REMOTE = 3'd4;
    localparam ANSWER = 3'd5;

    // requests wait here, four deep, while one is served, with the window
    // decoded as they enter
    reg  [65:0] queue [0:3];
    reg  [1:0]  queue_write = 2'd0;
    reg  [1:0]  queue_read = 2'd0;
    reg  [2:0]  queue_level = 3'd0;
    reg         queue_one = 1'b0;
    reg         queue_three = 1'b0;
    reg         queue_empty = 1'b1;
    reg         queue_full = 1'b0;
    wire [65:0] head = queue[queue_read];
    reg         pop;

    wire        push = request_valid && !queue_full;
    wire        grow = push && !pop;
    wire        shrink = pop && !push;
    wire [2:0]  level_next = grow ? queue_level + 3'd1 : shrink ? queue_level - 3'd1 : queue_level;

    wire [2:0] request_window = request_address[14:12];
    wire       request_malformed = request_address[15] || request_address[1:0] != 2'd0;
    wire [8:0] request_class;

    assign request_class[0] = request_malformed;
    assign request_class[1] = !request_malformed && request_window == 3'd7;
    assign request_class[2] = !request_malformed && request_window == 3'd0;
    assign request_class[3] = !request_malformed && request_window == 3'd6;

    genvar w;
    generate
        for (w = 0; w < 5; w = w + 1) begin : remote_class
            assign request_class[4 + w] = !request_malformed && request_window == w + 1;
        end
    endgenerate

    always @(posedge clock)
        if (push)
            queue[queue_write] <= {request_class, request_write, request_tag, request_address, request_data};

    // units that left reset lately get time for their crossing to reopen
    reg [29:0] settle_count = 30'd0;
    reg [4:0]  settling = 5'd0;
    integer u;

    always @(posedge clock)
        for (u = 0; u < 5; u = u + 1) begin
            if (reset || unit_in_reset[u])
                settle_count[u*6 +: 6] <= 6'd0;
            else if (settle_count[u*6 +: 6] != SETTLE_CYCLES)
                settle_count[u*6 +: 6] <= settle_count[u*6 +: 6] + 6'd1;
            settling[u] <= !unit_in_reset[u] && settle_count[u*6 +: 6] != SETTLE_CYCLES;
        end

    // serve
    reg  [2:0]  state = IDLE;
    reg         held_write = 1'b0;
    reg  [7:0]  held_tag = 8'd0;
    reg  [15:0] held_address = 16'd0;
    reg  [31:0] held_data = 32'd0;
    reg  [8:0]  held_class = 9'd0;
    reg  [4:0]  remote_select = 5'd0;
    reg  [7:0]  answer_status = 8'd0;
    reg  [31:0] answer_data = 32'd0;

    always @(*)
        pop = state == IDLE && !queue_empty && !reset;

    // answers of the windows, registered before they are used
    reg        local_done = 1'b0;
    reg        local_error = 1'b0;
    reg [31:0] local_data = 32'd0;
    reg        remote_done = 1'b0;
    reg [7:0]  remote_status = 8'd0;
    reg [31:0] remote_data = 32'd0;
    reg [7:0]  status_chosen;
    reg [31:0] data_chosen;
    integer    k;

    always @(*) begin
        status_chosen = 8'd0;
        data_chosen = 32'd0;
        for (k = 0; k < 5; k = k + 1) begin
            status_chosen = status_chosen | (crossing_status[k*8 +: 8] & {8{remote_select[k]}});
            data_chosen = data_chosen | (crossing_read_data[k*32 +: 32] & {32{remote_select[k]}});
        end
    end

    always @(posedge clock) begin
        local_done <= system_done || management_done || flash_done;
        local_error <= system_done ? system_error : management_done ? management_error : flash_error;
        local_data <= system_done ? system_read_data : management_done ? management_read_data : flash_read_data;
        remote_done <= (crossing_done & remote_select) != 5'd0;
        remote_status <= status_chosen;
        remote_data <= data_chosen;
    end

    always @(posedge clock)
        if (held_class[3]) begin
            management_write <= held_write;
            management_address <= held_address[11:0];
            management_write_data <= held_data[16:0];
        end

    always @(posedge clock) begin
        request_dropped <= 1'b0;
        system_request <= 1'b0;
        management_request <= 1'b0;
        flash_request <= 1'b0;
        crossing_request <= 5'd0;
        ack_write <= 1'b0;
        if (reset) begin
            state <= IDLE;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_level <= 3'd0;
            queue_one <= 1'b0;
            queue_three <= 1'b0;
            queue_empty <= 1'b1;
            queue_full <= 1'b0;
        end else begin
            if (request_valid && queue_full)
                request_dropped <= 1'b1;
            if (push)
                queue_write <= queue_write + 2'd1;
            if (pop)
                queue_read <= queue_read + 2'd1;
            queue_level <= level_next;
            queue_one <= level_next == 3'd1;
            queue_three <= level_next == 3'd3;
            queue_empty <= shrink ? queue_one : queue_empty && !grow;
            queue_full <= grow ? queue_three : queue_full && !shrink;

            case (state)
                IDLE: if (pop) begin
                    held_write <= head[56];
                    held_tag <= head[55:48];
                    held_address <= head[47:32];
                    held_data <= head[31:0];
                    access_write <= head[56];
                    access_address <= head[43:32];
                    access_write_data <= head[31:0];
                    held_class <= head[65:57];
                    state <= DISPATCH;
                end

                DISPATCH: begin
                    remote_select <= held_class[8:4];
                    if (held_class[0]) begin
                        answer_status <= STATUS_BAD_MESSAGE;
                        answer_data <= 32'd0;
                        state <= ANSWER;
                    end else if (held_class[1]) begin
                        flash_request <= 1'b1;
                        state <= LOCAL;
                    end else if (held_class[2]) begin
                        system_request <= 1'b1;
                        state <= LOCAL;
                    end else if (held_class[3]) begin
                        management_request <= 1'b1;
                        state <= LOCAL;
                    end else if ((settling & held_class[8:4]) == 5'd0) begin
                        crossing_request <= held_class[8:4];
                        state <= REMOTE;
                    end else begin
                        state <= SETTLE;
                    end
                end

                SETTLE: if ((settling & remote_select) == 5'd0) begin
                    crossing_request <= remote_select;
                    state <= REMOTE;
                end

                LOCAL: if (local_done) begin
                    answer_status <= local_error ? STATUS_ERROR : STATUS_OK;
                    if (local_error)
                        answer_data <= 32'd0;
                    else if (held_write)
                        answer_data <= held_data;
                    else
                        answer_data <= local_data;
                    state <= ANSWER;
                end

                REMOTE: if (remote_done) begin
                    answer_status <= remote_status;
                    if (remote_status != STATUS_OK)
                        answer_data <= 32'd0;
                    else
                        answer_data <= held_write ? held_data : remote_data;
                    state <= ANSWER;
                end

                default: if (!ack_full) begin
                    ack_write <= 1'b1;
                    ack_entry <= {held_tag, answer_status, held_address, answer_data};
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
