// Configuration registers

module trc_regs #(
    parameter NUM_COMPARATORS = 8
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire                           scan_en,
    input  wire [13:0]                    reg_address,
    input  wire [31:0]                    reg_write_data,
    input  wire [3:0]                     reg_write_strobe,
    input  wire                           reg_write,
    output wire [1:0]                     reg_write_response,
    input  wire                           reg_read,
    output wire                           reg_read_done,
    output wire [31:0]                    reg_read_data,
    output wire [1:0]                     reg_read_response,
    input  wire                           xtrig_in,
    output reg                            xtrig_out,
    output wire                           xtrig_pulse,
    output reg                            irq,
    input  wire                           ev_trig,
    input  wire                           ev_done,
    input  wire                           ev_full,
    input  wire                           ev_halt,
    input  wire                           core_in_reset,
    input  wire [1:0]                     status_state,
    input  wire                           status_halt,
    input  wire                           status_full,
    input  wire                           status_wrapped,
    input  wire [9:0]                     status_write_pointer,
    input  wire [15:0]                    status_dropped,
    input  wire [127:0]                   status_count,
    output wire [5:0]                     boundary_index,
    input  wire [31:0]                    boundary_entry,
    output reg                            read_request,
    output wire [11:0]                    read_address,
    input  wire                           read_acknowledge,
    input  wire [31:0]                    read_data,
    output reg                            cfg_enable,
    output reg                            cfg_stop_when_full,
    output wire [31:0]                    cfg_cond_start,
    output wire [31:0]                    cfg_cond_stop,
    output wire [31:0]                    cfg_cond_halt,
    output wire [31:0]                    cfg_cond_trig,
    output reg  [19:0]                    cfg_counter_event,
    output wire [127:0]                   cfg_counter_limit,
    output reg  [NUM_COMPARATORS-1:0]     cfg_compare_enable,
    output reg  [3*NUM_COMPARATORS-1:0]   cfg_compare_window,
    output wire [64*NUM_COMPARATORS-1:0]  cfg_compare_value,
    output wire [64*NUM_COMPARATORS-1:0]  cfg_compare_mask
);

    localparam [1:0] OKAY = 2'd0;
    localparam [1:0] SLVERR = 2'd2;
    localparam [1:0] DECERR = 2'd3;

    // Wide registers: four conditions, four limits, four words a comparator
    localparam WIDE_COUNT = 8 + 4 * NUM_COMPARATORS;

    localparam [31:0] ID_VALUE = {16'h5452, 8'd1, 3'd0, NUM_COMPARATORS[4:0]};

    wire [13:0] address = reg_address;

    // Decode the word address
    wire is_id = (address == 14'd0);
    wire is_ctrl = (address == 14'd1);
    wire is_status = (address == 14'd2);
    wire is_irq_status = (address == 14'd3);
    wire is_irq_enable = (address == 14'd4);
    wire is_write_pointer = (address == 14'd5);
    wire is_dropped = (address == 14'd6);
    wire is_cond = (address[13:2] == 12'd2);
    wire is_counter = (address[13:4] == 10'd1) & (address[1:0] != 2'd3);
    wire is_counter_event = is_counter & (address[1:0] == 2'd0);
    wire is_counter_limit = is_counter & (address[1:0] == 2'd1);
    wire is_counter_count = is_counter & (address[1:0] == 2'd2);
    wire [10:0] compare_slot = address[13:3] - 11'd8;
    wire is_compare = (address[13:3] >= 11'd8) & (compare_slot < NUM_COMPARATORS) & (address[2:0] <= 3'd4);
    wire is_compare_ctrl = is_compare & (address[2:0] == 3'd0);
    wire is_compare_word = is_compare & (address[2:0] != 3'd0);
    wire is_boundary = (address[13:6] == 8'd4);
    wire is_buffer = (address[13:12] == 2'b01);

    wire [1:0] counter_index = address[3:2];
    wire [3:0] compare_index = compare_slot[3:0];

    wire mapped = is_id | is_ctrl | is_status | is_irq_status | is_irq_enable | is_write_pointer
                | is_dropped | is_cond | is_counter | is_compare | is_boundary | is_buffer;
    wire read_only = is_id | is_status | is_write_pointer | is_dropped | is_counter_count
                   | is_boundary | is_buffer;
    wire setting = is_cond | is_counter_event | is_counter_limit | is_compare;

    // Refuse settings unless ENABLE is 0 and the sequencer is disabled
    wire settings_locked = cfg_enable | (status_state != 2'd0);
    wire ctrl_refused = (reg_write_data[0] & core_in_reset)
                      | ((reg_write_data[1] != cfg_stop_when_full) & settings_locked);
    wire write_refused = (reg_write_strobe != 4'hf) | read_only | (setting & settings_locked)
                       | (is_ctrl & ctrl_refused);

    assign reg_write_response = !mapped ? DECERR : (write_refused ? SLVERR : OKAY);

    wire write_ok = reg_write & mapped & ~write_refused;

    // Clear the shared write data in reset, so that open gates load zeros
    wire [31:0] write_value = reg_write_data & {32{rst_n}};

    // Hold each wide register behind its own clock gate
    wire [32*WIDE_COUNT-1:0] wide_words;

    genvar r;
    generate
        for (r = 0; r < WIDE_COUNT; r = r + 1) begin : g_wide
            localparam [13:0] WORD_ADDRESS = (r < 4) ? 8 + r
                                           : (r < 8) ? 16 + 4 * (r - 4) + 1
                                           : 64 + 8 * ((r - 8) / 4) + 1 + (r - 8) % 4;

            wire gated_clk;
            reg [31:0] word_q;

            trc_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_ok & (address == WORD_ADDRESS)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                word_q <= write_value;
            end

            assign wide_words[32*r +: 32] = word_q;
        end
    endgenerate

    assign cfg_cond_start = wide_words[31:0];
    assign cfg_cond_stop = wide_words[63:32];
    assign cfg_cond_halt = wide_words[95:64];
    assign cfg_cond_trig = wide_words[127:96];
    assign cfg_counter_limit = wide_words[255:128];

    genvar c;
    generate
        for (c = 0; c < NUM_COMPARATORS; c = c + 1) begin : g_compare_words
            assign cfg_compare_value[64*c +: 64] = wide_words[32*(8+4*c) +: 64];
            assign cfg_compare_mask[64*c +: 64] = wide_words[32*(8+4*c+2) +: 64];
        end
    endgenerate

    // Load the narrow settings through their enables. Each field is written at a constant
    // index, because a variable part-select on the left becomes a shift by a negative amount
    // after synthesis, and simulators disagree on such a shift.
    integer field;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_counter_event <= 20'd0;
            cfg_compare_enable <= {NUM_COMPARATORS{1'b0}};
            cfg_compare_window <= {3*NUM_COMPARATORS{1'b0}};
        end else if (write_ok) begin
            for (field = 0; field < 4; field = field + 1) begin
                if (is_counter_event && counter_index == field[1:0])
                    cfg_counter_event[5*field +: 5] <= reg_write_data[4:0];
            end
            for (field = 0; field < NUM_COMPARATORS; field = field + 1) begin
                if (is_compare_ctrl && compare_index == field[3:0]) begin
                    cfg_compare_enable[field] <= reg_write_data[0];
                    cfg_compare_window[3*field +: 3] <= reg_write_data[6:4];
                end
            end
        end
    end

    // Clear ENABLE while the core domain is in reset
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_stop_when_full <= 1'b0;
        end else begin
            if (write_ok && is_ctrl) begin
                cfg_enable <= reg_write_data[0];
                cfg_stop_when_full <= reg_write_data[1];
            end
            if (core_in_reset)
                cfg_enable <= 1'b0;
        end
    end

    // Set interrupt causes from the core events, clear them by writing ones
    reg  [3:0] irq_status_q;
    reg  [3:0] irq_enable_q;
    wire [3:0] irq_clear = (write_ok & is_irq_status) ? reg_write_data[3:0] : 4'd0;
    wire [3:0] irq_status_next = (irq_status_q & ~irq_clear) | {ev_halt, ev_full, ev_done, ev_trig};
    wire [3:0] irq_enable_next = (write_ok & is_irq_enable) ? reg_write_data[3:0] : irq_enable_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status_q <= 4'd0;
            irq_enable_q <= 4'd0;
            irq <= 1'b0;
        end else begin
            irq_status_q <= irq_status_next;
            irq_enable_q <= irq_enable_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // Register the cross-trigger pins. The input flop takes the pin with no clear in front of
    // it, and the clear is applied behind it, because a simulator that misses the testbench's
    // writes to a pin evaluates any logic in front of its flop a cycle late.
    reg xtrig_pin_q;
    reg running_q;
    reg xtrig_second_q;

    always @(posedge clk) begin
        xtrig_pin_q <= xtrig_in;
        running_q <= rst_n;
    end

    wire xtrig_first = xtrig_pin_q & running_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            xtrig_second_q <= 1'b0;
            xtrig_out <= 1'b0;
        end else begin
            xtrig_second_q <= xtrig_first;
            xtrig_out <= ev_trig;
        end
    end

    assign xtrig_pulse = xtrig_first & ~xtrig_second_q;

    // Run the buffer read handshake, abandoned while the core is in reset
    wire buffer_read = reg_read & is_buffer;
    wire buffer_abort = buffer_read & core_in_reset;
    wire buffer_done = buffer_read & read_request & read_acknowledge & ~core_in_reset;

    always @(posedge clk) begin
        if (!rst_n)
            read_request <= 1'b0;
        else
            read_request <= buffer_read & ~core_in_reset & ~read_acknowledge;
    end

    assign read_address = address[11:0];
    assign boundary_index = address[5:0];

    // Register the boundary entry and answer register reads in their second
    // cycle. The entry comes from a wide mux of the core domain, and the
    // flop keeps it off the read data path.
    reg [31:0] boundary_q;
    reg        read_second_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            boundary_q <= 32'd0;
            read_second_q <= 1'b0;
        end else begin
            boundary_q <= boundary_entry;
            read_second_q <= reg_read & ~reg_read_done;
        end
    end

    // Select the read data
    wire [5:0] wide_index = is_cond ? {4'd0, address[1:0]}
                          : is_counter_limit ? {4'd1, counter_index}
                          : 6'd7 + {compare_index, 2'b00} + {3'd0, address[2:0]};
    wire [31:0] wide_read = wide_words[32*wide_index +: 32];
    wire [31:0] count_read = status_count[32*counter_index +: 32];
    wire [31:0] compare_ctrl_read = {25'd0, cfg_compare_window[3*compare_index +: 3], 3'd0, cfg_compare_enable[compare_index]};

    wire [31:0] register_read = ({32{is_id}} & ID_VALUE)
                              | ({32{is_ctrl}} & {30'd0, cfg_stop_when_full, cfg_enable})
                              | ({32{is_status}} & {26'd0, core_in_reset, status_wrapped, status_full, status_halt, status_state})
                              | ({32{is_irq_status}} & {28'd0, irq_status_q})
                              | ({32{is_irq_enable}} & {28'd0, irq_enable_q})
                              | ({32{is_write_pointer}} & {22'd0, status_write_pointer})
                              | ({32{is_dropped}} & {16'd0, status_dropped})
                              | ({32{is_cond | is_counter_limit | is_compare_word}} & wide_read)
                              | ({32{is_counter_event}} & {27'd0, cfg_counter_event[5*counter_index +: 5]})
                              | ({32{is_counter_count}} & count_read)
                              | ({32{is_compare_ctrl}} & compare_ctrl_read)
                              | ({32{is_boundary}} & boundary_q)
                              | ({32{is_buffer & ~core_in_reset}} & read_data);

    assign reg_read_done = reg_read & ((~is_buffer & read_second_q) | buffer_abort | buffer_done);
    assign reg_read_data = register_read;
    assign reg_read_response = !mapped ? DECERR : (buffer_abort ? SLVERR : OKAY);

endmodule
