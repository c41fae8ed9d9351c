module pixel_correction (
    input  wire        clock_pixel,
    input  wire        reset_pixel,

    input  wire        pixel_valid,
    input  wire        pixel_frame_start,
    input  wire        pixel_line_start,
    input  wire        pixel_line_end,
    input  wire        pixel_frame_end,
    input  wire        pixel_frame_error,
    input  wire [39:0] pixel_data,

    output reg         corrected_valid = 1'b0,
    output reg         corrected_frame_start = 1'b0,
    output reg         corrected_line_start = 1'b0,
    output reg         corrected_line_end = 1'b0,
    output reg         corrected_frame_end = 1'b0,
    output reg         corrected_frame_error = 1'b0,
    output reg  [39:0] corrected_data = 40'd0,

    input  wire        register_request,
    input  wire        register_write,
    input  wire [11:0] register_address,
    input  wire [31:0] register_write_data,
    output reg         register_done = 1'b0,
    output reg  [31:0] register_read_data = 32'd0,
    output reg         register_error = 1'b0
);

    // registers
    reg [2:0]  control = 3'd0;
    reg [9:0]  black_level = 10'd0;
    reg [13:0] defect_count = 14'd0;
    reg [13:0] defect_address = 14'd0;
    reg [10:0] column_address = 11'd0;
    reg [31:0] uncorrected_count = 32'd0;

    // frame settings
    reg        frame_defect = 1'b0;
    reg        frame_black = 1'b0;
    reg        frame_column = 1'b0;
    reg [9:0]  frame_black_level = 10'd0;

    // after a reset nothing passes until the next frame start
    reg        accepting = 1'b0;
    wire       beat_valid = pixel_valid & (accepting | pixel_frame_start);
    wire       starting = pixel_valid & pixel_frame_start;

    always @(posedge clock_pixel)
        if (reset_pixel)
            accepting <= 1'b0;
        else if (pixel_valid && pixel_frame_end)
            accepting <= 1'b0;
        else if (starting)
            accepting <= 1'b1;

    wire       use_defect = starting ? control[0] : frame_defect;
    wire       use_black = starting ? control[1] : frame_black;
    wire       use_column = starting ? control[2] : frame_column;
    wire [9:0] use_black_level = starting ? black_level : frame_black_level;

    always @(posedge clock_pixel)
        if (reset_pixel) begin
            frame_defect <= 1'b0;
            frame_black <= 1'b0;
            frame_column <= 1'b0;
        end else if (starting) begin
            frame_defect <= use_defect;
            frame_black <= use_black;
            frame_column <= use_column;
            frame_black_level <= use_black_level;
        end

    // input stage
    reg        p0_valid = 1'b0;
    reg [4:0]  p0_flags = 5'd0;
    reg [39:0] p0_data = 40'd0;
    reg [8:0]  p0_group = 9'd0;
    reg [10:0] p0_line = 11'd0;
    reg        p0_defect = 1'b0;
    reg        p0_black = 1'b0;
    reg        p0_column = 1'b0;
    reg [9:0]  p0_black_level = 10'd0;

    always @(posedge clock_pixel) begin
        p0_valid <= beat_valid & ~reset_pixel;
        p0_flags <= beat_valid ? {pixel_frame_error & pixel_frame_end, pixel_frame_start, pixel_line_start,
                                  pixel_line_end, pixel_frame_end} : 5'd0;
        p0_data <= pixel_data;
        p0_defect <= use_defect;
        p0_black <= use_black;
        p0_column <= use_column;
        p0_black_level <= use_black_level;
        if (beat_valid) begin
            p0_group <= pixel_line_start ? 9'd0 : p0_group + 1'b1;
            if (pixel_frame_start)
                p0_line <= 11'd0;
            else if (pixel_line_start)
                p0_line <= p0_line + 1'b1;
        end
    end

    wire p0_line_start = p0_flags[2];

    // column offsets
    wire [39:0] column_offsets;
    wire        column_write;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : columns
            reg [9:0] offsets [0:511];
            reg [9:0] offset_read = 10'd0;

            always @(posedge clock_pixel) begin
                if (column_write && column_address[1:0] == bank)
                    offsets[column_address[10:2]] <= register_write_data[9:0];
                offset_read <= offsets[p0_group];
            end

            assign column_offsets[10*bank +: 10] = offset_read;
        end
    endgenerate

    // defect bitmaps, each line expanded while the one before it is read
    reg         list_write = 1'b0;
    reg         expand_start = 1'b0;
    reg  [10:0] expand_line = 11'd0;
    reg         expand_second = 1'b0;

    always @(posedge clock_pixel) begin
        expand_start <= p0_valid & p0_line_start & p0_defect & (p0_line != 11'h7FF) & ~reset_pixel;
        expand_line <= p0_line + 1'b1;
        expand_second <= p0_line == 11'd0;
    end

    wire        list_write_done;
    wire [3:0]  lookup_bits;

    defect_map map (
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .list_write(list_write),
        .list_index(defect_address[12:0]),
        .list_entry({register_write_data[26:16], register_write_data[10:0]}),
        .list_write_done(list_write_done),
        .list_count(defect_count),
        .frame_start(starting),
        .expand_start(expand_start),
        .expand_line(expand_line),
        .expand_second(expand_second),
        .lookup_enable(p0_valid & p0_defect),
        .lookup_line(p0_line),
        .lookup_group(p0_group),
        .lookup_bits(lookup_bits)
    );

    // memory outputs
    reg        p1_valid = 1'b0;
    reg [4:0]  p1_flags = 5'd0;
    reg [39:0] p1_data = 40'd0;
    reg        p1_defect = 1'b0;
    reg        p1_black = 1'b0;
    reg        p1_column = 1'b0;
    reg [9:0]  p1_black_level = 10'd0;

    reg        p2_valid = 1'b0;
    reg [4:0]  p2_flags = 5'd0;
    reg [39:0] p2_data = 40'd0;
    reg [39:0] p2_offsets = 40'd0;
    reg        p2_defect = 1'b0;
    reg        p2_column = 1'b0;
    reg [9:0]  p2_black_level = 10'd0;

    always @(posedge clock_pixel) begin
        p1_valid <= p0_valid & ~reset_pixel;
        p1_flags <= p0_flags;
        p1_data <= p0_data;
        p1_defect <= p0_defect;
        p1_black <= p0_black;
        p1_column <= p0_column;
        p1_black_level <= p0_black_level;

        p2_valid <= p1_valid & ~reset_pixel;
        p2_flags <= p1_flags;
        p2_data <= p1_data;
        p2_offsets <= column_offsets;
        p2_defect <= p1_defect;
        p2_column <= p1_column;
        p2_black_level <= p1_black ? p1_black_level : 10'd0;
    end

    // The data takes a cycle more here, because the bitmap words leave their
    // memories through a register of their own, and the black level is
    // taken off in that cycle.
    reg        settled_valid = 1'b0;
    reg [4:0]  settled_flags = 5'd0;
    reg [47:0] settled_levels = 48'd0;
    reg [39:0] settled_offsets = 40'd0;
    reg        settled_defect = 1'b0;
    reg        settled_column = 1'b0;
    integer    j;

    always @(posedge clock_pixel) begin
        settled_valid <= p2_valid & ~reset_pixel;
        settled_flags <= p2_flags;
        for (j = 0; j < 4; j = j + 1)
            settled_levels[12*j +: 12] <= {2'b00, p2_data[10*j +: 10]} - {2'b00, p2_black_level};
        settled_offsets <= p2_offsets;
        settled_defect <= p2_defect;
        settled_column <= p2_column;
    end

    // first step
    reg        p3_valid = 1'b0;
    reg [4:0]  p3_flags = 5'd0;
    reg [39:0] p3_values = 40'd0;
    reg [3:0]  p3_defects = 4'd0;
    reg [11:0] level_sum;
    reg [39:0] levels;
    integer i;

    always @(*)
        for (i = 0; i < 4; i = i + 1) begin
            level_sum = settled_levels[12*i +: 12];
            if (settled_column)
                level_sum = level_sum + {{2{settled_offsets[10*i+9]}}, settled_offsets[10*i +: 10]};
            if (level_sum[11])
                levels[10*i +: 10] = 10'd0;
            else if (level_sum[10])
                levels[10*i +: 10] = 10'd1023;
            else
                levels[10*i +: 10] = level_sum[9:0];
        end

    always @(posedge clock_pixel) begin
        p3_valid <= settled_valid & ~reset_pixel;
        p3_flags <= settled_flags;
        p3_defects <= settled_defect ? lookup_bits : 4'd0;
        p3_values <= levels;
    end

    // defect step, each beat between its neighbours
    reg        p4_valid = 1'b0;
    reg [4:0]  p4_flags = 5'd0;
    reg [39:0] p4_values = 40'd0;
    reg [3:0]  p4_defects = 4'd0;
    reg [19:0] previous_values = 20'd0;
    reg [1:0]  previous_defects = 2'd0;

    always @(posedge clock_pixel) begin
        p4_valid <= p3_valid & ~reset_pixel;
        p4_flags <= p3_flags;
        p4_values <= p3_values;
        p4_defects <= p3_defects;
        previous_values <= p4_values[39:20];
        previous_defects <= p4_defects[3:2];
    end

    wire        first_beat = p4_flags[2];
    wire        last_beat = p4_flags[1];
    wire [79:0] window = {p3_values[19:0], p4_values, previous_values};
    wire [7:0]  window_defect = {p3_defects[1:0], p4_defects, previous_defects};
    wire [7:0]  window_inside = {{2{~last_beat}}, 4'b1111, {2{~first_beat}}};

    // neighbour choice, then the average a stage later
    reg [3:0]  has_left;
    reg [3:0]  has_right;
    reg [39:0] left;
    reg [39:0] right;
    integer    p;

    always @(*)
        for (p = 2; p < 6; p = p + 1) begin
            has_left[p-2] = 1'b0;
            has_right[p-2] = 1'b0;
            left[10*(p-2) +: 10] = window[10*(p-1) +: 10];
            right[10*(p-2) +: 10] = window[10*(p+1) +: 10];
            if (window_inside[p-1] && !window_defect[p-1]) begin
                has_left[p-2] = 1'b1;
            end else if (window_inside[p-1] && window_inside[p-2] && !window_defect[p-2]) begin
                has_left[p-2] = 1'b1;
                left[10*(p-2) +: 10] = window[10*(p-2) +: 10];
            end
            if (window_inside[p+1] && !window_defect[p+1]) begin
                has_right[p-2] = 1'b1;
            end else if (window_inside[p+1] && window_inside[p+2] && !window_defect[p+2]) begin
                has_right[p-2] = 1'b1;
                right[10*(p-2) +: 10] = window[10*(p+2) +: 10];
            end
        end

    reg        p5_valid = 1'b0;
    reg [4:0]  p5_flags = 5'd0;
    reg [39:0] p5_values = 40'd0;
    reg [3:0]  p5_defects = 4'd0;
    reg [3:0]  p5_has_left = 4'd0;
    reg [3:0]  p5_has_right = 4'd0;
    reg [39:0] p5_left = 40'd0;
    reg [39:0] p5_right = 40'd0;

    always @(posedge clock_pixel) begin
        p5_valid <= p4_valid & ~reset_pixel;
        p5_flags <= p4_valid ? p4_flags : 5'd0;
        p5_values <= p4_values;
        p5_defects <= p4_defects;
        p5_has_left <= has_left;
        p5_has_right <= has_right;
        p5_left <= left;
        p5_right <= right;
    end

    reg [39:0] corrected;
    reg [2:0]  uncorrected_beat;
    reg [10:0] pair_sum;
    wire       unused_pair_bit = pair_sum[0];
    integer    q;

    always @(*) begin
        corrected = p5_values;
        uncorrected_beat = 3'd0;
        pair_sum = 11'd0;
        for (q = 0; q < 4; q = q + 1) begin
            pair_sum = {1'b0, p5_left[10*q +: 10]} + {1'b0, p5_right[10*q +: 10]} + 11'd1;
            if (p5_defects[q]) begin
                if (p5_has_left[q] && p5_has_right[q])
                    corrected[10*q +: 10] = pair_sum[10:1];
                else if (p5_has_left[q])
                    corrected[10*q +: 10] = p5_left[10*q +: 10];
                else if (p5_has_right[q])
                    corrected[10*q +: 10] = p5_right[10*q +: 10];
                else
                    uncorrected_beat = uncorrected_beat + 1'b1;
            end
        end
    end

    reg [2:0] uncorrected_pending = 3'd0;

    always @(posedge clock_pixel) begin
        corrected_valid <= p5_valid & ~reset_pixel;
        {corrected_frame_error, corrected_frame_start, corrected_line_start, corrected_line_end,
         corrected_frame_end} <= p5_valid ? p5_flags : 5'd0;
        corrected_data <= corrected;
        uncorrected_pending <= p5_valid ? uncorrected_beat : 3'd0;
    end

    // register window, decoded a cycle ahead of the access
    wire unused_write_bits = &{1'b0, register_write_data[31:27], register_write_data[15:14]};
    reg  waiting_list = 1'b0;
    reg  access = 1'b0;
    reg  access_write = 1'b0;
    reg  select_control = 1'b0;
    reg  select_black = 1'b0;
    reg  select_count = 1'b0;
    reg  select_address = 1'b0;
    reg  select_data = 1'b0;
    reg  select_column_address = 1'b0;
    reg  select_column_data = 1'b0;
    reg  select_uncorrected = 1'b0;
    reg  count_too_large = 1'b0;
    wire selected = select_control | select_black | select_count | select_address | select_data
                    | select_column_address | select_column_data | select_uncorrected;

    always @(posedge clock_pixel) begin
        access <= register_request & ~reset_pixel;
        access_write <= register_write;
        select_control <= register_address == 12'h000;
        select_black <= register_address == 12'h004;
        select_count <= register_address == 12'h008;
        select_address <= register_address == 12'h00C;
        select_data <= register_address == 12'h010;
        select_column_address <= register_address == 12'h014;
        select_column_data <= register_address == 12'h018;
        select_uncorrected <= register_address == 12'h01C;
        count_too_large <= register_write_data[13:0] > 14'd8192;
    end

    assign column_write = access & access_write & select_column_data;

    always @(posedge clock_pixel) begin
        register_done <= 1'b0;
        register_error <= 1'b0;
        list_write <= 1'b0;

        // the written fields are settings, so a domain reset leaves them alone
        if (reset_pixel) begin
            uncorrected_count <= 32'd0;
            waiting_list <= 1'b0;
        end else begin
            uncorrected_count <= uncorrected_count + {29'd0, uncorrected_pending};

            if (waiting_list && list_write_done) begin
                waiting_list <= 1'b0;
                register_done <= 1'b1;
                defect_address <= defect_address + 1'b1;
            end

            if (access) begin
                register_done <= 1'b1;
                register_read_data <= ({32{select_control}} & {29'd0, control})
                                      | ({32{select_black}} & {22'd0, black_level})
                                      | ({32{select_count}} & {18'd0, defect_count})
                                      | ({32{select_address}} & {18'd0, defect_address})
                                      | ({32{select_column_address}} & {21'd0, column_address})
                                      | ({32{select_uncorrected}} & uncorrected_count);
                register_error <= !selected
                                  || (select_count && access_write && count_too_large)
                                  || (select_data && (!access_write || defect_address[13]))
                                  || (select_column_data && !access_write)
                                  || (select_uncorrected && access_write);
                if (access_write) begin
                    if (select_control)
                        control <= register_write_data[2:0];
                    if (select_black)
                        black_level <= register_write_data[9:0];
                    if (select_count && !count_too_large)
                        defect_count <= register_write_data[13:0];
                    if (select_address)
                        defect_address <= register_write_data[13:0];
                    if (select_column_address)
                        column_address <= register_write_data[10:0];
                    if (select_column_data)
                        column_address <= column_address + 1'b1;
                end
                if (select_data && access_write && !defect_address[13]) begin
                    register_done <= 1'b0;
                    list_write <= 1'b1;
                    waiting_list <= 1'b1;
                end
            end
        end
    end

endmodule
