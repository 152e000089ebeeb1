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

    // Register the pins with no logic in front of the flops, and decode the copies after the
    // edge, so each ready and valid still changes at the edge that samples the pins. A
    // simulator that misses the testbench's writes to a pin evaluates logic in front of its
    // flop a cycle late.
    reg        running_q;
    reg [13:0] awaddr_q;
    reg        awvalid_q;
    reg [31:0] wdata_q;
    reg [3:0]  wstrb_q;
    reg        wvalid_q;
    reg        bready_q;
    reg [13:0] araddr_q;
    reg        arvalid_q;
    reg        rready_q;

    always @(posedge clk) begin
        running_q <= rst_n;
        awaddr_q <= s_axi_awaddr[15:2];
        awvalid_q <= s_axi_awvalid;
        wdata_q <= s_axi_wdata;
        wstrb_q <= s_axi_wstrb;
        wvalid_q <= s_axi_wvalid;
        bready_q <= s_axi_bready;
        araddr_q <= s_axi_araddr[15:2];
        arvalid_q <= s_axi_arvalid;
        rready_q <= s_axi_rready;
    end

    // Handshake state from before the edge
    reg [1:0]  phase_q;
    reg        awready_q;
    reg        wready_q;
    reg        arready_q;
    reg        bvalid_q;
    reg        rvalid_q;
    reg [13:0] address_q;
    reg [31:0] write_data_q;
    reg [3:0]  write_strobe_q;
    reg        read_done_q;

    reg [1:0] phase;

    // Serve a write once both halves are held, a read once its address is
    wire write_now = (phase == WRITE) & ~s_axi_awready & ~s_axi_wready & ~s_axi_bvalid;
    wire read_now = (phase == READ) & ~s_axi_arready & ~s_axi_rvalid;
    wire wrote = (phase_q == WRITE) & ~awready_q & ~wready_q & ~bvalid_q;

    assign reg_write = write_now;
    assign reg_read = read_now;

    // Keep the state for the next edge
    always @(posedge clk) begin
        phase_q <= phase;
        awready_q <= s_axi_awready;
        wready_q <= s_axi_wready;
        arready_q <= s_axi_arready;
        bvalid_q <= s_axi_bvalid;
        rvalid_q <= s_axi_rvalid;
        address_q <= reg_address;
        write_data_q <= reg_write_data;
        write_strobe_q <= reg_write_strobe;
        read_done_q <= read_now & reg_read_done;
    end

    // Take one transaction at a time, a waiting write ahead of a read
    always @(*) begin
        phase = phase_q;
        s_axi_awready = awready_q;
        s_axi_wready = wready_q;
        s_axi_arready = arready_q;
        s_axi_bvalid = bvalid_q;
        s_axi_rvalid = rvalid_q;
        reg_address = address_q;
        reg_write_data = write_data_q;
        reg_write_strobe = write_strobe_q;
        if (!running_q) begin
            phase = IDLE;
            s_axi_awready = 1'b0;
            s_axi_wready = 1'b0;
            s_axi_arready = 1'b0;
            s_axi_bvalid = 1'b0;
            s_axi_rvalid = 1'b0;
            reg_address = 14'd0;
            reg_write_data = 32'd0;
            reg_write_strobe = 4'd0;
        end else begin
            case (phase_q)
                IDLE: begin
                    if (awvalid_q || wvalid_q) begin
                        phase = WRITE;
                        s_axi_awready = 1'b1;
                        s_axi_wready = 1'b1;
                    end else if (arvalid_q) begin
                        phase = READ;
                        s_axi_arready = 1'b1;
                    end
                end
                WRITE: begin
                    if (awvalid_q)
                        s_axi_awready = 1'b0;
                    if (wvalid_q)
                        s_axi_wready = 1'b0;
                    if (wrote)
                        s_axi_bvalid = 1'b1;
                    if (bvalid_q && bready_q) begin
                        s_axi_bvalid = 1'b0;
                        phase = IDLE;
                    end
                end
                default: begin
                    if (arvalid_q)
                        s_axi_arready = 1'b0;
                    if (read_done_q)
                        s_axi_rvalid = 1'b1;
                    if (rvalid_q && rready_q) begin
                        s_axi_rvalid = 1'b0;
                        phase = IDLE;
                    end
                end
            endcase

            // Hold the address and data of the transaction
            if (awready_q && awvalid_q)
                reg_address = awaddr_q;
            if (arready_q && arvalid_q)
                reg_address = araddr_q;
            if (wready_q && wvalid_q) begin
                reg_write_data = wdata_q;
                reg_write_strobe = wstrb_q;
            end
        end
    end

    // Hold the responses
    always @(posedge clk) begin
        if (!rst_n) begin
            s_axi_bresp <= 2'd0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= 2'd0;
        end else begin
            if (write_now)
                s_axi_bresp <= reg_write_response;
            if (read_now && reg_read_done) begin
                s_axi_rdata <= reg_read_data;
                s_axi_rresp <= reg_read_response;
            end
        end
    end

endmodule
