// =============================================================================
// iqc_corrector.sv : two-path IQ corrector with shadow coefficients
// =============================================================================

module iqc_corrector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [3:0]  sample_gain,

  input  logic        coef_valid,
  input  logic [3:0]  coef_index,
  input  logic [15:0] coef_data,
  input  logic        coef_commit,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [3:0]  out_gain
);

  localparam int TERMS = 9;
  localparam logic [15:0] IDENTITY_SCALE = 16'h4000;

  // ---------------------------------------------------------------------------
  // Coefficient sets
  // ---------------------------------------------------------------------------

  logic        load_valid;
  logic [3:0]  load_index;
  logic [15:0] load_data;
  logic        load_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid  <= 1'b0;
      load_index  <= '0;
      load_data   <= '0;
      load_commit <= 1'b0;
    end else begin
      load_valid  <= coef_valid;
      load_index  <= coef_index;
      load_data   <= coef_data;
      load_commit <= coef_commit;
    end
  end

  logic [15:0] shadow [TERMS];
  logic [15:0] active [TERMS];
  logic                   active_clk;

  // shadow set, one gate per coefficient
  for (genvar k = 0; k < TERMS; k++) begin : g_shadow
    logic shadow_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid && (load_index == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    logic [15:0] value;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n)
        value <= (k == 0) ? IDENTITY_SCALE : 16'h0000;
      else
        value <= load_data;
    end

    assign shadow[k] = value;
  end

  // active set, whole set at one edge
  iqc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TERMS; k++)
        active[k] <= (k == 0) ? IDENTITY_SCALE : 16'h0000;
    end else begin
      for (int k = 0; k < TERMS; k++)
        active[k] <= shadow[k];
    end
  end

  // ---------------------------------------------------------------------------
  // I delay line
  // ---------------------------------------------------------------------------

  logic [7:1][11:0] delay_i;
  logic             delay_clk;

  iqc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n)
      delay_i <= '0;
    else
      delay_i <= {delay_i[6:1], sample_i};
  end

  // ---------------------------------------------------------------------------
  // Multiply, two stages
  // ---------------------------------------------------------------------------

  logic [TERMS-1:0][11:0]         operand;
  logic signed [TERMS-1:0][21:0]  partial_high;
  logic signed [TERMS-1:0][22:0]  partial_low;
  logic signed [TERMS-1:0][27:0]  product;

  always_comb begin
    operand[0] = sample_q;
    operand[1] = sample_i;
    for (int k = 2; k < TERMS; k++)
      operand[k] = delay_i[k - 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low  <= '0;
      product      <= '0;
    end else begin
      for (int k = 0; k < TERMS; k++) begin
        partial_high[k] <= 22'($signed(active[k]) * $signed(operand[k][11:6]));
        partial_low[k]  <= 23'($signed(active[k]) * $signed({1'b0, operand[k][5:0]}));
        product[k]      <= (28'($signed(partial_high[k])) <<< 6) + 28'($signed(partial_low[k]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum, round and saturate
  // ---------------------------------------------------------------------------

  logic signed [31:0] total;
  logic signed [31:0] total_next;
  logic signed [31:0] rounded;
  logic        [11:0] corrected;

  // the scale term counts twice, because a is Q2.14 against the taps' Q1.15
  always_comb begin
    total_next = 32'($signed(product[0])) <<< 1;
    for (int k = 1; k < TERMS; k++)
      total_next = total_next + 32'($signed(product[k]));
  end

  assign rounded = (total + 32'sd16384) >>> 15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total     <= '0;
      corrected <= '0;
    end else begin
      total <= total_next;
      if (rounded > 32'sd2047)
        corrected <= 12'h7FF;
      else if (rounded < -32'sd2048)
        corrected <= 12'h800;
      else
        corrected <= rounded[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Side path and output register
  // ---------------------------------------------------------------------------

  logic [3:0]       side_valid;
  logic [3:0][11:0] side_i;
  logic [3:0][3:0]  side_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
      side_i     <= '0;
      side_gain  <= '0;
      out_valid  <= 1'b0;
      out_i      <= '0;
      out_q      <= '0;
      out_gain   <= '0;
    end else begin
      side_valid <= {side_valid[2:0], sample_valid};
      side_i     <= {side_i[2:0], sample_i};
      side_gain  <= {side_gain[2:0], sample_gain};
      out_valid  <= side_valid[3];
      out_i      <= side_i[3];
      out_q      <= corrected;
      out_gain   <= side_gain[3];
    end
  end

endmodule
