module link_registers (
    input  wire        clock,
    input  wire        reset,
    input  wire [7:0]  link_active,
    input  wire [7:0]  frame_sent,
    output reg  [7:0]  link_enable = 8'hFF,

    input  wire        register_request,
    input  wire        register_write,
    input  wire [11:0] register_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] register_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         register_done = 1'b0,
    output reg  [31:0] register_read_data = 32'd0,
    output reg         register_error = 1'b0
);

    reg [31:0] frames [0:7];
    integer link;

    always @(posedge clock) begin
        register_done <= 1'b0;
        register_error <= 1'b0;
        // LINK_CONTROL is a setting and keeps its value through a domain reset
        if (reset) begin
            for (link = 0; link < 8; link = link + 1)
                frames[link] <= 32'd0;
        end else begin
            for (link = 0; link < 8; link = link + 1)
                if (frame_sent[link])
                    frames[link] <= frames[link] + 1'b1;

            if (register_request) begin
                register_done <= 1'b1;
                register_read_data <= 32'd0;
                case (register_address)
                    12'h000: begin
                        register_read_data <= {24'd0, link_enable};
                        if (register_write)
                            link_enable <= register_write_data[7:0];
                    end
                    12'h004: begin
                        register_read_data <= register_write ? 32'd0 : {24'd0, link_active};
                        register_error <= register_write;
                    end
                    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: begin
                        register_read_data <= register_write ? 32'd0 : frames[register_address[4:2]];
                        register_error <= register_write;
                    end
                    default:
                        register_error <= 1'b1;
                endcase
            end
        end
    end

endmodule
