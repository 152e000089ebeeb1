// Trigger sequencer

module trc_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  issue,
    input  wire [15:0] stall,
    input  wire [11:0] hit,
    input  wire [3:0]  reached,
    input  wire        xtrig_pulse,
    input  wire        cfg_enable,
    input  wire [31:0] cfg_cond_start,
    input  wire [31:0] cfg_cond_stop,
    input  wire [31:0] cfg_cond_halt,
    input  wire [31:0] cfg_cond_trig,
    input  wire        pack_full,
    input  wire        pack_done,
    output reg         any_issue_q,
    output reg         any_stall_q,
    output wire        xtrig_event,
    output wire        counter_enable,
    output wire        counter_clear,
    output wire        compare_clock_enable,
    output reg         arm,
    output reg         trace_valid,
    output reg         trace_first,
    output reg         trace_last,
    output reg         core_halt_q,
    output reg         core_trig_q,
    output reg         ev_trig,
    output reg         ev_done,
    output reg         ev_full,
    output reg         ev_halt,
    output wire [1:0]  status_state,
    output wire        status_halt,
    output reg         core_in_reset
);

    localparam [1:0] DISABLED = 2'd0;
    localparam [1:0] ARMED = 2'd1;
    localparam [1:0] CAPTURE = 2'd2;
    localparam [1:0] DONE = 2'd3;

    reg [1:0] state_q;
    reg       flushing_q;
    reg       disable_seen_q;
    reg       halt_q;
    reg       trig_fired_q;
    reg       trig_fire_q;
    reg       xtrig_seen_q;
    reg [3:0] event_aged_q;

    // Flag the domain's reset for the configuration side
    always @(posedge clk) begin
        core_in_reset <= ~rst_n;
    end

    // Summarize the bundle beside the comparators
    always @(posedge clk) begin
        if (!rst_n) begin
            any_issue_q <= 1'b0;
            any_stall_q <= 1'b0;
        end else begin
            any_issue_q <= |issue;
            any_stall_q <= |stall;
        end
    end

    // Turn the cross-trigger pulse into a one-cycle event
    always @(posedge clk) begin
        if (!rst_n)
            xtrig_seen_q <= 1'b0;
        else
            xtrig_seen_q <= xtrig_pulse;
    end

    assign xtrig_event = xtrig_pulse & ~xtrig_seen_q;

    // Evaluate the conditions over the event vector
    wire [31:0] events = {1'b1, 6'd0, xtrig_event, 4'd0, reached, 4'd0, hit};
    wire start_holds = |(events & cfg_cond_start);
    wire stop_holds = |(events & cfg_cond_stop);
    wire halt_holds = |(events & cfg_cond_halt);
    wire trig_holds = |(events & cfg_cond_trig);

    // Decode the state, where the flush after the last traced bundle still reads CAPTURE
    wire armed = (state_q == ARMED);
    wire in_capture = (state_q == CAPTURE);
    wire capturing = in_capture & ~flushing_q;

    // Judge halt and trigger on bundles of an armed or running capture
    wire active = (armed & cfg_enable) | capturing;
    wire trig_fire = active & trig_holds & ~trig_fired_q;

    // Choose the next state and the flags of the bundle
    reg [1:0] state_next;
    reg       flushing_next;
    reg       traced;
    reg       first;
    reg       last;

    always @(*) begin
        state_next = state_q;
        flushing_next = flushing_q;
        traced = 1'b0;
        first = 1'b0;
        last = 1'b0;
        case (state_q)
            DISABLED: begin
                if (cfg_enable)
                    state_next = ARMED;
            end
            ARMED: begin
                if (!cfg_enable) begin
                    state_next = DISABLED;
                end else if (start_holds) begin
                    state_next = CAPTURE;
                    flushing_next = stop_holds;
                    traced = 1'b1;
                    first = 1'b1;
                    last = stop_holds;
                end
            end
            CAPTURE: begin
                if (pack_done) begin
                    state_next = (cfg_enable && !disable_seen_q) ? DONE : DISABLED;
                    flushing_next = 1'b0;
                end else if (!flushing_q) begin
                    flushing_next = pack_full | stop_holds | ~cfg_enable;
                    traced = ~pack_full;
                    last = ~pack_full & (stop_holds | ~cfg_enable);
                end
            end
            DONE: begin
                if (!cfg_enable)
                    state_next = DISABLED;
            end
        endcase
    end

    // Decode the way to DISABLED apart from the conditions, since it
    // clears the counters and must not wait for them
    wire going_disabled = (~in_capture & ~cfg_enable) | (in_capture & pack_done & (~cfg_enable | disable_seen_q));

    // Register the state, the flush and the halt and trigger flags
    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= DISABLED;
            flushing_q <= 1'b0;
            disable_seen_q <= 1'b0;
            halt_q <= 1'b0;
            trig_fired_q <= 1'b0;
            trig_fire_q <= 1'b0;
        end else begin
            state_q <= state_next;
            flushing_q <= flushing_next;
            disable_seen_q <= in_capture & (disable_seen_q | ~cfg_enable);
            halt_q <= ~going_disabled & (halt_q | (active & halt_holds));
            trig_fired_q <= ~going_disabled & (trig_fired_q | trig_fire);
            trig_fire_q <= trig_fire;
        end
    end

    // Register the trace flags and the arm pulse for cycle 3
    always @(posedge clk) begin
        if (!rst_n) begin
            arm <= 1'b0;
            trace_valid <= 1'b0;
            trace_first <= 1'b0;
            trace_last <= 1'b0;
        end else begin
            arm <= (state_q == DISABLED) & cfg_enable;
            trace_valid <= traced;
            trace_first <= first;
            trace_last <= last;
        end
    end

    // Drive the core's halt and trigger from flops
    always @(posedge clk) begin
        if (!rst_n) begin
            core_halt_q <= 1'b0;
            core_trig_q <= 1'b0;
        end else begin
            core_halt_q <= halt_q;
            core_trig_q <= trig_fire_q;
        end
    end

    // Hold each event for the configuration side exactly two cycles
    wire done_rise = in_capture & pack_done & cfg_enable & ~disable_seen_q;
    wire halt_rise = halt_q & ~core_halt_q;
    wire [3:0] event_rise = {halt_rise, pack_full, done_rise, trig_fire_q};
    wire [3:0] event_now = {ev_halt, ev_full, ev_done, ev_trig};

    always @(posedge clk) begin
        if (!rst_n) begin
            {ev_halt, ev_full, ev_done, ev_trig} <= 4'd0;
            event_aged_q <= 4'd0;
        end else begin
            {ev_halt, ev_full, ev_done, ev_trig} <= event_rise | (event_now & ~event_aged_q);
            event_aged_q <= event_now & ~event_aged_q;
        end
    end

    // Count while armed or capturing, clear on the way to DISABLED
    assign counter_enable = armed | capturing;
    assign counter_clear = going_disabled;

    // Keep the hit registers running while enabled, armed or in reset
    assign compare_clock_enable = cfg_enable | counter_enable | ~rst_n;

    assign status_state = state_q;
    assign status_halt = core_halt_q;

endmodule
