// =============================================================================
// iqc_axi_regs.sv : AXI4-Lite slave and register interface
// =============================================================================

module iqc_axi_regs (
    input  logic         axi_aclk,
    input  logic         axi_rst_n,

    // AXI4-Lite slave
    input  logic [15:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [15:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic         irq,

    // Request path to the core
    output logic         axi_up,
    input  logic         core_up,
    output logic         host_request,
    output logic         host_write,
    output logic [10:0]  host_address,
    output logic [31:0]  host_write_data,
    output logic [3:0]   host_write_strobe,
    input  logic         host_acknowledge,
    input  logic [31:0]  host_read_data,
    input  logic [1:0]   host_response,
    input  logic         core_irq
);

    localparam logic [31:0] ID_VALUE = 32'h5149_4301;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    typedef enum logic [2:0] {
        IDLE,
        ACCEPT,
        DECODE,
        CORE_WAIT,
        RESPOND
    } state_t;

    state_t      state;
    logic        last_write;
    logic [15:0] address;
    logic        address_core;
    logic        address_id;

    // Address decode
    assign address_id   = (address[15:2] == 14'd0);
    assign address_core = ((address[15:12] == 4'h0) && (address[11:2] <= 10'h017) && !address_id) ||
                          (address[15:11] == 5'b00010);

    // Own reset seen by the core
    always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_up <= 1'b0;
            irq    <= 1'b0;
        end else begin
            axi_up <= 1'b1;
            irq    <= core_irq && core_up;
        end
    end

    // Transaction sequence
    always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state             <= IDLE;
            last_write        <= 1'b0;
            address           <= '0;
            host_request      <= 1'b0;
            host_write        <= 1'b0;
            host_address      <= '0;
            host_write_data   <= '0;
            host_write_strobe <= '0;
            s_axi_awready     <= 1'b0;
            s_axi_wready      <= 1'b0;
            s_axi_arready     <= 1'b0;
            s_axi_bvalid      <= 1'b0;
            s_axi_bresp       <= RESP_OKAY;
            s_axi_rvalid      <= 1'b0;
            s_axi_rresp       <= RESP_OKAY;
            s_axi_rdata       <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (s_axi_awvalid && s_axi_wvalid && (!s_axi_arvalid || !last_write)) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready  <= 1'b1;
                        host_write    <= 1'b1;
                        last_write    <= 1'b1;
                        state         <= ACCEPT;
                    end else if (s_axi_arvalid) begin
                        s_axi_arready <= 1'b1;
                        host_write    <= 1'b0;
                        last_write    <= 1'b0;
                        state         <= ACCEPT;
                    end
                end

                ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready  <= 1'b0;
                    s_axi_arready <= 1'b0;
                    if (host_write) begin
                        address           <= s_axi_awaddr;
                        host_write_data   <= s_axi_wdata;
                        host_write_strobe <= s_axi_wstrb;
                    end else begin
                        address           <= s_axi_araddr;
                        host_write_strobe <= 4'h0;
                    end
                    state <= DECODE;
                end

                DECODE: begin
                    s_axi_rdata <= '0;
                    if (!address_core) begin
                        s_axi_bresp <= address_id ? RESP_OKAY : RESP_DECERR;
                        s_axi_rresp <= address_id ? RESP_OKAY : RESP_DECERR;
                        s_axi_rdata <= address_id ? ID_VALUE : 32'h0;
                        s_axi_bvalid <= host_write;
                        s_axi_rvalid <= !host_write;
                        state        <= RESPOND;
                    end else if (!core_up) begin
                        s_axi_bresp  <= RESP_SLVERR;
                        s_axi_rresp  <= RESP_SLVERR;
                        s_axi_bvalid <= host_write;
                        s_axi_rvalid <= !host_write;
                        state        <= RESPOND;
                    end else if (!host_acknowledge) begin
                        host_request <= 1'b1;
                        host_address <= address[12:2];
                        state        <= CORE_WAIT;
                    end
                end

                // A core that enters reset while the request is pending ends it with SLVERR
                CORE_WAIT: begin
                    if (!core_up || host_acknowledge) begin
                        host_request <= 1'b0;
                        s_axi_bresp  <= core_up ? host_response : RESP_SLVERR;
                        s_axi_rresp  <= core_up ? host_response : RESP_SLVERR;
                        s_axi_rdata  <= core_up ? host_read_data : 32'h0;
                        s_axi_bvalid <= host_write;
                        s_axi_rvalid <= !host_write;
                        state        <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (s_axi_bvalid && s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state        <= IDLE;
                    end
                    if (s_axi_rvalid && s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state        <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
