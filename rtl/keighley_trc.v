// keighley-trc trace unit

module keighley_trc #(
    parameter NUM_COMPARATORS = 12
) (
    input  wire         clk_core,
    input  wire         clk_cfg,
    input  wire         rst_core_n,
    input  wire         rst_cfg_n,
    input  wire [159:0] core_obs,
    output wire         core_halt,
    output wire         core_trig,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire         irq,
    input  wire         xtrig_in,
    output wire         xtrig_out,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Reset synchronizers
    wire rst_core;
    wire rst_cfg;

    trc_reset_sync u_core_reset (
        .clk         (clk_core),
        .reset_pin_n (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_n       (rst_core)
    );

    trc_reset_sync u_cfg_reset (
        .clk         (clk_cfg),
        .reset_pin_n (rst_cfg_n),
        .scan_mode   (scan_mode),
        .rst_n       (rst_cfg)
    );

    // Configuration and status between the domains
    wire                          cfg_enable;
    wire                          cfg_stop_when_full;
    wire [31:0]                   cfg_cond_start;
    wire [31:0]                   cfg_cond_stop;
    wire [31:0]                   cfg_cond_halt;
    wire [31:0]                   cfg_cond_trig;
    wire [19:0]                   cfg_counter_event;
    wire [127:0]                  cfg_counter_limit;
    wire [NUM_COMPARATORS-1:0]    cfg_compare_enable;
    wire [3*NUM_COMPARATORS-1:0]  cfg_compare_window;
    wire [64*NUM_COMPARATORS-1:0] cfg_compare_value;
    wire [64*NUM_COMPARATORS-1:0] cfg_compare_mask;
    wire                          xtrig_pulse;
    wire                          core_in_reset;
    wire                          ev_trig;
    wire                          ev_done;
    wire                          ev_full;
    wire                          ev_halt;
    wire [1:0]                    status_state;
    wire                          status_halt;
    wire                          status_full;
    wire                          status_wrapped;
    wire [9:0]                    status_write_pointer;
    wire [15:0]                   status_dropped;
    wire [127:0]                  status_count;
    wire [5:0]                    boundary_index;
    wire [31:0]                   boundary_entry;
    wire                          read_request;
    wire [11:0]                   read_address;
    wire                          read_acknowledge;
    wire [31:0]                   read_data;

    // Capture
    wire [159:0] obs_trigger_q;
    wire [159:0] obs_encoder_q;

    trc_capture u_capture (
        .clk           (clk_core),
        .core_obs      (core_obs),
        .obs_trigger_q (obs_trigger_q),
        .obs_encoder_q (obs_encoder_q)
    );

    // Comparator bank on its own gated clock
    wire        compare_clock_enable;
    wire        compare_clk;
    wire [11:0] hit;

    trc_clock_gate u_compare_gate (
        .clk         (clk_core),
        .enable      (compare_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    genvar i;
    generate
        for (i = 0; i < NUM_COMPARATORS; i = i + 1) begin : g_comparator
            trc_comparator u_comparator (
                .clk    (compare_clk),
                .rst_n  (rst_core),
                .bundle (obs_trigger_q),
                .enable (cfg_compare_enable[i]),
                .window (cfg_compare_window[3*i +: 3]),
                .value  (cfg_compare_value[64*i +: 64]),
                .mask   (cfg_compare_mask[64*i +: 64]),
                .hit_q  (hit[i])
            );
        end
        if (NUM_COMPARATORS < 12) begin : g_no_comparator
            assign hit[11:NUM_COMPARATORS] = {(12-NUM_COMPARATORS){1'b0}};
        end
    endgenerate

    // Event counters
    wire       any_issue_q;
    wire       any_stall_q;
    wire       xtrig_event;
    wire       counter_enable;
    wire       counter_clear;
    wire [3:0] reached;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_counter
            trc_event_counter u_counter (
                .clk          (clk_core),
                .rst_n        (rst_core),
                .event_select (cfg_counter_event[5*j +: 5]),
                .limit        (cfg_counter_limit[32*j +: 32]),
                .hit          (hit),
                .xtrig_event  (xtrig_event),
                .any_issue    (any_issue_q),
                .any_stall    (any_stall_q),
                .count_enable (counter_enable),
                .clear        (counter_clear),
                .count_q      (status_count[32*j +: 32]),
                .reached      (reached[j])
            );
        end
    endgenerate

    // Sequencer
    wire arm;
    wire trace_valid;
    wire trace_first;
    wire trace_last;
    wire pack_full;
    wire pack_done;

    trc_sequencer u_sequencer (
        .clk                  (clk_core),
        .rst_n                (rst_core),
        .issue                (obs_trigger_q[39:32]),
        .stall                (obs_trigger_q[159:144]),
        .hit                  (hit),
        .reached              (reached),
        .xtrig_pulse          (xtrig_pulse),
        .cfg_enable           (cfg_enable),
        .cfg_cond_start       (cfg_cond_start),
        .cfg_cond_stop        (cfg_cond_stop),
        .cfg_cond_halt        (cfg_cond_halt),
        .cfg_cond_trig        (cfg_cond_trig),
        .pack_full            (pack_full),
        .pack_done            (pack_done),
        .any_issue_q          (any_issue_q),
        .any_stall_q          (any_stall_q),
        .xtrig_event          (xtrig_event),
        .counter_enable       (counter_enable),
        .counter_clear        (counter_clear),
        .compare_clock_enable (compare_clock_enable),
        .arm                  (arm),
        .trace_valid          (trace_valid),
        .trace_first          (trace_first),
        .trace_last           (trace_last),
        .core_halt_q          (core_halt),
        .core_trig_q          (core_trig),
        .ev_trig              (ev_trig),
        .ev_done              (ev_done),
        .ev_full              (ev_full),
        .ev_halt              (ev_halt),
        .status_state         (status_state),
        .status_halt          (status_halt),
        .core_in_reset        (core_in_reset)
    );

    // Encoder
    wire [247:0] record;
    wire [7:0]   record_length;
    wire         record_valid;
    wire         record_last;

    trc_encoder u_encoder (
        .clk           (clk_core),
        .rst_n         (rst_core),
        .arm           (arm),
        .obs_encoder_q (obs_encoder_q),
        .trace_valid   (trace_valid),
        .trace_first   (trace_first),
        .trace_last    (trace_last),
        .record        (record),
        .record_length (record_length),
        .record_valid  (record_valid),
        .record_last   (record_last)
    );

    // Packer
    wire         lane_even_valid;
    wire [127:0] lane_even_word;
    wire         lane_odd_valid;
    wire [127:0] lane_odd_word;
    wire         record_start;
    wire [9:0]   record_start_word;
    wire [6:0]   record_start_offset;
    wire         group_clear;
    wire [5:0]   group_clear_index;

    trc_packer u_packer (
        .clk                 (clk_core),
        .rst_n               (rst_core),
        .arm                 (arm),
        .cfg_stop_when_full  (cfg_stop_when_full),
        .record              (record),
        .record_length       (record_length),
        .record_valid        (record_valid),
        .record_last         (record_last),
        .pack_full           (pack_full),
        .pack_done           (pack_done),
        .status_dropped      (status_dropped),
        .status_full         (status_full),
        .lane_even_valid     (lane_even_valid),
        .lane_even_word      (lane_even_word),
        .lane_odd_valid      (lane_odd_valid),
        .lane_odd_word       (lane_odd_word),
        .record_start        (record_start),
        .record_start_word   (record_start_word),
        .record_start_offset (record_start_offset),
        .group_clear         (group_clear),
        .group_clear_index   (group_clear_index)
    );

    // Buffer
    trc_buffer u_buffer (
        .clk                  (clk_core),
        .rst_n                (rst_core),
        .scan_en              (scan_en),
        .arm                  (arm),
        .lane_even_valid      (lane_even_valid),
        .lane_even_word       (lane_even_word),
        .lane_odd_valid       (lane_odd_valid),
        .lane_odd_word        (lane_odd_word),
        .record_start         (record_start),
        .record_start_word    (record_start_word),
        .record_start_offset  (record_start_offset),
        .group_clear          (group_clear),
        .group_clear_index    (group_clear_index),
        .boundary_index       (boundary_index),
        .boundary_entry       (boundary_entry),
        .read_request         (read_request),
        .read_address         (read_address),
        .read_acknowledge     (read_acknowledge),
        .read_data            (read_data),
        .status_write_pointer (status_write_pointer),
        .status_wrapped       (status_wrapped)
    );

    // AXI slave and registers
    wire [13:0] reg_address;
    wire [31:0] reg_write_data;
    wire [3:0]  reg_write_strobe;
    wire        reg_write;
    wire [1:0]  reg_write_response;
    wire        reg_read;
    wire        reg_read_done;
    wire [31:0] reg_read_data;
    wire [1:0]  reg_read_response;

    trc_axi_slave u_axi_slave (
        .clk                (clk_cfg),
        .rst_n              (rst_cfg),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_write_strobe   (reg_write_strobe),
        .reg_write          (reg_write),
        .reg_write_response (reg_write_response),
        .reg_read           (reg_read),
        .reg_read_done      (reg_read_done),
        .reg_read_data      (reg_read_data),
        .reg_read_response  (reg_read_response)
    );

    trc_regs #(
        .NUM_COMPARATORS (NUM_COMPARATORS)
    ) u_regs (
        .clk                  (clk_cfg),
        .rst_n                (rst_cfg),
        .scan_en              (scan_en),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_write_strobe     (reg_write_strobe),
        .reg_write            (reg_write),
        .reg_write_response   (reg_write_response),
        .reg_read             (reg_read),
        .reg_read_done        (reg_read_done),
        .reg_read_data        (reg_read_data),
        .reg_read_response    (reg_read_response),
        .xtrig_in             (xtrig_in),
        .xtrig_out            (xtrig_out),
        .xtrig_pulse          (xtrig_pulse),
        .irq                  (irq),
        .ev_trig              (ev_trig),
        .ev_done              (ev_done),
        .ev_full              (ev_full),
        .ev_halt              (ev_halt),
        .core_in_reset        (core_in_reset),
        .status_state         (status_state),
        .status_halt          (status_halt),
        .status_full          (status_full),
        .status_wrapped       (status_wrapped),
        .status_write_pointer (status_write_pointer),
        .status_dropped       (status_dropped),
        .status_count         (status_count),
        .boundary_index       (boundary_index),
        .boundary_entry       (boundary_entry),
        .read_request         (read_request),
        .read_address         (read_address),
        .read_acknowledge     (read_acknowledge),
        .read_data            (read_data),
        .cfg_enable           (cfg_enable),
        .cfg_stop_when_full   (cfg_stop_when_full),
        .cfg_cond_start       (cfg_cond_start),
        .cfg_cond_stop        (cfg_cond_stop),
        .cfg_cond_halt        (cfg_cond_halt),
        .cfg_cond_trig        (cfg_cond_trig),
        .cfg_counter_event    (cfg_counter_event),
        .cfg_counter_limit    (cfg_counter_limit),
        .cfg_compare_enable   (cfg_compare_enable),
        .cfg_compare_window   (cfg_compare_window),
        .cfg_compare_value    (cfg_compare_value),
        .cfg_compare_mask     (cfg_compare_mask)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
