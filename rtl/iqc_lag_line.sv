// =============================================================================
// iqc_lag_line.sv : 16-deep line of rounded I and Q
// =============================================================================

module iqc_lag_line #(
  parameter int COPIES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          shift,
  input  logic [9:0]                    in_i,
  input  logic [9:0]                    in_q,
  output logic [COPIES-1:0][15:0][9:0]  tap_i,
  output logic [COPIES-1:0][15:0][9:0]  tap_q
);

  // Each copy is a register line of its own that feeds one group of lanes.
  // Synthesis must keep the copies apart, because they are equal from reset.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic line_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_i[c] <= '0;
        tap_q[c] <= '0;
      end else begin
        tap_i[c] <= {tap_i[c][14:0], in_i};
        tap_q[c] <= {tap_q[c][14:0], in_q};
      end
    end
  end

endmodule
