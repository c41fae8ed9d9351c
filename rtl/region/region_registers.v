module region_registers #(
    parameter REGIONS = 8
) (
    input  wire                 clock,
    input  wire                 reset,

    input  wire                 register_request,
    input  wire                 register_write,
    input  wire [11:0]          register_address,
    input  wire [31:0]          register_write_data,
    output reg                  register_done = 1'b0,
    output reg  [31:0]          register_read_data = 32'd0,
    output reg                  register_error = 1'b0,

    input  wire [31:0]          buffer_status,
    input  wire [31:0]          frames_written,
    input  wire [31:0]          frames_dropped,
    input  wire [31:0]          crossing_overflows,

    output wire [REGIONS*12-1:0] region_x,
    output wire [REGIONS*12-1:0] region_y,
    output wire [REGIONS*12-1:0] region_width,
    output wire [REGIONS*12-1:0] region_height,
    output wire [REGIONS*2-1:0]  region_factor,
    output wire [REGIONS-1:0]    region_enable,
    output reg                   trailer_enable = 1'b0
);

    localparam AREA_LIMIT = 26'd4194304;

    // Settings take their values from configuration and keep them through
    // an SRAM domain reset, so the regions resume with the next frame. The
    // area total follows the enabled regions and is kept with them.
    reg [11:0] x [0:REGIONS-1];
    reg [11:0] y [0:REGIONS-1];
    reg [11:0] width [0:REGIONS-1];
    reg [11:0] height [0:REGIONS-1];
    reg [23:0] area [0:REGIONS-1];
    reg [1:0]  factor [0:REGIONS-1];
    reg [REGIONS-1:0] enabled = {REGIONS{1'b0}};
    reg [25:0] area_total = 26'd0;
    reg        trailer_control = 1'b0;

    // The engines and the buffer manager get their own copy, written a
    // cycle after this one, so that these registers can stay next to the
    // read and area logic while the copy is placed next to its engine.
    reg [11:0] engine_x [0:REGIONS-1];
    reg [11:0] engine_y [0:REGIONS-1];
    reg [11:0] engine_width [0:REGIONS-1];
    reg [11:0] engine_height [0:REGIONS-1];
    reg [1:0]  engine_factor [0:REGIONS-1];
    reg [REGIONS-1:0] engine_enabled = {REGIONS{1'b0}};

    integer r;

    initial
        for (r = 0; r < REGIONS; r = r + 1) begin
            x[r] = 12'd0;
            y[r] = 12'd0;
            width[r] = 12'd2048;
            height[r] = 12'd2048;
            area[r] = 24'd4194304;
            factor[r] = 2'd0;
            engine_x[r] = 12'd0;
            engine_y[r] = 12'd0;
            engine_width[r] = 12'd2048;
            engine_height[r] = 12'd2048;
            engine_factor[r] = 2'd0;
        end

    genvar g;
    generate
        for (g = 0; g < REGIONS; g = g + 1) begin : outputs
            assign region_x[g*12 +: 12] = engine_x[g];
            assign region_y[g*12 +: 12] = engine_y[g];
            assign region_width[g*12 +: 12] = engine_width[g];
            assign region_height[g*12 +: 12] = engine_height[g];
            assign region_factor[g*2 +: 2] = engine_factor[g];
        end
    endgenerate

    assign region_enable = engine_enabled;

    // request decode
    localparam IDLE = 3'd0;
    localparam SELECT = 3'd1;
    localparam MULTIPLY = 3'd2;
    localparam CHECK = 3'd3;
    localparam TOTAL = 3'd4;
    localparam DECIDE = 3'd5;

    reg [2:0]  state = IDLE;
    reg        held_write = 1'b0;
    reg [11:0] held_address = 12'd0;
    reg [31:0] held_data = 32'd0;

    wire       region_space = held_address[11:8] == 4'h1 && held_address[4:2] <= 3'd5;
    wire       region_write = held_write && held_address[11:8] == 4'h1;
    wire       control_space = held_address == 12'h010;
    wire       overflow_space = held_address == 12'h014;
    wire [2:0] field = held_address[4:2];
    wire [11:0] value = held_data[11:0];
    wire [1:0] value_factor = {held_data[3] | held_data[2], held_data[3] | held_data[1]};

    // fields of the addressed region, a cycle after the request
    reg [11:0] current_x = 12'd0;
    reg [11:0] current_y = 12'd0;
    reg [11:0] current_width = 12'd0;
    reg [11:0] current_height = 12'd0;
    reg [23:0] current_area = 24'd0;
    reg [1:0]  current_factor = 2'd0;
    reg        current_enabled = 1'b0;
    reg        value_fits = 1'b0;
    reg        value_aligned = 1'b0;
    reg        value_zero = 1'b0;
    reg        value_is_factor = 1'b0;

    // the region is selected one-hot, which is two levels of logic
    reg [REGIONS-1:0] held_region = {REGIONS{1'b0}};
    reg [11:0] select_x;
    reg [11:0] select_y;
    reg [11:0] select_width;
    reg [11:0] select_height;
    reg [23:0] select_area;
    reg [1:0]  select_factor;
    reg        select_enabled;
    integer    q;

    always @* begin
        select_x = 12'd0;
        select_y = 12'd0;
        select_width = 12'd0;
        select_height = 12'd0;
        select_area = 24'd0;
        select_factor = 2'd0;
        select_enabled = 1'b0;
        for (q = 0; q < REGIONS; q = q + 1) begin
            select_x = select_x | (x[q] & {12{held_region[q]}});
            select_y = select_y | (y[q] & {12{held_region[q]}});
            select_width = select_width | (width[q] & {12{held_region[q]}});
            select_height = select_height | (height[q] & {12{held_region[q]}});
            select_area = select_area | (area[q] & {24{held_region[q]}});
            select_factor = select_factor | (factor[q] & {2{held_region[q]}});
            select_enabled = select_enabled | (enabled[q] & held_region[q]);
        end
    end

    always @(posedge clock) begin
        current_x <= select_x;
        current_y <= select_y;
        current_width <= select_width;
        current_height <= select_height;
        current_area <= select_area;
        current_factor <= select_factor;
        current_enabled <= select_enabled;
        value_fits <= held_data <= 32'd2048;
        value_aligned <= value[1:0] == 2'd0;
        value_zero <= value == 12'd0;
        value_is_factor <= held_data == 32'd1 || held_data == 32'd2 || held_data == 32'd4 || held_data == 32'd8;
    end

    wire field_ok = field == 3'd0 ? value_fits && value_aligned
                  : field == 3'd1 ? value_fits
                  : field == 3'd2 ? value_fits && value_aligned && !value_zero
                  : field == 3'd3 ? value_fits && !value_zero
                  : field == 3'd5 ? value_is_factor
                  : 1'b1;

    // both checks are registered before they meet in new_field_ok
    reg field_checked = 1'b0;

    always @(posedge clock)
        field_checked <= field_ok;

    // width a multiple of 4N
    wire [2:0] width_mask = {current_factor == 2'd3, current_factor[1], current_factor != 2'd0};
    wire [2:0] factor_mask = {value_factor == 2'd3, value_factor[1], value_factor != 2'd0};
    reg        multiple_ok = 1'b0;

    always @(posedge clock)
        multiple_ok <= field == 3'd2 ? (value[4:2] & width_mask) == 3'd0
                     : field == 3'd5 ? (current_width[4:2] & factor_mask) == 3'd0
                     : 1'b1;

    // geometry after the write, held while the area is worked out
    reg [11:0] new_x = 12'd0;
    reg [11:0] new_y = 12'd0;
    reg [11:0] new_width = 12'd0;
    reg [11:0] new_height = 12'd0;
    reg        new_enabled = 1'b0;
    reg        new_field_ok = 1'b0;
    reg [23:0] old_area = 24'd0;
    reg [25:0] total_without = 26'd0;

    // area by shift and add, two bits a cycle
    reg [23:0] product = 24'd0;
    reg [23:0] multiplicand = 24'd0;
    reg [11:0] multiplier = 12'd0;
    reg [2:0]  step = 3'd0;

    // the edges and the total are registered in CHECK, the decision in TOTAL
    // The edge sums are registered before their compare. The new geometry
    // is held from the first multiply step, eight cycles before TOTAL.
    reg [12:0] x_end = 13'd0;
    reg [12:0] y_end = 13'd0;
    reg        edges_ok = 1'b0;
    reg [25:0] checked_total = 26'd0;
    wire       write_ok = new_field_ok && (!new_enabled || (edges_ok && checked_total <= AREA_LIMIT));

    always @(posedge clock) begin
        x_end <= {1'b0, new_x} + {1'b0, new_width};
        y_end <= {1'b0, new_y} + {1'b0, new_height};
        edges_ok <= x_end <= 13'd2048 && y_end <= 13'd2048;
        checked_total <= total_without + (new_enabled ? {2'd0, product} : 26'd0);
    end

    // one-hot write selects, so a setting is written from registers only
    reg [REGIONS-1:0] commit_region = {REGIONS{1'b0}};
    reg [4:0]         commit_field = 5'd0;
    reg               commit = 1'b0;
    reg               control_commit = 1'b0;

    always @(posedge clock) begin
        commit_region <= held_region;
        commit_field <= {field == 3'd5, 4'd1 << field};
        commit <= state == TOTAL && region_write && region_space && write_ok && !reset;
        control_commit <= state == TOTAL && held_write && control_space && !reset;
    end

    // commit is high in DECIDE only, and the held request stays until the
    // next one is taken in IDLE, so the engine copy follows a cycle later
    reg commit_late = 1'b0;
    reg control_commit_late = 1'b0;
    integer m;
    integer n;

    always @(posedge clock) begin
        commit_late <= commit & ~reset;
        control_commit_late <= control_commit & ~reset;
        if (control_commit_late)
            trailer_enable <= trailer_control;
        if (commit_late)
            for (m = 0; m < REGIONS; m = m + 1)
                if (commit_region[m]) begin
                    engine_enabled[m] <= new_enabled;
                    if (commit_field[0])
                        engine_x[m] <= value;
                    if (commit_field[1])
                        engine_y[m] <= value;
                    if (commit_field[2])
                        engine_width[m] <= value;
                    if (commit_field[3])
                        engine_height[m] <= value;
                    if (commit_field[4])
                        engine_factor[m] <= value_factor;
                end
    end

    always @(posedge clock)
        if (commit && !reset) begin
            area_total <= checked_total;
            for (n = 0; n < REGIONS; n = n + 1)
                if (commit_region[n]) begin
                    area[n] <= product;
                    enabled[n] <= new_enabled;
                    if (commit_field[0])
                        x[n] <= value;
                    if (commit_field[1])
                        y[n] <= value;
                    if (commit_field[2])
                        width[n] <= value;
                    if (commit_field[3])
                        height[n] <= value;
                    if (commit_field[4])
                        factor[n] <= value_factor;
                end
        end

    always @(posedge clock)
        if (control_commit && !reset)
            trailer_control <= held_data[0];

    // reads
    // Every read word is registered in TOTAL, and the decision adds nothing
    // but the choice between read and write data.
    reg [11:0] field_value = 12'd0;
    reg [31:0] status_value = 32'd0;
    reg        status_read = 1'b0;

    always @(posedge clock) begin
        case (field)
            3'd0: field_value <= current_x;
            3'd1: field_value <= current_y;
            3'd2: field_value <= current_width;
            3'd3: field_value <= current_height;
            3'd5: field_value <= {8'd0, 4'd1 << current_factor};
            default: field_value <= {11'd0, current_enabled};
        endcase

        status_read <= held_address[11:8] == 4'h0;
        if (control_space)
            status_value <= {31'd0, trailer_control};
        else if (overflow_space)
            status_value <= crossing_overflows;
        else if (held_address[7:4] != 4'h0 || held_address[1:0] != 2'd0)
            status_value <= 32'd0;
        else
            case (held_address[3:2])
                2'd0: status_value <= buffer_status;
                2'd1: status_value <= frames_written;
                2'd2: status_value <= frames_dropped;
                default: status_value <= {6'd0, area_total};
            endcase
    end

    wire known_status = held_address[11:4] == 8'h00 || control_space || overflow_space;

    always @(posedge clock) begin
        register_done <= 1'b0;
        register_error <= 1'b0;
        if (reset) begin
            state <= IDLE;
        end else
            case (state)
                IDLE:
                    if (register_request) begin
                        held_write <= register_write;
                        held_address <= register_address;
                        held_data <= register_write_data;
                        held_region <= {{(REGIONS-1){1'b0}}, 1'b1} << register_address[7:5];
                        state <= SELECT;
                    end

                SELECT: begin
                    step <= 3'd0;
                    product <= 24'd0;
                    state <= region_write ? MULTIPLY : CHECK;
                end

                MULTIPLY: begin
                    if (step == 3'd0) begin
                        new_x <= field == 3'd0 ? value : current_x;
                        new_y <= field == 3'd1 ? value : current_y;
                        new_width <= field == 3'd2 ? value : current_width;
                        new_height <= field == 3'd3 ? value : current_height;
                        new_enabled <= field == 3'd4 ? held_data[0] : current_enabled;
                        old_area <= current_enabled ? current_area : 24'd0;
                    end else if (step == 3'd1) begin
                        new_field_ok <= field_checked && multiple_ok;
                        multiplicand <= {12'd0, new_width};
                        multiplier <= new_height;
                        total_without <= area_total - {2'd0, old_area};
                    end else begin
                        product <= product + (multiplier[0] ? multiplicand : 24'd0) + (multiplier[1] ? {multiplicand[22:0], 1'b0} : 24'd0);
                        multiplicand <= {multiplicand[21:0], 2'd0};
                        multiplier <= {2'd0, multiplier[11:2]};
                    end
                    step <= step + 3'd1;
                    if (step == 3'd7)
                        state <= CHECK;
                end

                CHECK:
                    state <= TOTAL;

                TOTAL:
                    state <= DECIDE;

                default: begin
                    state <= IDLE;
                    register_done <= 1'b1;
                    register_read_data <= held_write ? held_data : status_read ? status_value : {20'd0, field_value};
                    if (!held_write)
                        register_error <= !(known_status || region_space);
                    else
                        register_error <= !(commit || control_commit);
                end
            endcase
    end

endmodule
