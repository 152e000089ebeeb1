// Observation bus capture

module trc_capture (
    input  wire                  clk,
    input  wire [159:0]          core_obs,
    (* keep *) output reg [159:0] obs_trigger_q,
    (* keep *) output reg [159:0] obs_encoder_q
);

    // Load both copies straight from the pins, with no clear in the input
    // path. Every stage behind them is cleared while the domain is in reset
    // and ignores the bundle. The keep attribute stops synthesis from
    // joining the two equal copies.
    always @(posedge clk) begin
        obs_trigger_q <= core_obs;
        obs_encoder_q <= core_obs;
    end

endmodule
