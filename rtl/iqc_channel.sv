// =============================================================================
// iqc_channel.sv : one receive channel, estimator and corrector
// =============================================================================

module iqc_channel #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [3:0]  in_gain,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [3:0]  out_gain,

  input  logic        cfg_enable,
  input  logic [2:0]  cfg_window_log2,
  input  logic        cfg_clear,

  input  logic        coef_valid,
  input  logic [3:0]  coef_index,
  input  logic [15:0] coef_data,
  input  logic        coef_commit,

  input  logic        snap_req,
  input  logic        snap_term,
  input  logic [3:0]  snap_gain,
  input  logic [5:0]  snap_index,
  input  logic        snap_decay,
  output logic        snap_valid,
  output logic        snap_last,
  output logic [15:0] snap_data,

  output logic        sts_ready,
  output logic        sts_set_done,
  output logic        sts_drop,
  output logic [5:0]  sts_lanes
);

  localparam int WINDOWS     = 64 / LANES;
  localparam int WINDOW_BITS = $clog2(WINDOWS);
  localparam int GROUPS      = LANES / 4;

  // Copies of the lag line, one per group of lanes at most. Raise this only
  // if the placed line misses timing into the lane operand registers.
  localparam int LAG_COPIES  = 1;

  // scan chains are stitched in the layout
  assign scan_out  = '0;
  assign sts_lanes = 6'(LANES);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [3:0]  sample_gain;
  logic        est_valid;
  logic [9:0]  est_i;
  logic [9:0]  est_q;
  logic [3:0]  est_gain;
  logic        est_gain_change;

  iqc_channel_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_gain         (in_gain),
    .cfg_enable      (cfg_enable),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_gain     (sample_gain),
    .est_valid       (est_valid),
    .est_i           (est_i),
    .est_q           (est_q),
    .est_gain        (est_gain),
    .est_gain_change (est_gain_change)
  );

  // ---------------------------------------------------------------------------
  // Corrector
  // ---------------------------------------------------------------------------

  iqc_corrector u_corrector (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_gain  (sample_gain),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .coef_commit  (coef_commit),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_gain     (out_gain)
  );

  // ---------------------------------------------------------------------------
  // Lag line and lanes
  // ---------------------------------------------------------------------------

  logic [LAG_COPIES-1:0][15:0][9:0] tap_i;
  logic [LAG_COPIES-1:0][15:0][9:0] tap_q;
  logic [WINDOWS-1:0]               window_select;
  logic                             lane_acc_en;
  logic                             lane_close;
  logic                             lane_load;
  logic [LANES-1:0][29:0]           flush_value;

  iqc_lag_line #(
    .COPIES (LAG_COPIES)
  ) u_lag_line (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (est_valid),
    .in_i    (est_i),
    .in_q    (est_q),
    .tap_i   (tap_i),
    .tap_q   (tap_q)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COPY = ((l / 4) * LAG_COPIES) / GROUPS;

    iqc_lane #(
      .LANES (LANES),
      .INDEX (l)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .tap_i         (tap_i[COPY]),
      .tap_q         (tap_q[COPY]),
      .window_select (window_select),
      .acc_en        (lane_acc_en),
      .close         (lane_close),
      .load          (lane_load),
      .flush_value   (flush_value[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Window control and banks
  // ---------------------------------------------------------------------------

  logic                   clear;
  logic                   sweep_start;
  logic                   drain_start;
  logic                   drain_release;
  logic                   drain_set_done;
  logic                   count_request;
  logic [WINDOW_BITS-1:0] count_window;
  logic [3:0]             count_gain;
  logic                   count_halve;
  logic                   big_clear;
  logic [3:0]             big_clear_gain;
  logic                   sum_big;
  logic [3:0]             sum_big_gain;
  logic                   flush_busy;
  logic                   flush_ready;
  logic [3:0]             flush_gain;
  logic [WINDOW_BITS-1:0] flush_window;
  logic                   flush_last;
  logic [27:0]            count_value;
  logic [15:0]            big;

  iqc_window_control #(
    .LANES (LANES)
  ) u_window_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .est_valid       (est_valid),
    .est_gain        (est_gain),
    .est_gain_change (est_gain_change),
    .cfg_window_log2 (cfg_window_log2),
    .clear           (clear),
    .ready           (sts_ready),
    .sweep_start     (sweep_start),
    .drain_start     (drain_start),
    .drain_release   (drain_release),
    .drain_set_done  (drain_set_done),
    .count_request   (count_request),
    .count_window    (count_window),
    .count_gain      (count_gain),
    .count_halve     (count_halve),
    .big_clear       (big_clear),
    .big_clear_gain  (big_clear_gain),
    .sum_big         (sum_big),
    .sum_big_gain    (sum_big_gain),
    .window_select   (window_select),
    .lane_acc_en     (lane_acc_en),
    .lane_close      (lane_close),
    .lane_load       (lane_load),
    .flush_busy      (flush_busy),
    .flush_ready     (flush_ready),
    .flush_gain      (flush_gain),
    .flush_window    (flush_window),
    .flush_last      (flush_last),
    .count_value     (count_value),
    .big             (big),
    .sts_set_done    (sts_set_done),
    .sts_drop        (sts_drop)
  );

  iqc_bank_control #(
    .LANES (LANES)
  ) u_bank_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_clear      (cfg_clear),
    .snap_req       (snap_req),
    .snap_term      (snap_term),
    .snap_gain      (snap_gain),
    .snap_index     (snap_index),
    .snap_decay     (snap_decay),
    .flush_busy     (flush_busy),
    .flush_ready    (flush_ready),
    .flush_gain     (flush_gain),
    .flush_window   (flush_window),
    .flush_last     (flush_last),
    .flush_value    (flush_value),
    .count_value    (count_value),
    .big            (big),
    .count_request  (count_request),
    .count_window   (count_window),
    .count_gain     (count_gain),
    .count_halve    (count_halve),
    .big_clear      (big_clear),
    .big_clear_gain (big_clear_gain),
    .sum_big        (sum_big),
    .sum_big_gain   (sum_big_gain),
    .clear          (clear),
    .sweep_start    (sweep_start),
    .drain_start    (drain_start),
    .drain_release  (drain_release),
    .drain_set_done (drain_set_done),
    .snap_valid     (snap_valid),
    .snap_last      (snap_last),
    .snap_data      (snap_data),
    .sts_ready      (sts_ready)
  );

endmodule
