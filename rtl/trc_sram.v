// SRAM macro wrapper

module trc_sram (
    input  wire        clk,
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [8:0]  write_row,
    input  wire [31:0] write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [8:0]  read_row,
    input  wire        read_capture,
    output reg  [31:0] read_data
);

    wire [31:0] macro_read_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clock),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_row),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clock),
        .csb1   (~read_enable),
        .addr1  (read_row),
        .dout1  (macro_read_data)
    );

    // Register the read data beside the macro
    always @(posedge clk) begin
        if (read_capture) begin
            read_data <= macro_read_data;
        end
    end

endmodule
