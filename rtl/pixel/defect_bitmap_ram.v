module defect_bitmap_ram (
    input  wire        clock,
    input  wire [9:0]  address_a,
    input  wire        write_a,
    input  wire [15:0] write_data_a,
    output reg  [15:0] read_data_a = 16'd0,
    input  wire [9:0]  address_b,
    input  wire        write_b,
    input  wire [15:0] write_data_b,
    output reg  [15:0] read_data_b = 16'd0
);

    // a read never meets a write to the same word on the other port, because
    // no scan writes the area that is being looked up
    (* no_rw_check *)
    reg [15:0] memory [0:1023];
    integer    i;

    // the map is never cleared, so it relies on the zeros that configuration
    // loads into every block RAM
    initial
        for (i = 0; i < 1024; i = i + 1)
            memory[i] = 16'd0;

    always @(posedge clock) begin
        if (write_a)
            memory[address_a] <= write_data_a;
        read_data_a <= memory[address_a];
    end

    always @(posedge clock) begin
        if (write_b)
            memory[address_b] <= write_data_b;
        read_data_b <= memory[address_b];
    end

endmodule
