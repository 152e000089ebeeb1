// Reset synchronizer

module trc_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg first_q;
    reg second_q;

    // Pass the pin through two flops of the domain's clock
    always @(posedge clk) begin
        first_q <= reset_pin_n;
        second_q <= first_q;
    end

    // Bypass the flops in scan mode
    assign rst_n = scan_mode ? reset_pin_n : second_q;

endmodule
