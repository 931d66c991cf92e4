// =============================================================================
// iqc_lane.sv : one multiply-accumulate lane
// =============================================================================

module iqc_lane #(
  parameter int LANES = 16,
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [15:0][9:0]       tap_i,
  input  logic [15:0][9:0]       tap_q,
  input  logic [64/LANES-1:0]    window_select,
  input  logic                   acc_en,
  input  logic                   close,
  input  logic                   load,
  output logic [29:0]            flush_value
);

  localparam int WINDOWS  = 64 / LANES;
  localparam int TYPE     = INDEX % 4;
  localparam int LAG_BASE = INDEX / 4;
  localparam int LAG_STEP = LANES / 4;

  // I.I and I.Q take I as the newest sample, I.I and Q.I take lagged I
  localparam bit NEWEST_IS_I = (TYPE == 0) || (TYPE == 2);
  localparam bit LAGGED_IS_I = (TYPE == 0) || (TYPE == 3);

  logic [15:0][9:0]        lag_source;
  logic [9:0]              newest;
  logic [9:0]              lagged;
  logic signed [9:0]       operand_newest;
  logic signed [9:0]       operand_lagged;
  logic signed [14:0]      partial_high;
  logic signed [15:0]      partial_low;
  logic signed [19:0]      product;
  logic signed [29:0]      accumulator;
  logic signed [29:0]      block_sum;
  logic                    flush_clk;

  // static term select
  assign newest     = NEWEST_IS_I ? tap_i[0] : tap_q[0];
  assign lag_source = LAGGED_IS_I ? tap_i : tap_q;

  always_comb begin
    lagged = '0;
    for (int w = 0; w < WINDOWS; w++)
      lagged = lagged | (lag_source[LAG_STEP * w + LAG_BASE] & {10{window_select[w]}});
  end

  // operands, then two multiply stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_newest <= '0;
      operand_lagged <= '0;
      partial_high   <= '0;
      partial_low    <= '0;
      product        <= '0;
    end else begin
      operand_newest <= newest;
      operand_lagged <= lagged;
      partial_high   <= operand_newest * $signed(operand_lagged[9:5]);
      partial_low    <= operand_newest * $signed({1'b0, operand_lagged[4:0]});
      product        <= (20'(partial_high) <<< 5) + 20'(partial_low);
    end
  end

  // block accumulator
  assign block_sum = accumulator + (acc_en ? 30'(product) : 30'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= '0;
    else if (close)
      accumulator <= '0;
    else
      accumulator <= block_sum;
  end

  // flush register
  iqc_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n)
      flush_value <= '0;
    else
      flush_value <= block_sum;
  end

endmodule
