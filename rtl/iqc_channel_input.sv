// =============================================================================
// iqc_channel_input.sv : input register, rounding and gain-change detect
// =============================================================================

module iqc_channel_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [3:0]  in_gain,
  input  logic        cfg_enable,

  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [3:0]  sample_gain,

  output logic        est_valid,
  output logic [9:0]  est_i,
  output logic [9:0]  est_q,
  output logic [3:0]  est_gain,
  output logic        est_gain_change
);

  logic       enable;
  logic       est_now;
  logic [3:0] last_gain;
  logic [9:0] rounded_i;
  logic [9:0] rounded_q;

  function automatic logic [9:0] round_to_10(input logic [11:0] x);
    logic signed [12:0] biased;
    logic signed [10:0] quarter;
    biased  = $signed({x[11], x}) + 13'sd2;
    quarter = 11'(biased >>> 2);
    if (quarter > 11'sd511)
      return 10'h1FF;
    else if (quarter < -11'sd512)
      return 10'h200;
    else
      return quarter[9:0];
  endfunction

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      sample_gain  <= '0;
      enable       <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_i     <= in_i;
      sample_q     <= in_q;
      sample_gain  <= in_gain;
      enable       <= cfg_enable;
    end
  end

  // estimator sample
  assign est_now   = sample_valid & enable;
  assign rounded_i = round_to_10(sample_i);
  assign rounded_q = round_to_10(sample_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid       <= 1'b0;
      est_i           <= '0;
      est_q           <= '0;
      est_gain        <= '0;
      est_gain_change <= 1'b0;
      last_gain       <= '0;
    end else begin
      est_valid       <= est_now;
      est_i           <= rounded_i;
      est_q           <= rounded_q;
      est_gain        <= sample_gain;
      est_gain_change <= est_now & (sample_gain != last_gain);
      if (est_now)
        last_gain <= sample_gain;
    end
  end

endmodule
