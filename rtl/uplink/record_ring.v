module record_ring (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [31:0] write_data,

    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output reg  [31:0] read_data = 32'd0
);

    reg [31:0] memory [0:127];

    // Words 0 and 7 of entry k start as a frame number that is not k modulo
    // 16, so an entry never written fails the framer's check instead of
    // passing as frame k with zero fields.
    integer k;
    initial
        for (k = 0; k < 128; k = k + 1)
            memory[k] = (k % 8 == 0 || k % 8 == 7) ? {28'hFFFFFFF, 4'd15 - k[6:3]} : 32'd0;

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clock)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
