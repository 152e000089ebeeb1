// Trigger event counter

module trc_event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [4:0]  event_select,
    input  wire [31:0] limit,
    input  wire [11:0] hit,
    input  wire        xtrig_event,
    input  wire        any_issue,
    input  wire        any_stall,
    input  wire        count_enable,
    input  wire        clear,
    output reg  [31:0] count_q,
    output wire        reached
);

    // Pick the counted event by its select code
    wire [31:0] sources = {12'd0, 1'b1, any_stall, any_issue, xtrig_event, 4'd0, hit};
    wire selected = sources[event_select];

    // Keep the distance to the limit beside the count, so that reaching the
    // limit is a zero test rather than a compare behind an adder
    reg  [31:0] remaining_q;
    wire at_limit = (remaining_q == 32'd0);
    wire near_limit = (remaining_q == 32'd1);
    assign reached = at_limit | (selected & near_limit);

    // Count up to the limit and hold there, and reload the distance while cleared
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            count_q <= 32'd0;
            remaining_q <= limit;
        end else if (count_enable && selected && !at_limit) begin
            count_q <= count_q + 32'd1;
            remaining_q <= remaining_q - 32'd1;
        end
    end

endmodule
