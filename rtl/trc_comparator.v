// Trigger comparator

module trc_comparator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [159:0] bundle,
    input  wire         enable,
    input  wire [2:0]   window,
    input  wire [63:0]  value,
    input  wire [63:0]  mask,
    output reg          hit_q
);

    // Select the 64-bit window at 16-bit steps
    wire [159:0] shifted = bundle >> {window, 4'b0000};
    wire [63:0]  selected = shifted[63:0];

    // Compare the masked bits, where window 7 never hits
    wire differs = |((selected ^ value) & mask);
    wire hit = enable & (window != 3'd7) & ~differs;

    always @(posedge clk) begin
        if (!rst_n)
            hit_q <= 1'b0;
        else
            hit_q <= hit;
    end

endmodule
