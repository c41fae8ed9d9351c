module flash_controller #(
    parameter DIVIDER = 4,
    parameter PROGRAM_TIMEOUT = 468750,
    parameter ERASE_TIMEOUT = 312500000,
    parameter KEY_TIMEOUT = 134217728,
    parameter REBOOT_WAIT = 25000,
    parameter REBOOT_PULSE = 125,
    parameter [24:0] GOLDEN_BASE = 25'h0800000,
    parameter [23:0] JUMP_SECTOR = 24'hFF0000,
    parameter [24:0] FLASH_SIZE = 25'h1000000
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        request,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [31:0] write_data,
    output reg         done = 1'b0,
    output reg  [31:0] read_data = 32'd0,
    output reg         error = 1'b0,

    output reg         event_raise = 1'b0,
    output reg  [31:0] event_argument = 32'd0,

    output wire        spi_clock,
    output wire        spi_select_n,
    output wire        spi_data_out,
    input  wire        spi_data_in,
    output wire        reboot_release
);

    localparam [11:0] FLASH_ID = 12'h000;
    localparam [11:0] FLASH_STATUS = 12'h004;
    localparam [11:0] FLASH_ADDRESS = 12'h008;
    localparam [11:0] FLASH_LENGTH = 12'h00C;
    localparam [11:0] FLASH_COMMAND = 12'h010;
    localparam [11:0] FLASH_CRC = 12'h014;
    localparam [11:0] FLASH_KEY = 12'h018;
    localparam [11:0] FLASH_REBOOT = 12'h01C;

    localparam [31:0] UNLOCK_KEY = 32'h55504454;
    localparam [31:0] REBOOT_KEY = 32'h424F4F54;

    localparam [2:0] COMMAND_ID = 3'd1;
    localparam [2:0] COMMAND_ERASE = 3'd2;
    localparam [2:0] COMMAND_PROGRAM = 3'd3;
    localparam [2:0] COMMAND_READ = 3'd4;
    localparam [2:0] COMMAND_CRC = 3'd5;

    localparam [3:0] ERROR_NONE = 4'd0;
    localparam [3:0] ERROR_ADDRESS = 4'd1;
    localparam [3:0] ERROR_ALIGNMENT = 4'd2;
    localparam [3:0] ERROR_TIMEOUT = 4'd3;
    localparam [3:0] ERROR_MISMATCH = 4'd4;
    localparam [3:0] ERROR_KEY = 4'd5;
    localparam [3:0] ERROR_COMMAND = 4'd6;

    localparam [7:0] OPCODE_READ_STATUS = 8'h05;
    localparam [7:0] OPCODE_WRITE_ENABLE = 8'h06;
    localparam [7:0] OPCODE_READ_ID = 8'h9F;
    localparam [7:0] OPCODE_ERASE = 8'hD8;
    localparam [7:0] OPCODE_PROGRAM = 8'h02;
    localparam [7:0] OPCODE_READ = 8'h03;

    localparam TIMER_WIDTH = $clog2((ERASE_TIMEOUT > PROGRAM_TIMEOUT ? ERASE_TIMEOUT : PROGRAM_TIMEOUT) + 1);
    localparam KEY_WIDTH = $clog2(KEY_TIMEOUT + 1);
    localparam REBOOT_WIDTH = $clog2((REBOOT_WAIT > REBOOT_PULSE ? REBOOT_WAIT : REBOOT_PULSE) + 1);

    // settings, kept through a domain reset
    reg [23:0] flash_address = 24'd0;
    reg [24:0] flash_length = 25'd0;

    // status
    reg        busy = 1'b0;
    reg        finished = 1'b0;
    reg        key_armed = 1'b0;
    reg        refused = 1'b0;
    reg        reboot_pending = 1'b0;
    reg [3:0]  last_error = 4'd0;
    reg [2:0]  last_code = 3'd0;
    reg [7:0]  status_register = 8'd0;
    reg [23:0] flash_id = 24'd0;
    reg [31:0] flash_crc = 32'd0;
    reg [2:0]  command_code = 3'd0;
    reg        command_buffer = 1'b0;
    reg [23:0] command_address = 24'd0;
    reg [24:0] command_length = 25'd0;

    // address checks, taken from the settings a cycle ahead
    reg protected_address = 1'b0;
    reg beyond_flash = 1'b0;
    reg sector_misaligned = 1'b0;
    reg page_misaligned = 1'b0;

    always @(posedge clock) begin
        protected_address <= {1'b0, flash_address} >= GOLDEN_BASE || flash_address[23:16] == JUMP_SECTOR[23:16];
        beyond_flash <= {2'b0, flash_address} + {1'b0, flash_length} > {1'b0, FLASH_SIZE};
        sector_misaligned <= flash_address[15:0] != 16'd0;
        page_misaligned <= flash_address[7:0] != 8'd0;
    end

    // register decode, a cycle ahead of the request as in the other windows
    reg        select_id = 1'b0;
    reg        select_status = 1'b0;
    reg        select_address = 1'b0;
    reg        select_length = 1'b0;
    reg        select_command = 1'b0;
    reg        select_crc = 1'b0;
    reg        select_key = 1'b0;
    reg        select_reboot = 1'b0;
    reg        select_buffer = 1'b0;
    reg        request_held = 1'b0;
    reg        write_held = 1'b0;
    reg        unlock_held = 1'b0;
    reg        reboot_key_held = 1'b0;

    always @(posedge clock) begin
        select_id <= address == FLASH_ID;
        select_status <= address == FLASH_STATUS;
        select_address <= address == FLASH_ADDRESS;
        select_length <= address == FLASH_LENGTH;
        select_command <= address == FLASH_COMMAND;
        select_crc <= address == FLASH_CRC;
        select_key <= address == FLASH_KEY;
        select_reboot <= address == FLASH_REBOOT;
        select_buffer <= address[11:9] == 3'b010;
        unlock_held <= write_data == UNLOCK_KEY;
        reboot_key_held <= write_data == REBOOT_KEY;
        request_held <= request && !reset;
        write_held <= write;
    end

    wire buffer_in_use = busy && (command_code == COMMAND_PROGRAM || command_code == COMMAND_READ) &&
                         command_buffer == address[8];
    wire command_blocked = busy || reboot_pending;

    reg [3:0] check_error;

    always @(*)
        case (write_data[2:0])
            COMMAND_ID: check_error = ERROR_NONE;
            COMMAND_ERASE: check_error = protected_address ? ERROR_ADDRESS : sector_misaligned ? ERROR_ALIGNMENT :
                                         !key_armed ? ERROR_KEY : ERROR_NONE;
            COMMAND_PROGRAM: check_error = protected_address ? ERROR_ADDRESS : page_misaligned ? ERROR_ALIGNMENT :
                                           !key_armed ? ERROR_KEY : ERROR_NONE;
            COMMAND_READ: check_error = page_misaligned ? ERROR_ALIGNMENT : ERROR_NONE;
            COMMAND_CRC: check_error = beyond_flash ? ERROR_ADDRESS : ERROR_NONE;
            default: check_error = ERROR_COMMAND;
        endcase

    wire [31:0] status_word = {8'd0, status_register, 1'b0, last_code, last_error,
                               3'd0, reboot_pending, refused, key_armed, finished, busy};

    wire [31:0] value = ({32{select_id}} & {8'd0, flash_id}) |
                        ({32{select_status}} & status_word) |
                        ({32{select_address}} & {8'd0, flash_address}) |
                        ({32{select_length}} & {7'd0, flash_length}) |
                        ({32{select_command}} & {27'd0, command_buffer, 1'b0, command_code}) |
                        ({32{select_crc}} & flash_crc) |
                        ({32{select_key}} & {31'd0, key_armed}) |
                        ({32{select_reboot}} & {31'd0, reboot_pending});

    wire known = select_id || select_status || select_address || select_length || select_command ||
                 select_crc || select_key || select_reboot;
    wire read_only = select_id || select_status || select_crc;

    // page buffers: port A serves the registers, two halves of a word in turn
    reg [2:0]   buffer_step = 3'd0;
    reg [15:0]  buffer_first = 16'd0;
    wire [17:0] buffer_out_a;
    wire [17:0] buffer_out_b;
    wire        unused_buffer_bits = &{1'b0, buffer_out_a[17], buffer_out_a[8], buffer_out_b[17], buffer_out_b[8]};

    wire        buffer_half = buffer_step == 3'd2;
    wire [9:0]  buffer_address_a = {2'b00, address[8], address[7:2], buffer_half};
    wire [15:0] buffer_write_half = buffer_half ? write_data[15:0] : write_data[31:16];
    wire [17:0] buffer_in_a = {1'b0, buffer_write_half[15:8], 1'b0, buffer_write_half[7:0]};
    wire        buffer_enable_a = buffer_step == 3'd1 || buffer_step == 3'd2;

    // accepted commands and register answers
    wire accept = request_held && write_held && select_command && !command_blocked;
    wire accept_ends = accept && check_error != ERROR_NONE;
    reg  start_command = 1'b0;
    wire command_end;
    wire [3:0] command_error;
    reg  [KEY_WIDTH-1:0] key_count = {KEY_WIDTH{1'b0}};
    reg  key_expired = 1'b0;
    reg  [REBOOT_WIDTH-1:0] reboot_count = {REBOOT_WIDTH{1'b0}};
    reg  reboot_low = 1'b0;
    reg  reboot_last = 1'b0;

    always @(posedge clock) begin
        done <= 1'b0;
        start_command <= 1'b0;
        event_raise <= 1'b0;
        if (reset) begin
            buffer_step <= 3'd0;
            error <= 1'b0;
            busy <= 1'b0;
            finished <= 1'b0;
            key_armed <= 1'b0;
            refused <= 1'b0;
            reboot_pending <= 1'b0;
            reboot_low <= 1'b0;
            last_error <= 4'd0;
            last_code <= 3'd0;
            command_code <= 3'd0;
            command_buffer <= 1'b0;
        end else begin
            // buffer words, each half two cycles after its address
            if (buffer_step == 3'd4)
                buffer_step <= 3'd0;
            else if (buffer_step != 3'd0)
                buffer_step <= buffer_step + 3'd1;
            if (buffer_step == 3'd3)
                buffer_first <= {buffer_out_a[16:9], buffer_out_a[7:0]};
            if (buffer_step == 3'd4) begin
                done <= 1'b1;
                error <= 1'b0;
                read_data <= write_held ? 32'd0 : {buffer_first, buffer_out_a[16:9], buffer_out_a[7:0]};
            end

            if (request_held) begin
                if (select_buffer && !buffer_in_use) begin
                    buffer_step <= 3'd1;
                end else begin
                    done <= 1'b1;
                    read_data <= write_held ? 32'd0 : value;
                    error <= select_buffer || !known || (write_held && read_only) ||
                             (write_held && (select_command || select_reboot) && command_blocked) ||
                             (write_held && select_reboot && !reboot_key_held);
                end
            end

            if (request_held && write_held) begin
                if (select_address)
                    flash_address <= write_data[23:0];
                if (select_length)
                    flash_length <= write_data[24:0];
                if ((select_command || select_reboot) && command_blocked)
                    refused <= 1'b1;
                if (select_reboot && !command_blocked && reboot_key_held)
                    reboot_pending <= 1'b1;
            end

            if (accept) begin
                command_code <= write_data[2:0];
                command_buffer <= write_data[4];
                command_address <= flash_address;
                command_length <= flash_length;
                last_code <= write_data[2:0];
                last_error <= check_error;
                finished <= accept_ends;
                refused <= 1'b0;
                busy <= !accept_ends;
                start_command <= !accept_ends;
                event_raise <= accept_ends;
                event_argument <= {flash_address, check_error, 1'b0, write_data[2:0]};
            end

            // key: each erase or program takes its own
            if (accept && (write_data[2:0] == COMMAND_ERASE || write_data[2:0] == COMMAND_PROGRAM))
                key_armed <= 1'b0;
            else if (request_held && write_held && select_key)
                key_armed <= unlock_held;
            else if (key_expired && !(request_held && write_held && select_command))
                key_armed <= 1'b0;

            if (command_end) begin
                busy <= 1'b0;
                finished <= 1'b1;
                last_error <= command_error;
                event_raise <= 1'b1;
                event_argument <= {command_address, command_error, 1'b0, command_code};
            end

            // reboot: wait for the acknowledge to leave, then one pulse
            if (reboot_pending && reboot_last) begin
                if (reboot_low)
                    reboot_pending <= 1'b0;
                reboot_low <= !reboot_low;
            end
        end
    end

    // key time-out, restarted by every write to the key or the command
    always @(posedge clock)
        if (request_held && write_held && (select_key || select_command)) begin
            key_count <= KEY_TIMEOUT - 1;
            key_expired <= 1'b0;
        end else begin
            if (key_count != {KEY_WIDTH{1'b0}})
                key_count <= key_count - 1'b1;
            key_expired <= key_count == {{(KEY_WIDTH-1){1'b0}}, 1'b1};
        end

    // reboot counts from the answer to its write
    always @(posedge clock)
        if (!reboot_pending || reboot_last) begin
            reboot_count <= reboot_pending && !reboot_low ? REBOOT_PULSE - 2 : REBOOT_WAIT - 2;
            reboot_last <= 1'b0;
        end else begin
            reboot_count <= reboot_count - 1'b1;
            reboot_last <= reboot_count == {REBOOT_WIDTH{1'b0}};
        end

    // The drive enable leaves from the tristate register of the pad, which
    // configuration sets to release, so no reset can pulse PROGRAMN.
    (* syn_useioff = 1 *) reg release_register = 1'b1;

    always @(posedge clock)
        release_register <= reset || !reboot_low;

    assign reboot_release = release_register;

    // command steps
    localparam [3:0] STEP_WAIT = 4'd0;
    localparam [3:0] STEP_ID = 4'd1;
    localparam [3:0] STEP_ENABLE = 4'd2;
    localparam [3:0] STEP_ERASE = 4'd3;
    localparam [3:0] STEP_PROGRAM = 4'd4;
    localparam [3:0] STEP_WAIT_ERASE = 4'd5;
    localparam [3:0] STEP_WAIT_PROGRAM = 4'd6;
    localparam [3:0] STEP_VERIFY = 4'd7;
    localparam [3:0] STEP_READ = 4'd8;
    localparam [3:0] STEP_CRC = 4'd9;
    localparam [3:0] STEP_END = 4'd10;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_SETUP = 3'd1;
    localparam [2:0] STATE_POLL = 3'd2;
    localparam [2:0] STATE_POLL_NEXT = 3'd3;
    localparam [2:0] STATE_POLL_WAIT = 3'd4;
    localparam [2:0] STATE_TRANSFER = 3'd5;
    localparam [2:0] STATE_DRAIN = 3'd6;
    localparam [2:0] STATE_END = 3'd7;

    reg [2:0] state = STATE_IDLE;
    reg [3:0] step = STEP_WAIT;
    reg [3:0] next_step;
    reg [3:0] failure = 4'd0;

    always @(*)
        case (step)
            STEP_WAIT: case (command_code)
                COMMAND_ID: next_step = STEP_ID;
                COMMAND_ERASE, COMMAND_PROGRAM: next_step = STEP_ENABLE;
                COMMAND_READ: next_step = STEP_READ;
                default: next_step = command_length == 25'd0 ? STEP_END : STEP_CRC;
            endcase
            STEP_ENABLE: next_step = command_code == COMMAND_ERASE ? STEP_ERASE : STEP_PROGRAM;
            STEP_ERASE: next_step = STEP_WAIT_ERASE;
            STEP_PROGRAM: next_step = STEP_WAIT_PROGRAM;
            STEP_WAIT_PROGRAM: next_step = STEP_VERIFY;
            default: next_step = STEP_END;
        endcase

    // SPI engine
    reg        spi_load = 1'b0;
    reg  [7:0] spi_byte = 8'd0;
    reg        spi_last = 1'b0;
    reg        spi_finish = 1'b0;
    wire       spi_ready;
    wire       spi_received;
    wire [7:0] spi_receive_byte;

    flash_spi #(.DIVIDER(DIVIDER)) spi (
        .clock(clock),
        .reset(reset),
        .load(spi_load),
        .load_byte(spi_byte),
        .load_last(spi_last),
        .finish(spi_finish),
        .ready(spi_ready),
        .received(spi_received),
        .receive_byte(spi_receive_byte),
        .spi_clock(spi_clock),
        .spi_select_n(spi_select_n),
        .spi_data_out(spi_data_out),
        .spi_data_in(spi_data_in)
    );

    // transfer counts: bytes still to send and to receive, header bytes first
    reg [25:0]            send_left = 26'd0;
    reg [25:0]            receive_left = 26'd0;
    reg [2:0]             send_index = 3'd0;
    reg [2:0]             receive_index = 3'd0;
    reg [2:0]             header = 3'd0;
    reg [7:0]             send_data_index = 8'd0;
    reg [7:0]             receive_data_index = 8'd0;
    reg                   fetching = 1'b0;
    reg [1:0]             fetch_stage = 2'd0;
    reg                   poll_first = 1'b0;
    reg [TIMER_WIDTH-1:0] timer = {TIMER_WIDTH{1'b0}};
    reg                   timer_expired = 1'b0;

    wire send_final = send_left == 26'd1;
    wire receive_final = receive_left == 26'd1;
    wire send_data = send_index == header;
    wire receive_data = receive_index == header;
    wire fetched = fetch_stage[1];
    wire can_send = spi_ready && !spi_load && !fetching && fetch_stage == 2'd0;

    reg [7:0] opcode;
    reg [7:0] header_byte;

    always @(*) begin
        case (step)
            STEP_ID: opcode = OPCODE_READ_ID;
            STEP_ENABLE: opcode = OPCODE_WRITE_ENABLE;
            STEP_ERASE: opcode = OPCODE_ERASE;
            STEP_PROGRAM: opcode = OPCODE_PROGRAM;
            default: opcode = OPCODE_READ;
        endcase
        case (send_index[1:0])
            2'd0: header_byte = opcode;
            2'd1: header_byte = command_address[23:16];
            2'd2: header_byte = command_address[15:8];
            default: header_byte = command_address[7:0];
        endcase
    end

    // port B: program data out, read data in, verify data compared
    reg        buffer_enable_b = 1'b0;
    reg        buffer_write_b = 1'b0;
    reg [7:0]  buffer_address_b = 8'd0;
    reg        buffer_low_b = 1'b0;
    reg [17:0] buffer_in_b = 18'd0;
    reg [2:0]  compare_stage = 3'd0;
    reg        mismatch = 1'b0;

    wire [7:0] buffer_byte_b = buffer_low_b ? buffer_out_b[7:0] : buffer_out_b[16:9];

    // CRC, one bit a cycle
    reg [31:0] crc = 32'hFFFFFFFF;
    reg [7:0]  crc_byte = 8'd0;
    reg [3:0]  crc_bits = 4'd0;

    always @(posedge clock) begin
        if (crc_bits != 4'd0) begin
            crc <= (crc >> 1) ^ ((crc[0] ^ crc_byte[0]) ? 32'hEDB88320 : 32'd0);
            crc_byte <= crc_byte >> 1;
            crc_bits <= crc_bits - 4'd1;
        end
        if (state == STATE_TRANSFER && step == STEP_CRC && spi_received && receive_data) begin
            crc_byte <= spi_receive_byte;
            crc_bits <= 4'd8;
        end
        if (start_command) begin
            crc <= 32'hFFFFFFFF;
            crc_bits <= 4'd0;
        end
    end

    assign command_end = state == STATE_END;
    assign command_error = failure;

    always @(posedge clock) begin
        spi_load <= 1'b0;
        spi_finish <= 1'b0;
        buffer_enable_b <= 1'b0;
        buffer_write_b <= 1'b0;
        fetch_stage <= {fetch_stage[0], fetching};
        fetching <= 1'b0;
        compare_stage <= {compare_stage[1:0], 1'b0};
        if (timer != {TIMER_WIDTH{1'b0}})
            timer <= timer - 1'b1;
        timer_expired <= timer == {TIMER_WIDTH{1'b0}};

        if (reset) begin
            state <= STATE_IDLE;
            fetch_stage <= 2'd0;
            compare_stage <= 3'd0;
            status_register <= 8'd0;
            flash_id <= 24'd0;
            flash_crc <= 32'd0;
        end else begin
            if (compare_stage[2] && buffer_byte_b != spi_receive_byte)
                mismatch <= 1'b1;

            case (state)
                STATE_IDLE: if (start_command) begin
                    step <= STEP_WAIT;
                    failure <= ERROR_NONE;
                    mismatch <= 1'b0;
                    state <= STATE_SETUP;
                end

                STATE_SETUP: begin
                    send_index <= 3'd0;
                    receive_index <= 3'd0;
                    send_data_index <= 8'd0;
                    receive_data_index <= 8'd0;
                    poll_first <= 1'b1;
                    timer <= step == STEP_WAIT_PROGRAM ? PROGRAM_TIMEOUT - 1 : ERASE_TIMEOUT - 1;
                    header <= (step == STEP_ID || step == STEP_ENABLE) ? 3'd1 : 3'd4;
                    case (step)
                        STEP_ID: send_left <= 26'd4;
                        STEP_ENABLE: send_left <= 26'd1;
                        STEP_ERASE: send_left <= 26'd4;
                        STEP_CRC: send_left <= {1'b0, command_length} + 26'd4;
                        default: send_left <= 26'd260;
                    endcase
                    case (step)
                        STEP_ID: receive_left <= 26'd4;
                        STEP_ENABLE: receive_left <= 26'd1;
                        STEP_ERASE: receive_left <= 26'd4;
                        STEP_CRC: receive_left <= {1'b0, command_length} + 26'd4;
                        default: receive_left <= 26'd260;
                    endcase
                    if (step == STEP_END)
                        state <= STATE_END;
                    else if (step == STEP_WAIT || step == STEP_WAIT_ERASE || step == STEP_WAIT_PROGRAM)
                        state <= STATE_POLL;
                    else
                        state <= STATE_TRANSFER;
                end

                // busy poll: the opcode and a first status byte back to back,
                // then one status byte at a time until WIP clears
                STATE_POLL: if (can_send) begin
                    spi_load <= 1'b1;
                    spi_byte <= OPCODE_READ_STATUS;
                    spi_last <= 1'b0;
                    state <= STATE_POLL_NEXT;
                end

                STATE_POLL_NEXT: if (can_send) begin
                    spi_load <= 1'b1;
                    spi_byte <= 8'd0;
                    spi_last <= 1'b0;
                    state <= STATE_POLL_WAIT;
                end

                STATE_POLL_WAIT: if (spi_received) begin
                    poll_first <= 1'b0;
                    if (!poll_first) begin
                        status_register <= spi_receive_byte;
                        if (!spi_receive_byte[0]) begin
                            spi_finish <= 1'b1;
                            step <= next_step;
                            state <= STATE_SETUP;
                        end else if (timer_expired) begin
                            spi_finish <= 1'b1;
                            failure <= ERROR_TIMEOUT;
                            state <= STATE_END;
                        end else begin
                            state <= STATE_POLL_NEXT;
                        end
                    end
                end

                STATE_TRANSFER: begin
                    // send
                    if (send_left != 26'd0 && can_send) begin
                        if (!send_data) begin
                            spi_load <= 1'b1;
                            spi_byte <= header_byte;
                            spi_last <= send_final;
                            send_index <= send_index + 3'd1;
                            send_left <= send_left - 26'd1;
                        end else if (step == STEP_PROGRAM) begin
                            fetching <= 1'b1;
                            buffer_enable_b <= 1'b1;
                            buffer_address_b <= {command_buffer, send_data_index[7:1]};
                            buffer_low_b <= send_data_index[0];
                        end else begin
                            spi_load <= 1'b1;
                            spi_byte <= 8'd0;
                            spi_last <= send_final;
                            send_left <= send_left - 26'd1;
                        end
                    end
                    if (fetched) begin
                        spi_load <= 1'b1;
                        spi_byte <= buffer_byte_b;
                        spi_last <= send_final;
                        send_data_index <= send_data_index + 8'd1;
                        send_left <= send_left - 26'd1;
                    end

                    // receive
                    if (spi_received) begin
                        receive_left <= receive_left - 26'd1;
                        if (!receive_data) begin
                            receive_index <= receive_index + 3'd1;
                        end else begin
                            receive_data_index <= receive_data_index + 8'd1;
                            if (step == STEP_ID)
                                flash_id <= {flash_id[15:0], spi_receive_byte};
                            if (step == STEP_READ || step == STEP_VERIFY) begin
                                buffer_enable_b <= 1'b1;
                                buffer_write_b <= step == STEP_READ;
                                buffer_address_b <= {command_buffer, receive_data_index[7:1]};
                                buffer_low_b <= receive_data_index[0];
                                buffer_in_b <= {1'b0, spi_receive_byte, 1'b0, spi_receive_byte};
                                compare_stage[0] <= step == STEP_VERIFY;
                            end
                        end
                        if (receive_final)
                            state <= STATE_DRAIN;
                    end
                end

                // the last compare and CRC bits settle
                STATE_DRAIN: if (compare_stage == 3'd0 && crc_bits == 4'd0) begin
                    if (step == STEP_VERIFY && mismatch)
                        failure <= ERROR_MISMATCH;
                    step <= next_step;
                    state <= STATE_SETUP;
                end

                default: begin
                    if (command_code == COMMAND_CRC && failure == ERROR_NONE)
                        flash_crc <= ~crc;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // One DP16KD of 1024 x 18 holds both page buffers, 128 halves of a word
    // each, with the two bytes of a half at bits 16:9 and 7:0. Port B writes
    // one byte through its byte enables. Both ports use the output register,
    // which keeps the block RAM clock to output off the fabric paths.
    wire [9:0] buffer_address_b_full = {2'b00, buffer_address_b};
    wire       byte_enable_high = !buffer_write_b || !buffer_low_b;
    wire       byte_enable_low = !buffer_write_b || buffer_low_b;

    DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL")
    ) page_buffers (
        .DIA17(buffer_in_a[17]), .DIA16(buffer_in_a[16]), .DIA15(buffer_in_a[15]), .DIA14(buffer_in_a[14]),
        .DIA13(buffer_in_a[13]), .DIA12(buffer_in_a[12]), .DIA11(buffer_in_a[11]), .DIA10(buffer_in_a[10]),
        .DIA9(buffer_in_a[9]), .DIA8(buffer_in_a[8]), .DIA7(buffer_in_a[7]), .DIA6(buffer_in_a[6]),
        .DIA5(buffer_in_a[5]), .DIA4(buffer_in_a[4]), .DIA3(buffer_in_a[3]), .DIA2(buffer_in_a[2]),
        .DIA1(buffer_in_a[1]), .DIA0(buffer_in_a[0]),
        .ADA13(buffer_address_a[9]), .ADA12(buffer_address_a[8]), .ADA11(buffer_address_a[7]),
        .ADA10(buffer_address_a[6]), .ADA9(buffer_address_a[5]), .ADA8(buffer_address_a[4]),
        .ADA7(buffer_address_a[3]), .ADA6(buffer_address_a[2]), .ADA5(buffer_address_a[1]),
        .ADA4(buffer_address_a[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .CEA(buffer_enable_a), .OCEA(1'b1), .CLKA(clock), .WEA(buffer_enable_a && write_held),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .RSTA(1'b0),
        .DIB17(buffer_in_b[17]), .DIB16(buffer_in_b[16]), .DIB15(buffer_in_b[15]), .DIB14(buffer_in_b[14]),
        .DIB13(buffer_in_b[13]), .DIB12(buffer_in_b[12]), .DIB11(buffer_in_b[11]), .DIB10(buffer_in_b[10]),
        .DIB9(buffer_in_b[9]), .DIB8(buffer_in_b[8]), .DIB7(buffer_in_b[7]), .DIB6(buffer_in_b[6]),
        .DIB5(buffer_in_b[5]), .DIB4(buffer_in_b[4]), .DIB3(buffer_in_b[3]), .DIB2(buffer_in_b[2]),
        .DIB1(buffer_in_b[1]), .DIB0(buffer_in_b[0]),
        .ADB13(buffer_address_b_full[9]), .ADB12(buffer_address_b_full[8]), .ADB11(buffer_address_b_full[7]),
        .ADB10(buffer_address_b_full[6]), .ADB9(buffer_address_b_full[5]), .ADB8(buffer_address_b_full[4]),
        .ADB7(buffer_address_b_full[3]), .ADB6(buffer_address_b_full[2]), .ADB5(buffer_address_b_full[1]),
        .ADB4(buffer_address_b_full[0]), .ADB3(1'b0), .ADB2(1'b0),
        .ADB1(byte_enable_high), .ADB0(byte_enable_low),
        .CEB(buffer_enable_b), .OCEB(1'b1), .CLKB(clock), .WEB(buffer_write_b),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .RSTB(1'b0),
        .DOA17(buffer_out_a[17]), .DOA16(buffer_out_a[16]), .DOA15(buffer_out_a[15]), .DOA14(buffer_out_a[14]),
        .DOA13(buffer_out_a[13]), .DOA12(buffer_out_a[12]), .DOA11(buffer_out_a[11]), .DOA10(buffer_out_a[10]),
        .DOA9(buffer_out_a[9]), .DOA8(buffer_out_a[8]), .DOA7(buffer_out_a[7]), .DOA6(buffer_out_a[6]),
        .DOA5(buffer_out_a[5]), .DOA4(buffer_out_a[4]), .DOA3(buffer_out_a[3]), .DOA2(buffer_out_a[2]),
        .DOA1(buffer_out_a[1]), .DOA0(buffer_out_a[0]),
        .DOB17(buffer_out_b[17]), .DOB16(buffer_out_b[16]), .DOB15(buffer_out_b[15]), .DOB14(buffer_out_b[14]),
        .DOB13(buffer_out_b[13]), .DOB12(buffer_out_b[12]), .DOB11(buffer_out_b[11]), .DOB10(buffer_out_b[10]),
        .DOB9(buffer_out_b[9]), .DOB8(buffer_out_b[8]), .DOB7(buffer_out_b[7]), .DOB6(buffer_out_b[6]),
        .DOB5(buffer_out_b[5]), .DOB4(buffer_out_b[4]), .DOB3(buffer_out_b[3]), .DOB2(buffer_out_b[2]),
        .DOB1(buffer_out_b[1]), .DOB0(buffer_out_b[0])
    );

endmodule
