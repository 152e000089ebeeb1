// Trace record encoder

module trc_encoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         arm,
    input  wire [159:0] obs_encoder_q,
    input  wire         trace_valid,
    input  wire         trace_first,
    input  wire         trace_last,
    output reg  [247:0] record,
    output reg  [7:0]   record_length,
    output reg          record_valid,
    output reg          record_last
);

    // Bundle fields
    wire [31:0] bundle_pc = obs_encoder_q[31:0];
    wire [7:0]  bundle_issue = obs_encoder_q[39:32];
    wire [7:0]  bundle_retire = obs_encoder_q[47:40];
    wire [95:0] bundle_opclass = obs_encoder_q[143:48];
    wire [15:0] bundle_stall = obs_encoder_q[159:144];

    // Rank of each slot among the issuing slots
    wire [1:0] issue_pair0 = bundle_issue[0] + bundle_issue[1];
    wire [1:0] issue_pair1 = bundle_issue[2] + bundle_issue[3];
    wire [1:0] issue_pair2 = bundle_issue[4] + bundle_issue[5];
    wire [1:0] issue_pair3 = bundle_issue[6] + bundle_issue[7];
    wire [2:0] issue_low_half = issue_pair0 + issue_pair1;
    wire [2:0] issue_high_half = issue_pair2 + issue_pair3;

    wire [2:0] slot_rank [0:7];
    assign slot_rank[0] = 3'd0;
    assign slot_rank[1] = {2'b00, bundle_issue[0]};
    assign slot_rank[2] = {1'b0, issue_pair0};
    assign slot_rank[3] = issue_pair0 + bundle_issue[2];
    assign slot_rank[4] = issue_low_half;
    assign slot_rank[5] = issue_low_half + bundle_issue[4];
    assign slot_rank[6] = issue_low_half + issue_pair2;
    assign slot_rank[7] = issue_low_half + issue_pair2 + bundle_issue[6];

    wire [3:0] issue_count = issue_low_half + issue_high_half;

    wire bundle_quiet = ~|{bundle_issue, bundle_retire};

    // First stage: slot ranks and fold test against the bundle before it
    reg [31:0] first_pc;
    reg [7:0]  first_issue;
    reg [7:0]  first_retire;
    reg [15:0] first_stall;
    reg [95:0] first_opclass;
    reg [23:0] first_rank;
    reg [3:0]  first_count;
    reg        first_stalled;
    reg        first_quiet;
    reg        first_repeat;

    always @(posedge clk) begin
        first_pc <= bundle_pc;
        first_issue <= bundle_issue;
        first_retire <= bundle_retire;
        first_stall <= bundle_stall;
        first_opclass <= bundle_opclass;
        first_rank <= {slot_rank[7], slot_rank[6], slot_rank[5], slot_rank[4], slot_rank[3], slot_rank[2], slot_rank[1], slot_rank[0]};
        first_count <= issue_count;
        first_stalled <= |bundle_stall;
        first_quiet <= bundle_quiet;
        first_repeat <= bundle_quiet & first_quiet & (bundle_pc == first_pc) & (bundle_stall == first_stall);
    end

    // Compact the operation classes of the issuing slots
    reg [95:0] compact_opclass;
    integer slot;
    integer position;
    always @(*) begin
        compact_opclass = 96'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            for (position = 0; position <= slot; position = position + 1) begin
                if (first_issue[slot] && first_rank[3*slot +: 3] == position[2:0]) begin
                    compact_opclass[12*position +: 12] = compact_opclass[12*position +: 12] | first_opclass[12*slot +: 12];
                end
            end
        end
    end

    // Place the stall reason after the last operation class
    reg [111:0] placed_stall;
    integer count;
    always @(*) begin
        placed_stall = 112'd0;
        for (count = 0; count <= 8; count = count + 1) begin
            if (first_count == count[3:0]) begin
                placed_stall[12*count +: 16] = first_stall;
            end
        end
    end

    wire [6:0] opclass_length = {first_count, 3'b000} + {1'b0, first_count, 2'b00};
    wire [7:0] body_length = 8'd48 + {1'b0, opclass_length} + {3'b000, first_stalled, 4'b0000};

    // Second stage: record body from the program counter up
    reg [159:0] body;
    reg [7:0]   body_bits;
    reg         body_stalled;
    reg         body_repeat;

    always @(posedge clk) begin
        body <= {placed_stall | {16'd0, compact_opclass}, first_retire, first_issue, first_pc};
        body_bits <= body_length;
        body_stalled <= first_stalled;
        body_repeat <= first_repeat;
    end

    // Time of the bundle in the second stage registers, three cycles behind the cycle counter
    reg [47:0] bundle_time;
    reg        time_aligned;

    // Count in 12-bit segments with registered carries. A segment moves only when the one below
    // wraps, so its all-ones flag, one cycle late, is never read in the cycle that it is stale.
    reg [2:0] segment_full;

    always @(posedge clk) begin
        segment_full[0] <= (bundle_time[11:0] == 12'hFFE);
        segment_full[1] <= &bundle_time[23:12];
        segment_full[2] <= &bundle_time[35:24];
    end

    wire [2:0] segment_carry = {&segment_full[2:0], &segment_full[1:0], segment_full[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            bundle_time <= 48'hFFFF_FFFF_FFFD;
            time_aligned <= 1'b0;
        end else begin
            bundle_time[11:0] <= bundle_time[11:0] + 12'd1;
            bundle_time[23:12] <= bundle_time[23:12] + {11'd0, segment_carry[0]};
            bundle_time[35:24] <= bundle_time[35:24] + {11'd0, segment_carry[1]};
            bundle_time[47:36] <= bundle_time[47:36] + {11'd0, segment_carry[2]};
            time_aligned <= segment_full[0];
        end
    end

    // Fold a repeated quiet bundle. The first traced bundle is never folded, so whether the
    // bundle before it was traced needs no test.
    wire timestamp = trace_first | trace_last | time_aligned;
    wire folded = body_repeat & ~timestamp;
    wire emit = trace_valid & ~folded;

    // Cycles since the last record
    reg [12:0] delta;

    always @(posedge clk) begin
        if (emit) begin
            delta <= 13'd1;
        end else begin
            delta <= delta + 13'd1;
        end
    end

    // Leave the delta field out of the first record after arming, because the delta counter
    // has run freely since the last capture.
    wire delta_unit = (delta == 13'd1);
    wire delta_byte = (delta[12:8] == 5'd0);
    wire delta_absent = trace_first | delta_unit;
    wire [1:0] delta_size = delta_absent ? 2'd0 : delta_byte ? 2'd1 : 2'd2;

    // Place the timestamp after the delta field
    wire [47:0] stamp = bundle_time & {48{timestamp}};
    reg [63:0] prefix;

    always @(*) begin
        case (delta_size)
            2'd1: prefix = {8'd0, stamp, delta[7:0]};
            2'd2: prefix = {stamp, 3'd0, delta};
            default: prefix = {16'd0, stamp};
        endcase
    end

    wire [6:0] prefix_length = {2'b00, delta_size, 3'b000} + {1'b0, timestamp, timestamp, 4'b0000};

    // Third stage: header, prefix, body and the parts of the length
    // Register the body shift as one-hot selects and sum the length in the output stage.
    // delta_size already steers the 64-bit prefix, and a decoder or an adder behind it would
    // make the longest path of the encoder.
    reg [7:0]   header_q;
    reg [63:0]  prefix_q;
    reg [6:0]   prefix_length_q;
    reg [2:0]   delta_shift_q;
    reg         stamp_shift_q;
    reg [159:0] body_q;
    reg [7:0]   body_bits_q;
    reg         valid_q;
    reg         last_q;

    always @(posedge clk) begin
        header_q <= {2'b01, trace_last, trace_first, body_stalled, timestamp, delta_size};
        prefix_q <= prefix;
        prefix_length_q <= prefix_length;
        delta_shift_q <= {delta_size == 2'd2, delta_size == 2'd1, delta_size == 2'd0};
        stamp_shift_q <= timestamp;
        body_q <= body;
        body_bits_q <= body_bits;
        last_q <= trace_last;
    end

    always @(posedge clk) begin
        if (!rst_n || arm) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= emit;
        end
    end

    // Shift the body past the delta field, then past the timestamp
    wire [175:0] delta_placed_body = ({16'd0, body_q} & {176{delta_shift_q[0]}})
        | ({8'd0, body_q, 8'd0} & {176{delta_shift_q[1]}})
        | ({body_q, 16'd0} & {176{delta_shift_q[2]}});
    wire [223:0] placed_body = stamp_shift_q ? {delta_placed_body, 48'd0} : {48'd0, delta_placed_body};

    // Output stage
    always @(posedge clk) begin
        record <= {16'd0, placed_body | {160'd0, prefix_q}, header_q};
        record_length <= 8'd8 + {1'b0, prefix_length_q} + body_bits_q;
        record_last <= last_q;
    end

    always @(posedge clk) begin
        if (!rst_n || arm) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= valid_q;
        end
    end

endmodule
