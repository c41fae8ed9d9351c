module link_encoder (
    input  wire        clock,
    input  wire        reset,
    input  wire        enable,

    input  wire        read_ready,
    output wire        read_enable,
    input  wire [63:0] read_data,
    input  wire        read_end,
    input  wire [2:0]  read_end_bytes,

    output reg         active = 1'b0,
    output reg         frame_sent = 1'b0,
    output reg  [3:0]  serial_nibble = 4'd0
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_DATA = 2'd1;
    localparam STATE_TERMINATE = 2'd2;
    localparam STATE_GAP = 2'd3;

    localparam [1:0] SYNC_DATA = 2'b10;
    localparam [1:0] SYNC_CONTROL = 2'b01;

    localparam [63:0] START_BLOCK = 64'hD555_5555_5555_5578;
    localparam [63:0] IDLE_BLOCK = 64'h0000_0000_0000_001E;

    function [7:0] terminate_type(input [2:0] count);
        case (count)
            3'd0: terminate_type = 8'h87;
            3'd1: terminate_type = 8'h99;
            3'd2: terminate_type = 8'hAA;
            3'd3: terminate_type = 8'hB4;
            3'd4: terminate_type = 8'hCC;
            3'd5: terminate_type = 8'hD2;
            3'd6: terminate_type = 8'hE1;
            default: terminate_type = 8'hFF;
        endcase
    endfunction

    // block preparation steps after each take: read, wait for the buffer,
    // choose, form, scramble
    reg  [1:0]  state = STATE_IDLE;
    reg  [2:0]  step = 3'd0;
    reg         read_step = 1'b0;
    reg         choose_step = 1'b0;
    reg         enable_held = 1'b1;
    reg         fetched = 1'b0;
    reg         choose_start = 1'b0;
    reg         choose_idle = 1'b0;
    reg         choose_data = 1'b0;
    reg         choose_shifted = 1'b0;
    reg  [7:0]  terminate_byte = 8'd0;
    reg  [1:0]  formed_sync = SYNC_CONTROL;
    reg  [63:0] formed_payload = 64'd0;
    reg  [57:0] scrambler = {58{1'b1}};
    reg  [65:0] next_block = 66'd0;
    wire        block_take;

    // read_step marks step 1 in a frame, decoded from the take before it.
    // The read is asked for without waiting for ready, because a frame is
    // begun only when its whole packet has been committed, so ready is high
    // at every step 1 of a frame. The buffer still gates the read with ready.
    assign read_enable = read_step;

    reg [63:0] scrambled;
    integer i;

    always @(*)
        for (i = 0; i < 64; i = i + 1)
            scrambled[i] = formed_payload[i] ^
                           ((i >= 39) ? scrambled[(i + 25) % 64] : scrambler[(i + 19) % 58]) ^
                           ((i >= 58) ? scrambled[(i + 6) % 64] : scrambler[i % 58]);

    always @(posedge clock) begin
        frame_sent <= 1'b0;
        read_step <= !reset && block_take && state == STATE_DATA;
        choose_step <= !reset && step == 3'd4;
        enable_held <= enable;
        if (reset) begin
            state <= STATE_IDLE;
            step <= 3'd1;
            fetched <= 1'b0;
            active <= 1'b0;
            scrambler <= {58{1'b1}};
        end else begin
            if (block_take)
                step <= 3'd1;

            case (step)
                3'd1: begin
                    fetched <= read_enable && read_ready;
                    step <= 3'd2;
                end
                3'd2, 3'd3, 3'd4, 3'd5:
                    step <= step + 1'b1;
                3'd6: begin
                    step <= 3'd7;
                    formed_payload <= ({64{choose_start}} & START_BLOCK) | ({64{choose_idle}} & IDLE_BLOCK) |
                                      ({64{choose_data}} & read_data) |
                                      ({64{choose_shifted}} & {read_data[55:0], 8'd0}) | {56'd0, terminate_byte};
                end
                3'd7: begin
                    next_block <= {scrambled, formed_sync};
                    scrambler <= scrambled[63:6];
                    step <= 3'd0;
                end
                default: ;
            endcase

            // the block is chosen at step 5, a cycle before it is formed, so
            // the payload select is one-hot from registers
            if (choose_step) begin
                formed_sync <= SYNC_CONTROL;
                choose_start <= 1'b0;
                choose_idle <= 1'b0;
                choose_data <= 1'b0;
                choose_shifted <= 1'b0;
                terminate_byte <= 8'd0;
                case (state)
                    STATE_IDLE:
                        if (enable_held && read_ready) begin
                            choose_start <= 1'b1;
                            state <= STATE_DATA;
                            active <= 1'b1;
                        end else begin
                            choose_idle <= 1'b1;
                        end
                    STATE_DATA:
                        if (!fetched) begin
                            // never taken while every begun packet is read
                            // to its end, and ends the frame with a bad fcs
                            terminate_byte <= terminate_type(3'd0);
                            state <= STATE_GAP;
                        end else if (!read_end || read_end_bytes == 3'd0) begin
                            formed_sync <= SYNC_DATA;
                            choose_data <= 1'b1;
                            if (read_end)
                                state <= STATE_TERMINATE;
                        end else begin
                            choose_shifted <= 1'b1;
                            terminate_byte <= terminate_type(read_end_bytes);
                            state <= STATE_GAP;
                            frame_sent <= 1'b1;
                        end
                    STATE_TERMINATE: begin
                        terminate_byte <= terminate_type(3'd0);
                        state <= STATE_GAP;
                        frame_sent <= 1'b1;
                    end
                    default: begin
                        choose_idle <= 1'b1;
                        state <= STATE_IDLE;
                        active <= 1'b0;
                    end
                endcase
            end
        end
    end

    // 66:4 gearbox
    // Two blocks leave in every 33 cycles. The block taken in phase 0 lands
    // on an empty buffer and the one taken in phase 16 behind two bits, so
    // the phase counter replaces a bit count. The first take comes eight
    // cycles after reset, when the first idle block is ready.
    reg  [68:0] gear = 69'd0;
    reg  [5:0]  gear_phase = 6'd25;
    reg         take = 1'b0;
    reg         take_offset = 1'b0;

    assign block_take = take;

    always @(posedge clock) begin
        if (reset) begin
            gear <= 69'd0;
            gear_phase <= 6'd25;
            take <= 1'b0;
            take_offset <= 1'b0;
            serial_nibble <= 4'd0;
        end else begin
            gear_phase <= (gear_phase == 6'd32) ? 6'd0 : gear_phase + 1'b1;
            take <= gear_phase == 6'd32 || gear_phase == 6'd15;
            take_offset <= gear_phase == 6'd15;
            serial_nibble <= gear[3:0];
            gear <= (gear >> 4) | (take ? ({3'd0, next_block} << {take_offset, 1'b0}) : 69'd0);
        end
    end

endmodule
