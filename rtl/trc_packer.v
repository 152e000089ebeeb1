// Record packer

module trc_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         arm,
    input  wire         cfg_stop_when_full,
    input  wire [247:0] record,
    input  wire [7:0]   record_length,
    input  wire         record_valid,
    input  wire         record_last,
    output reg          pack_full,
    output reg          pack_done,
    output wire [15:0]  status_dropped,
    output reg          status_full,
    output reg          lane_even_valid,
    output reg  [127:0] lane_even_word,
    output reg          lane_odd_valid,
    output reg  [127:0] lane_odd_word,
    output reg          record_start,
    output reg  [9:0]   record_start_word,
    output reg  [6:0]   record_start_offset,
    output reg          group_clear,
    output reg  [5:0]   group_clear_index
);

    // Copies of the fill offset for the shifter, each serving 96 output bits
    localparam COPIES = 4;
    localparam COPY_BITS = 96;

    // Fill state
    reg [6:0] fill_offset;
    reg       capturing;
    reg       flushing;

    // Words left in stop mode, counting the current one: three or more, two, one or none
    reg room_three;
    reg room_two;
    reg room_one;

    // Shifter stage
    reg [247:0]        shift_record;
    reg [7*COPIES-1:0] shift_offset;
    reg [1:0]          shift_words;
    reg                shift_aligned;
    reg                shift_accept;
    reg                shift_flush;
    reg                shift_done;

    // Merge stage
    reg [9:0]   merge_address;
    reg [127:0] partial_word;
    reg         merge_done;

    // Add the length with a written-out lookahead carry. Written as an operator, the sum was
    // built as a ripple of full adders, too slow for the one-cycle loop.
    wire [6:0] carry_generate = fill_offset & record_length[6:0];
    wire [6:0] carry_propagate = fill_offset ^ record_length[6:0];
    wire [6:0] generate_span2 = carry_generate | (carry_propagate & {carry_generate[5:0], 1'b0});
    wire [6:0] propagate_span2 = carry_propagate & {carry_propagate[5:0], 1'b0};
    wire [6:0] generate_span4 = generate_span2 | (propagate_span2 & {generate_span2[4:0], 2'b00});
    wire [6:0] propagate_span4 = propagate_span2 & {propagate_span2[4:0], 2'b00};
    wire [6:0] carry_out = generate_span4 | (propagate_span4 & {generate_span4[2:0], 4'b0000});

    wire [6:0] fill_next = carry_propagate ^ {carry_out[5:0], 1'b0};
    wire [1:0] words_completed = {carry_out[6] & record_length[7], carry_out[6] ^ record_length[7]};
    wire       word_aligned = (fill_next == 7'd0);

    // Test that the record ends within the words left
    wire fits_one = (words_completed == 2'd0) | ((words_completed == 2'd1) & word_aligned);
    wire fits_two = ~words_completed[1] | (~words_completed[0] & word_aligned);
    wire record_fits = room_three | (room_two & fits_two) | (room_one & fits_one);

    // Keep the stop mode that the capture was armed with. A reset of the configuration domain clears
    // the setting at the edge that stops the capture, before the flush packs the last record.
    reg armed_stop_when_full;

    always @(posedge clk) begin
        if (arm) begin
            armed_stop_when_full <= cfg_stop_when_full;
        end
    end

    wire offered = record_valid & capturing;
    wire accept = offered & (record_fits | ~armed_stop_when_full);
    wire drop = offered & armed_stop_when_full & ~record_fits;
    wire finish = (accept & record_last) | drop;

    always @(posedge clk) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            flushing <= 1'b0;
        end else if (arm) begin
            capturing <= 1'b1;
            flushing <= 1'b0;
        end else if (finish) begin
            capturing <= 1'b0;
            flushing <= 1'b1;
        end else begin
            flushing <= 1'b0;
        end
    end

    // Find this record's start word from the record ahead of it, which is in the shifter stage
    wire [9:0] loop_address = merge_address + {8'd0, shift_words & {2{shift_accept}}};
    wire       near_1020 = (loop_address == 10'd1020);
    wire       near_1021 = (loop_address == 10'd1021);
    wire       step_one = (words_completed == 2'd1);
    wire       step_two = words_completed[1];

    always @(posedge clk) begin
        if (arm) begin
            fill_offset <= 7'd0;
            room_three <= 1'b1;
            room_two <= 1'b0;
            room_one <= 1'b0;
        end else if (accept) begin
            fill_offset <= fill_next;
            room_three <= room_three & ~(step_one & near_1021) & ~(step_two & (near_1020 | near_1021));
            room_two <= (room_three & ((step_one & near_1021) | (step_two & near_1020))) | (room_two & ~step_one & ~step_two);
            room_one <= (room_three & step_two & near_1021) | (room_two & step_one) | (room_one & ~step_one & ~step_two);
        end
    end

    // Full flag and dropped count
    always @(posedge clk) begin
        if (!rst_n) begin
            pack_full <= 1'b0;
        end else begin
            pack_full <= drop;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || arm) begin
            status_full <= 1'b0;
        end else if (pack_full) begin
            status_full <= 1'b1;
        end
    end

    // Capture stops at the first record dropped, so the count never passes 1 and follows the full flag
    assign status_dropped = {15'd0, status_full};

    // Load the shifter stage with the record and the offset at which it starts
    always @(posedge clk) begin
        shift_record <= record;
        shift_offset <= {COPIES{fill_offset}};
        shift_words <= words_completed;
        shift_aligned <= word_aligned;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_accept <= 1'b0;
            shift_flush <= 1'b0;
            shift_done <= 1'b0;
        end else begin
            shift_accept <= accept;
            shift_flush <= flushing & (fill_offset != 7'd0);
            shift_done <= flushing;
        end
    end

    // Shift the record left by its offset, one bit of the offset per level
    reg [384*8-1:0] shift_chain;
    reg [383:0]     moved;
    integer level;
    integer copy;

    always @(*) begin
        shift_chain[383:0] = {136'd0, shift_record};
        for (level = 0; level < 7; level = level + 1) begin
            moved = shift_chain[384*level +: 384] << (1 << level);
            for (copy = 0; copy < COPIES; copy = copy + 1) begin
                shift_chain[384*(level+1) + COPY_BITS*copy +: COPY_BITS] = shift_offset[7*copy + level] ? moved[COPY_BITS*copy +: COPY_BITS] : shift_chain[384*level + COPY_BITS*copy +: COPY_BITS];
            end
        end
    end

    wire [383:0] shifted = shift_chain[384*7 +: 384];

    // Merge into the partial word
    wire [127:0] first_word = partial_word | (shifted[127:0] & {128{shift_accept}});
    wire [127:0] second_word = shifted[255:128];
    wire [127:0] remainder = shift_words[1] ? shifted[383:256] : shifted[255:128];
    wire         emit_first = shift_flush | (shift_accept & (shift_words != 2'd0));
    wire         emit_second = shift_accept & shift_words[1];

    always @(posedge clk) begin
        if (arm) begin
            partial_word <= 128'd0;
        end else if (shift_accept) begin
            partial_word <= (shift_words == 2'd0) ? first_word : remainder;
        end
    end

    always @(posedge clk) begin
        if (arm) begin
            merge_address <= 10'd0;
        end else if (shift_accept) begin
            merge_address <= merge_address + {8'd0, shift_words};
        end
    end

    // Steer completed words to the lanes by word address parity
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_even_valid <= 1'b0;
            lane_odd_valid <= 1'b0;
        end else begin
            lane_even_valid <= merge_address[0] ? emit_second : emit_first;
            lane_odd_valid <= merge_address[0] ? emit_first : emit_second;
        end
    end

    always @(posedge clk) begin
        lane_even_word <= merge_address[0] ? second_word : first_word;
        lane_odd_word <= merge_address[0] ? first_word : second_word;
    end

    // Report record starts and group entries to the boundary table
    wire [1:0] shift_entered = shift_words - {1'b0, shift_aligned};
    wire       start_of_group = (merge_address[3:0] == 4'd0) & (shift_offset[6:0] == 7'd0);
    wire       next_group_entered = ((merge_address[3:0] == 4'd15) & (shift_entered != 2'd0)) | ((merge_address[3:0] == 4'd14) & shift_entered[1]);

    always @(posedge clk) begin
        if (!rst_n) begin
            record_start <= 1'b0;
            group_clear <= 1'b0;
        end else begin
            record_start <= shift_accept;
            group_clear <= shift_accept & (start_of_group | next_group_entered);
        end
    end

    always @(posedge clk) begin
        record_start_word <= merge_address;
        record_start_offset <= shift_offset[6:0];
        group_clear_index <= merge_address[9:4] + {5'd0, ~start_of_group};
    end

    // Signal completion when the last word reaches the buffer's write registers
    always @(posedge clk) begin
        if (!rst_n) begin
            merge_done <= 1'b0;
            pack_done <= 1'b0;
        end else begin
            merge_done <= shift_done;
            pack_done <= merge_done;
        end
    end

endmodule
