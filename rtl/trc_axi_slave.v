// AXI4-Lite slave

module trc_axi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [13:0] reg_address,
    output reg  [31:0] reg_write_data,
    output reg  [3:0]  reg_write_strobe,
    output wire        reg_write,
    input  wire [1:0]  reg_write_response,
    output wire        reg_read,
    input  wire        reg_read_done,
    input  wire [31:0] reg_read_data,
    input  wire [1:0]  reg_read_response
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WRITE = 2'd1;
    localparam [1:0] READ = 2'd2;

    reg [1:0] phase_q;

    // Serve a write once both halves are held, a read once its address is
    wire write_now = (phase_q == WRITE) & ~s_axi_awready & ~s_axi_wready & ~s_axi_bvalid;
    wire read_now = (phase_q == READ) & ~s_axi_arready & ~s_axi_rvalid;

    assign reg_write = write_now;
    assign reg_read = read_now;

    // Take one transaction at a time, a waiting write ahead of a read
    always @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            case (phase_q)
                IDLE: begin
                    if (s_axi_awvalid || s_axi_wvalid) begin
                        phase_q <= WRITE;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end else if (s_axi_arvalid) begin
                        phase_q <= READ;
                        s_axi_arready <= 1'b1;
                    end
                end
                WRITE: begin
                    if (s_axi_awvalid)
                        s_axi_awready <= 1'b0;
                    if (s_axi_wvalid)
                        s_axi_wready <= 1'b0;
                    if (write_now)
                        s_axi_bvalid <= 1'b1;
                    if (s_axi_bvalid && s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        phase_q <= IDLE;
                    end
                end
                default: begin
                    if (s_axi_arvalid)
                        s_axi_arready <= 1'b0;
                    if (read_now && reg_read_done)
                        s_axi_rvalid <= 1'b1;
                    if (s_axi_rvalid && s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        phase_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the address, data and responses of the transaction
    always @(posedge clk) begin
        if (!rst_n) begin
            reg_address <= 14'd0;
            reg_write_data <= 32'd0;
            reg_write_strobe <= 4'd0;
            s_axi_bresp <= 2'd0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= 2'd0;
        end else begin
            if (s_axi_awready && s_axi_awvalid)
                reg_address <= s_axi_awaddr[15:2];
            if (s_axi_arready && s_axi_arvalid)
                reg_address <= s_axi_araddr[15:2];
            if (s_axi_wready && s_axi_wvalid) begin
                reg_write_data <= s_axi_wdata;
                reg_write_strobe <= s_axi_wstrb;
            end
            if (write_now)
                s_axi_bresp <= reg_write_response;
            if (read_now && reg_read_done) begin
                s_axi_rdata <= reg_read_data;
                s_axi_rresp <= reg_read_response;
            end
        end
    end

endmodule
