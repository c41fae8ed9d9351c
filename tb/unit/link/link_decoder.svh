// grabber side of one link: block lock, descrambler and 64b/66b decoder
class link_decoder;

    typedef byte unsigned bytes_t[$];

    bit [65:0]  window;
    int         bits_in_window;
    bit         locked;
    int         good_headers;
    int         bad_headers;
    int         blocks_in_check;
    bit [57:0]  history;
    bit         in_frame;
    bit         expect_idle;
    bytes_t     frame;
    bytes_t     frames[$];
    int         errors;
    int         starts;
    int         idle_violations;

    function new();
        locked = 0;
        bits_in_window = 0;
        good_headers = 0;
        in_frame = 0;
        expect_idle = 0;
        errors = 0;
        starts = 0;
        idle_violations = 0;
    endfunction

    function void push_bit(bit value);
        window = {value, window[65:1]};
        if (bits_in_window < 66) begin
            bits_in_window++;
            if (bits_in_window < 66)
                return;
        end
        if (!locked) begin
            if (window[0] != window[1]) begin
                good_headers++;
                bits_in_window = 0;
                if (good_headers == 64) begin
                    locked = 1;
                    bad_headers = 0;
                    blocks_in_check = 0;
                end
                descramble_only();
            end else begin
                good_headers = 0;
                bits_in_window = 65;
            end
            return;
        end
        bits_in_window = 0;
        blocks_in_check++;
        if (window[0] == window[1]) begin
            bad_headers++;
            if (in_frame)
                in_frame = 0;
        end
        if (blocks_in_check == 64) begin
            if (bad_headers >= 16) begin
                locked = 0;
                good_headers = 0;
                in_frame = 0;
            end
            blocks_in_check = 0;
            bad_headers = 0;
        end
        decode_block();
    endfunction

    function bit [63:0] descramble(bit [63:0] scrambled);
        bit [63:0] payload;
        for (int i = 0; i < 64; i++) begin
            bit older39 = (i >= 39) ? scrambled[i-39] : history[i+19];
            bit older58 = (i >= 58) ? scrambled[i-58] : history[i];
            payload[i] = scrambled[i] ^ older39 ^ older58;
        end
        history = scrambled[63:6];
        return payload;
    endfunction

    function void descramble_only();
        void'(descramble(window[65:2]));
    endfunction

    function int terminate_bytes(byte unsigned block_type);
        case (block_type)
            8'h87: return 0;
            8'h99: return 1;
            8'hAA: return 2;
            8'hB4: return 3;
            8'hCC: return 4;
            8'hD2: return 5;
            8'hE1: return 6;
            8'hFF: return 7;
            default: return -1;
        endcase
    endfunction

    function void decode_block();
        bit [63:0] payload;
        byte unsigned block_type;
        int count;
        payload = descramble(window[65:2]);
        if (window[1:0] == 2'b10) begin
            expect_idle = 0;
            if (in_frame)
                for (int j = 0; j < 8; j++)
                    frame.push_back(payload[8*j +: 8]);
            return;
        end
        if (window[1:0] != 2'b01)
            return;
        block_type = payload[7:0];
        count = terminate_bytes(block_type);
        if (block_type == 8'h1E) begin
            expect_idle = 0;
            in_frame = 0;
        end else if (block_type == 8'h78) begin
            if (expect_idle)
                idle_violations++;
            if (payload[63:8] != 56'hD5_5555_5555_5555)
                errors++;
            in_frame = 1;
            frame = {};
            starts++;
        end else if (count >= 0) begin
            // the control characters after the last byte are idle (0x00)
            for (int j = count; j < 7; j++)
                if (payload[8 + 8*j +: 8] != 8'h00)
                    errors++;
            if (in_frame) begin
                for (int j = 0; j < count; j++)
                    frame.push_back(payload[8 + 8*j +: 8]);
                frames.push_back(frame);
            end
            in_frame = 0;
            expect_idle = 1;
        end else begin
            errors++;
            in_frame = 0;
        end
    endfunction

endclass

function automatic bit [31:0] crc32_bytes(input byte unsigned bytes[$]);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
        crc = crc ^ {24'd0, bytes[i]};
        for (int k = 0; k < 8; k++)
            crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
endfunction

function automatic bit fcs_good(input byte unsigned frame[$]);
    byte unsigned body[$];
    bit [31:0] fcs;
    if (frame.size() < 8)
        return 0;
    body = frame[0:frame.size()-5];
    fcs = {frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]};
    return crc32_bytes(body) == fcs;
endfunction
