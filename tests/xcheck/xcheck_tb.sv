// =============================================================================
// xcheck_tb.sv : control outputs known from reset on
// =============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime PERIOD      = 6.4ns;
  localparam realtime AXI_PERIOD  = 10ns;
  localparam int      RUN_CYCLES  = 3000;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2) clk = ~clk;
  always #(AXI_PERIOD / 2) axi_aclk = ~axi_aclk;

  // Reset is held for reset_cycles clock cycles; every control output must
  // be 0 or 1 from check_from cycles after reset is asserted.
  int reset_cycles = 16;
  int check_from   = 4;

  // ===========================================================================
  // Design
  // ===========================================================================

`ifdef TOP_LEVEL
  logic [3:0]  rx_valid = '0;
  logic [11:0] rx_i [4] = '{default: '0};
  logic [11:0] rx_q [4] = '{default: '0};
  logic [3:0]  rx_gain [4] = '{default: '0};
  wire  [3:0]  bb_valid;

  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  wire         awready, wready, bvalid, arready, rvalid, irq;
  wire  [1:0]  bresp, rresp;
  wire  [31:0] rdata;

  solano_iqc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (rst_n),
    .rx0_valid      (rx_valid[0]), .rx0_i (rx_i[0]), .rx0_q (rx_q[0]), .rx0_gain (rx_gain[0]),
    .rx1_valid      (rx_valid[1]), .rx1_i (rx_i[1]), .rx1_q (rx_q[1]), .rx1_gain (rx_gain[1]),
    .rx2_valid      (rx_valid[2]), .rx2_i (rx_i[2]), .rx2_q (rx_q[2]), .rx2_gain (rx_gain[2]),
    .rx3_valid      (rx_valid[3]), .rx3_i (rx_i[3]), .rx3_q (rx_q[3]), .rx3_gain (rx_gain[3]),
    .bb0_valid      (bb_valid[0]), .bb0_i (), .bb0_q (), .bb0_gain (),
    .bb1_valid      (bb_valid[1]), .bb1_i (), .bb1_q (), .bb1_gain (),
    .bb2_valid      (bb_valid[2]), .bb2_i (), .bb2_q (), .bb2_gain (),
    .bb3_valid      (bb_valid[3]), .bb3_i (), .bb3_q (), .bb3_gain (),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .irq            (irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Control outputs by name
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "bb0_valid", "bb1_valid", "bb2_valid", "bb3_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
    "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "irq"
  };
  function automatic logic [1:0] control(int index);
    case (index)
      0, 1, 2, 3: return {1'b0, bb_valid[index]};
      4:          return {1'b0, awready};
      5:          return {1'b0, wready};
      6:          return {1'b0, bvalid};
      7:          return {1'b0, arready};
      8:          return {1'b0, rvalid};
      9:          return bvalid === 1'b1 ? bresp : 2'b00;
      10:         return rvalid === 1'b1 ? rresp : 2'b00;
      default:    return {1'b0, irq};
    endcase
  endfunction
`else
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [3:0]  in_gain = '0;
  logic        cfg_enable = 1'b0;
  logic        coef_valid = 1'b0;
  logic [3:0]  coef_index = '0;
  logic [15:0] coef_data = '0;
  logic        coef_commit = 1'b0;
  logic        snap_req = 1'b0;
  logic [5:0]  snap_index = '0;
  wire         out_valid, snap_valid, snap_last, sts_ready, sts_set_done, sts_drop;
  wire  [5:0]  sts_lanes;

  iqc_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h0),
    .scan_out        (),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_gain         (in_gain),
    .out_valid       (out_valid),
    .out_i           (),
    .out_q           (),
    .out_gain        (),
    .cfg_enable      (cfg_enable),
    .cfg_window_log2 (3'h0),
    .cfg_clear       (1'b0),
    .coef_valid      (coef_valid),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .coef_commit     (coef_commit),
    .snap_req        (snap_req),
    .snap_term       (1'b0),
    .snap_gain       (4'h0),
    .snap_index      (snap_index),
    .snap_decay      (1'b0),
    .snap_valid      (snap_valid),
    .snap_last       (snap_last),
    .snap_data       (),
    .sts_ready       (sts_ready),
    .sts_set_done    (sts_set_done),
    .sts_drop        (sts_drop),
    .sts_lanes       (sts_lanes)
  );

  localparam int CONTROLS = 7;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "out_valid", "snap_valid", "snap_last", "sts_ready", "sts_set_done",
    "sts_drop", "sts_lanes"
  };
  function automatic logic [5:0] control(int index);
    case (index)
      0:       return {5'h0, out_valid};
      1:       return {5'h0, snap_valid};
      2:       return {5'h0, snap_last};
      3:       return {5'h0, sts_ready};
      4:       return {5'h0, sts_set_done};
      5:       return {5'h0, sts_drop};
      default: return sts_lanes;
    endcase
  endfunction
`endif

  // ===========================================================================
  // Checker
  // ===========================================================================

  int  cycle = 0;
  int  reset_start = 0;
  bit  checking = 1'b0;
  int  unknown [CONTROLS] = '{default: 0};
  int  first_unknown [CONTROLS] = '{default: -1};
  int  active [CONTROLS] = '{default: 0};

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking)
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control(index))) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle - reset_start;
          unknown[index]++;
        end
        else if (control(index) != 0)
          active[index]++;
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================

`ifdef TOP_LEVEL
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge axi_aclk);
    awaddr  <= address;
    awvalid <= 1'b1;
    wdata   <= data;
    wstrb   <= 4'hf;
    wvalid  <= 1'b1;
    bready  <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 200 && (awvalid || wvalid); wait_cycles++) begin
      @(posedge axi_aclk);
      if (awready === 1'b1) awvalid <= 1'b0;
      if (wready === 1'b1)  wvalid  <= 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles < 400 && bvalid !== 1'b1; wait_cycles++)
      @(posedge axi_aclk);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    @(posedge axi_aclk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address);
    @(posedge axi_aclk);
    araddr  <= address;
    arvalid <= 1'b1;
    rready  <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 200 && arvalid; wait_cycles++) begin
      @(posedge axi_aclk);
      if (arready === 1'b1) arvalid <= 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles < 400 && rvalid !== 1'b1; wait_cycles++)
      @(posedge axi_aclk);
    arvalid <= 1'b0;
    @(posedge axi_aclk);
    rready <= 1'b0;
  endtask

  initial begin : samples
    wait (checking);
    forever begin
      @(posedge clk);
      for (int channel = 0; channel < 4; channel++) begin
        rx_valid[channel] <= ($urandom % 4) != 0;
        rx_i[channel]     <= 12'($urandom);
        rx_q[channel]     <= 12'($urandom);
        rx_gain[channel]  <= 4'(channel);
      end
    end
  end

  initial begin : host
    wait (checking);
    repeat (reset_cycles + 300) @(posedge clk);
    axi_read(16'h0000);
    axi_write(16'h001C, 32'h0000_0fff);
    axi_write(16'h0004, 32'h0000_0a01);
    axi_read(16'h0014);
    axi_write(16'h0010, 32'h0000_0001);
    axi_read(16'h1000);
    axi_read(16'h0018);
  end
`else
  initial begin : samples
    wait (checking);
    repeat (reset_cycles + 8) @(posedge clk);
    cfg_enable <= 1'b1;
    forever begin
      @(posedge clk);
      in_valid <= ($urandom % 4) != 0;
      in_i     <= 12'($urandom);
      in_q     <= 12'($urandom);
    end
  end

  initial begin : coefficients
    wait (checking);
    repeat (reset_cycles + 40) @(posedge clk);
    for (int word = 0; word < 9; word++) begin
      @(posedge clk);
      coef_valid <= 1'b1;
      coef_index <= 4'(word);
      coef_data  <= word == 0 ? 16'h4000 : 16'h0000;
    end
    @(posedge clk);
    coef_valid  <= 1'b0;
    coef_commit <= 1'b1;
    @(posedge clk);
    coef_commit <= 1'b0;
    repeat (200) @(posedge clk);
    snap_req <= 1'b1;
    @(posedge clk);
    snap_req <= 1'b0;
  end
`endif

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    automatic int failures = 0;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    $display("xcheck: reset held %0d cycles, outputs checked from cycle %0d of reset on, %0d cycles in all",
             reset_cycles, check_from, RUN_CYCLES);

    // Power-up, then reset
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset_start = cycle;
    if (reset_cycles > 0)
      rst_n = 1'b0;
    repeat (check_from) @(negedge clk);
    checking = 1'b1;
    repeat (reset_cycles - check_from) @(negedge clk);
    rst_n = 1'b1;

    repeat (RUN_CYCLES) @(negedge clk);

    for (int index = 0; index < CONTROLS; index++)
      if (unknown[index] == 0)
        $display("xcheck: %s known, not 0 in %0d cycles", CONTROL_NAMES[index], active[index]);
      else begin
        failures++;
        $error("xcheck: %s unknown in %0d cycles, first at cycle %0d of reset",
               CONTROL_NAMES[index], unknown[index], first_unknown[index]);
      end
    $display("xcheck: %0d of %0d control outputs failed", failures, CONTROLS);
    $finish;
  end

endmodule
