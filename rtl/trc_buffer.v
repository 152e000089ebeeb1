// Trace buffer

module trc_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         arm,
    input  wire         lane_even_valid,
    input  wire [127:0] lane_even_word,
    input  wire         lane_odd_valid,
    input  wire [127:0] lane_odd_word,
    input  wire         record_start,
    input  wire [9:0]   record_start_word,
    input  wire [6:0]   record_start_offset,
    input  wire         group_clear,
    input  wire [5:0]   group_clear_index,
    input  wire [5:0]   boundary_index,
    output wire [31:0]  boundary_entry,
    input  wire         read_request,
    input  wire [11:0]  read_address,
    output reg          read_acknowledge,
    output wire [31:0]  read_data,
    output reg  [9:0]   status_write_pointer,
    output reg          status_wrapped
);

    // Write pointer
    wire [10:0] pointer_sum = {1'b0, status_write_pointer} + {9'd0, lane_even_valid} + {9'd0, lane_odd_valid};

    always @(posedge clk) begin
        if (!rst_n || arm) begin
            status_write_pointer <= 10'd0;
            status_wrapped <= 1'b0;
        end else begin
            status_write_pointer <= pointer_sum[9:0];
            status_wrapped <= status_wrapped | pointer_sum[10];
        end
    end

    // Load the write registers beside the macros. With an odd pointer the even word goes to
    // the next row.
    reg [1:0]   write_enable;
    reg [17:0]  write_row;
    reg [255:0] write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 2'b00;
        end else begin
            write_enable <= {lane_odd_valid, lane_even_valid};
        end
    end

    always @(posedge clk) begin
        write_row <= {status_write_pointer[9:1], status_write_pointer[9:1] + {8'd0, status_write_pointer[0]}};
        write_data <= {lane_odd_word, lane_even_word};
    end

    // Readback request, held until the macro can be read
    reg       read_pending;
    reg [8:0] read_row;
    reg       read_bank;
    reg [1:0] read_slice;
    reg [7:0] read_issued;

    wire read_busy = read_pending | (|read_issued) | read_acknowledge;
    wire read_start = read_request & ~read_busy;

    // Hold a read of the row that port 0 writes at this edge for one cycle. Both ports act at the
    // falling edge, so the read would race the write.
    wire read_conflict = write_enable[read_bank] & (write_row[9*read_bank +: 9] == read_row);
    wire read_issue = read_pending & ~read_conflict;

    always @(posedge clk) begin
        if (read_start) begin
            read_row <= read_address[11:3];
            read_bank <= read_address[2];
            read_slice <= read_address[1:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else if (read_start) begin
            read_pending <= 1'b1;
        end else if (read_issue) begin
            read_pending <= 1'b0;
        end
    end

    // Macro m holds bank m[0], slice m[2:1]
    // Each select is decoded with the issue as an AND term, so that an address register that is
    // still unknown after reset gives no unknown select while nothing is issued.
    wire [7:0] read_select;

    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_read_select
            assign read_select[macro] = read_issue & ({read_slice, read_bank} == macro);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 8'd0;
        end else begin
            read_issued <= read_select;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_acknowledge <= 1'b0;
        end else if (|read_issued) begin
            read_acknowledge <= 1'b1;
        end else if (!read_request) begin
            read_acknowledge <= 1'b0;
        end
    end

    // Macros and their clock gates
    wire [1:0]   write_clock;
    wire [7:0]   read_clock;
    wire [255:0] macro_data;

    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            trc_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (write_enable[bank] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (write_clock[bank])
            );

            for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
                trc_clock_gate u_read_gate (
                    .clk         (clk),
                    .enable      (read_select[2*slice+bank] | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (read_clock[2*slice+bank])
                );

                trc_sram u_sram (
                    .clk          (clk),
                    .write_clock  (write_clock[bank]),
                    .write_enable (write_enable[bank]),
                    .write_row    (write_row[9*bank +: 9]),
                    .write_data   (write_data[128*bank+32*slice +: 32]),
                    .read_clock   (read_clock[2*slice+bank]),
                    .read_enable  (read_select[2*slice+bank]),
                    .read_row     (read_row),
                    .read_capture (read_issued[2*slice+bank]),
                    .read_data    (macro_data[32*(2*slice+bank) +: 32])
                );
            end
        end
    endgenerate

    assign read_data = macro_data[32*{read_slice, read_bank} +: 32];

    // Boundary table, one entry for each group of 16 words
    reg [63:0]  boundary_valid;
    reg [703:0] boundary_fields;

    wire [5:0]  start_group = record_start_word[9:4];
    wire [63:0] clear_mask;
    wire [63:0] start_mask;

    // Decode the group masks with the strobe as an AND term, so that an unknown index gives no
    // unknown mask while its strobe is low
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_group_mask
            assign clear_mask[entry] = group_clear & (group_clear_index == entry);
            assign start_mask[entry] = record_start & (start_group == entry);
        end
    endgenerate
    wire [63:0] set_mask = start_mask & (~boundary_valid | clear_mask);

    // A record that starts in the first word of a group both clears and sets its entry
    always @(posedge clk) begin
        if (!rst_n || arm) begin
            boundary_valid <= 64'd0;
        end else begin
            boundary_valid <= (boundary_valid & ~clear_mask) | set_mask;
        end
    end

    integer group;
    always @(posedge clk) begin
        for (group = 0; group < 64; group = group + 1) begin
            if (set_mask[group]) begin
                boundary_fields[11*group +: 11] <= {record_start_word[3:0], record_start_offset};
            end
        end
    end

    // Read one entry in the BOUNDARY register layout
    wire        entry_valid = boundary_valid[boundary_index];
    wire [10:0] entry_fields = boundary_fields[11*boundary_index +: 11] & {11{entry_valid}};

    assign boundary_entry = {entry_valid, 5'd0, boundary_index & {6{entry_valid}}, entry_fields[10:7], 9'd0, entry_fields[6:0]};

endmodule
