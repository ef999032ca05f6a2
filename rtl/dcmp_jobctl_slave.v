// AXI4-Lite slave handshakes with registered channels, one write and one read at a time.
module dcmp_jobctl_slave (
    input  wire        clk_lite,
    input  wire        lite_rst,
    input  wire        lite_port_rst,

    // AXI4-LITE PORT
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    // REGISTER ACCESS
    output reg         write_go,
    output reg  [11:0] write_address,
    output reg  [31:0] write_data,
    output reg  [3:0]  write_strobe,
    input  wire        write_error,
    output wire        read_go,
    output reg  [11:0] read_address,
    input  wire [31:0] read_data,
    input  wire        read_error
);

    localparam RESPONSE_OKAY = 2'b00;
    localparam RESPONSE_SLVERR = 2'b10;

    // WRITE CHANNELS
    // Both readies rise together once both valids are seen, so the address and
    // the data are always taken at the same edge.
    wire write_busy = s_axil_awready | write_go | s_axil_bvalid;
    wire write_take = s_axil_awready & s_axil_awvalid;

    always @(posedge clk_lite) begin
        if (lite_port_rst) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            write_go <= 1'b0;
        end
        else begin
            s_axil_awready <= ~write_busy & s_axil_awvalid & s_axil_wvalid;
            s_axil_wready <= ~write_busy & s_axil_awvalid & s_axil_wvalid;
            write_go <= write_take;
        end
    end

    always @(posedge clk_lite) begin
        if (write_take) begin
            write_address <= s_axil_awaddr;
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // WRITE RESPONSE
    always @(posedge clk_lite) begin
        if (lite_port_rst) begin
            s_axil_bvalid <= 1'b0;
        end
        else if (write_go) begin
            s_axil_bvalid <= 1'b1;
        end
        else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            s_axil_bresp <= RESPONSE_OKAY;
        end
        else if (write_go) begin
            s_axil_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end
    end

    // READ ADDRESS
    // A read waits one cycle behind a write performed in the same cycle, so it
    // returns the value after the write.
    reg read_pending;
    wire read_busy = s_axil_arready | read_pending | s_axil_rvalid;
    wire read_take = s_axil_arready & s_axil_arvalid;

    assign read_go = read_pending & ~write_go;

    always @(posedge clk_lite) begin
        if (lite_port_rst) begin
            s_axil_arready <= 1'b0;
            read_pending <= 1'b0;
        end
        else begin
            s_axil_arready <= ~read_busy & s_axil_arvalid;
            read_pending <= read_take | (read_pending & write_go);
        end
    end

    always @(posedge clk_lite) begin
        if (read_take) begin
            read_address <= s_axil_araddr;
        end
    end

    // READ DATA
    always @(posedge clk_lite) begin
        if (lite_port_rst) begin
            s_axil_rvalid <= 1'b0;
        end
        else if (read_go) begin
            s_axil_rvalid <= 1'b1;
        end
        else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= RESPONSE_OKAY;
        end
        else if (read_go) begin
            s_axil_rdata <= read_data;
            s_axil_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end
    end

endmodule
