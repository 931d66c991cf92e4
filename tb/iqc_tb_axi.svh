// =============================================================================
// iqc_tb_axi.svh : AXI4-Lite master and register-port checks
// =============================================================================

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CONTROL     = 16'h0004;
  localparam logic [15:0] A_THRESHOLD   = 16'h0008;
  localparam logic [15:0] A_COMMAND     = 16'h000C;
  localparam logic [15:0] A_COMMIT      = 16'h0010;
  localparam logic [15:0] A_STATUS      = 16'h0014;
  localparam logic [15:0] A_IRQ_STATUS  = 16'h0018;
  localparam logic [15:0] A_IRQ_ENABLE  = 16'h001C;
  localparam logic [15:0] A_FIT_FAIL    = 16'h0020;
  localparam logic [15:0] A_DROPS       = 16'h0030;
  localparam logic [15:0] A_ROUNDS      = 16'h0040;
  localparam logic [15:0] A_TERM_SELECT = 16'h0050;
  localparam logic [15:0] A_TERM_LOW    = 16'h0054;
  localparam logic [15:0] A_TERM_HIGH   = 16'h0058;
  localparam logic [15:0] A_INFO        = 16'h005C;
  localparam logic [15:0] A_COEF        = 16'h1000;

  localparam logic [31:0] ID_VALUE      = 32'h5149_4301;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_DECERR  = 3;
  localparam int RESP_DROPPED = 4;
  localparam int RESP_ANY     = 5;

  localparam int AXI_TIMEOUT  = 4000;

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      1:            return "EXOKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_DECERR:  return "DECERR";
      RESP_DROPPED: return "dropped";
      default:      return "any";
    endcase
  endfunction

  // ===========================================================================
  // Master
  // ===========================================================================
  bit     axi_lock        = 1'b0;
  bit     axi_hold        = 1'b0;
  bit     axi_jitter      = 1'b0;
  longint axi_issue_cycle = 0;
  longint axi_done_cycle  = 0;

  // One process drives the bus. Callers post a request and wait, which
  // keeps the simulator from copying the bus sequence into every caller.
  bit          req_pending = 1'b0;
  bit          req_write   = 1'b0;
  logic [15:0] req_addr    = '0;
  logic [31:0] req_data    = '0;
  logic [3:0]  req_strb    = '0;
  logic [31:0] rsp_data    = '0;
  int          rsp_resp    = 0;

  // Master outputs change on the falling clk edge only. A process that
  // drives them on the rising edge races every sampler of that edge, and
  // the two-state simulator lets the samplers see the new value.
  task automatic axi_drop_all();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic axi_transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [31:0] read_data, output int resp);
    while (axi_lock || axi_hold) @(posedge axi_aclk);
    axi_lock    = 1'b1;
    req_write   = write;
    req_addr    = addr;
    req_data    = data;
    req_strb    = strb;
    req_pending = 1'b1;
    while (req_pending) @(posedge clk);
    read_data = rsp_data;
    resp      = rsp_resp;
    axi_lock  = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output int resp);
    logic [31:0] unused;
    axi_transfer(1'b1, addr, data, strb, unused, resp);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    axi_transfer(1'b0, addr, 32'h0, 4'h0, data, resp);
  endtask

  initial begin : axi_server
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit answered;
    bit timed_out;
    int count;
    int w_delay;
    int b_delay;
    forever begin
      @(posedge axi_aclk);
      if (req_pending && !axi_hold) begin
        w_done   = 1'b0;
        count    = 0;
        w_delay  = axi_jitter ? rand_range(0, 2) : 0;
        b_delay  = axi_jitter ? rand_range(0, 3) : 0;
        rsp_resp = RESP_DROPPED;
        rsp_data = 'x;
        axi_issue_cycle = cycle;

        // Request
        @(negedge clk);
        if (!axi_hold) begin
          if (req_write) begin
            s_axi_awaddr  = req_addr;
            s_axi_awvalid = 1'b1;
            s_axi_wdata   = req_data;
            s_axi_wstrb   = req_strb;
            s_axi_wvalid  = (w_delay == 0);
            s_axi_bready  = (b_delay == 0);
          end else begin
            s_axi_araddr  = req_addr;
            s_axi_arvalid = 1'b1;
            s_axi_rready  = (b_delay == 0);
          end
        end

        // Handshakes seen on the rising edge, answered on the falling one
        while (!axi_hold) begin
          @(posedge axi_aclk);
          count++;
          axi_done_cycle = cycle;
          if (axi_hold) break;
          aw_taken  = s_axi_awvalid && s_axi_awready === 1'b1;
          w_taken   = s_axi_wvalid && s_axi_wready === 1'b1;
          ar_taken  = s_axi_arvalid && s_axi_arready === 1'b1;
          answered  = 1'b0;
          if (req_write && s_axi_bvalid === 1'b1 && s_axi_bready) begin
            rsp_resp = s_axi_bresp;
            answered = 1'b1;
          end
          if (!req_write && s_axi_rvalid === 1'b1 && s_axi_rready) begin
            rsp_resp = s_axi_rresp;
            rsp_data = s_axi_rdata;
            answered = 1'b1;
          end
          timed_out = !answered && count > AXI_TIMEOUT;

          @(negedge clk);
          if (axi_hold) break;
          if (aw_taken) s_axi_awvalid = 1'b0;
          if (ar_taken) s_axi_arvalid = 1'b0;
          if (w_taken) begin
            w_done       = 1'b1;
            s_axi_wvalid = 1'b0;
          end
          if (answered) begin
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
            break;
          end
          if (timed_out) begin
            fail($sformatf("%s 0x%04h got no response", req_write ? "write to" : "read of", req_addr));
            axi_drop_all();
            break;
          end
          if (req_write && !w_done && !s_axi_wvalid && count >= w_delay) s_axi_wvalid = 1'b1;
          if (req_write && !s_axi_bready && count >= b_delay) s_axi_bready = 1'b1;
          if (!req_write && !s_axi_rready && count >= b_delay) s_axi_rready = 1'b1;
        end
        req_pending = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Checked accesses
  // ===========================================================================
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input int expected = RESP_OKAY, input logic [3:0] strb = 4'hF);
    int resp;
    axi_write(addr, data, strb, resp);
    if (expected != RESP_ANY && resp != expected)
      fail($sformatf("write 0x%08h to 0x%04h answered %s, expected %s",
                     data, addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data,
                          input int expected = RESP_OKAY);
    int resp;
    axi_read(addr, data, resp);
    if (expected != RESP_ANY && resp != expected)
      fail($sformatf("read of 0x%04h answered %s, expected %s",
                     addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value,
                            input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, addr, data, value, mask));
  endtask

  function automatic logic [15:0] coef_address(int macro, int ch, int gain, int word);
    return A_COEF + 16'(1024 * macro) + 16'(4 * ((ch << 6) | (gain << 2) | word));
  endfunction

  // ===========================================================================
  // Port checks
  // ===========================================================================
  // axi_port[k] holds axi_aresetn as sampled at register edge k. A slave
  // output seen at edge p shows the state after edge p-1, which is a reset
  // edge when the port was low at edge p-3 (two synchronizer stages).
  bit          axi_port [0:15];
  int          aw_count = 0;
  int          w_count  = 0;
  int          b_count  = 0;
  int          ar_count = 0;
  int          r_count  = 0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp  = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [1:0]  last_rresp  = '0;
  logic [31:0] last_rdata  = '0;
  int          axi_live_edges = 0;

  initial for (int k = 0; k < 16; k++) axi_port[k] = 1'b0;

  function automatic bit axi_port_at(longint moment);
    if (moment < 0) return 1'b0;
    return axi_port[moment % 16];
  endfunction

  always @(posedge axi_aclk) begin : axi_checks
    longint p;
    bit     quiet;
    bit     settled;
    p = axi_cycle;
    axi_port[p % 16] = axi_aresetn;
    quiet   = !axi_port_at(p - 3);
    settled = axi_port_at(p - 3) && axi_port_at(p - 2);

    if (quiet) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0)
        if (axi_live_edges > 0)
          fail("register interface accepts or answers while in reset");
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      axi_live_edges = 0;
    end else begin
      axi_live_edges++;
    end

    if (settled && axi_live_edges > 1) begin
      // No unknown control output
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("unknown value on a register-interface control output");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("unknown write response");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail("unknown read data or response");

      // Responses held until taken
      if (last_bvalid && !last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
        fail("write response dropped or changed before bready");
      if (last_rvalid && !last_rready &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
        fail("read response dropped or changed before rready");

      // Responses only to requests
      if (s_axi_bvalid === 1'b1 && (b_count >= aw_count || b_count >= w_count))
        fail("write response without a write address and data");
      if (s_axi_rvalid === 1'b1 && r_count >= ar_count)
        fail("read response without a read address");
    end

    if (s_axi_awvalid && s_axi_awready === 1'b1) aw_count++;
    if (s_axi_wvalid  && s_axi_wready  === 1'b1) w_count++;
    if (s_axi_arvalid && s_axi_arready === 1'b1) ar_count++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) b_count++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) r_count++;
    if (ar_count - r_count > 1 || aw_count - b_count > 1)
      fail("register interface took a second request before answering the first");

    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rresp  = s_axi_rresp;
    last_rdata  = s_axi_rdata;
  end
