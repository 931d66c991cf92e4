// =============================================================================
// iqc_window_control.sv : blocks, windows, sample counts and flush control
// =============================================================================

module iqc_window_control #(
  parameter  int LANES       = 16,
  localparam int WINDOWS     = 64 / LANES,
  localparam int WINDOW_BITS = $clog2(WINDOWS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // estimator samples
  input  logic                        est_valid,
  input  logic [3:0]                  est_gain,
  input  logic                        est_gain_change,
  input  logic [2:0]                  cfg_window_log2,

  // bank controller
  input  logic                        clear,
  input  logic                        ready,
  input  logic                        sweep_start,
  input  logic                        drain_start,
  input  logic                        drain_release,
  input  logic                        drain_set_done,
  input  logic                        count_request,
  input  logic [WINDOW_BITS-1:0]      count_window,
  input  logic [3:0]                  count_gain,
  input  logic                        count_halve,
  input  logic                        big_clear,
  input  logic [3:0]                  big_clear_gain,
  input  logic                        sum_big,
  input  logic [3:0]                  sum_big_gain,

  // lanes
  output logic [WINDOWS-1:0]          window_select,
  output logic                        lane_acc_en,
  output logic                        lane_close,
  output logic                        lane_load,

  // flush register state
  output logic                        flush_busy,
  output logic                        flush_ready,
  output logic [3:0]                  flush_gain,
  output logic [WINDOW_BITS-1:0]      flush_window,
  output logic                        flush_last,
  output logic [27:0]                 count_value,
  output logic [15:0]                 big,

  output logic                        sts_set_done,
  output logic                        sts_drop
);

  localparam int COUNTERS = WINDOWS * 16;

  // ---------------------------------------------------------------------------
  // Window and block position
  // ---------------------------------------------------------------------------

  // The clear is seen one cycle after the bank controller registers it, and
  // the window length two cycles after the port, so that both line up with
  // the sample presented in the same cycle.
  logic                   clear_delayed;
  logic [2:0]             window_log2_port;
  logic [2:0]             window_log2_cfg;
  logic [2:0]             window_log2;
  logic [15:0]            position;
  logic [WINDOW_BITS-1:0] window;
  logic                   first_pending;
  logic [3:0]             holdoff;
  logic [10:0]            block_count;
  logic [3:0]             block_gain;

  logic [15:0]            position_now;
  logic [WINDOW_BITS-1:0] window_now;
  logic                   first_now;
  logic [3:0]             holdoff_now;
  logic [10:0]            block_count_now;
  logic [5:0]             window_mask;

  logic                   start_hold;
  logic                   accumulate;
  logic                   grid_end;
  logic                   window_end;
  logic                   set_end;
  logic                   close;
  logic [10:0]            close_count;
  logic [3:0]             close_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delayed    <= 1'b0;
      window_log2_port <= 3'd6;
      window_log2_cfg  <= 3'd6;
    end else begin
      clear_delayed    <= clear;
      window_log2_port <= (cfg_window_log2 > 3'd6) ? 3'd6 : cfg_window_log2;
      window_log2_cfg  <= window_log2_port;
    end
  end

  assign position_now    = clear_delayed ? '0   : position;
  assign window_now      = clear_delayed ? '0   : window;
  assign first_now       = clear_delayed ? 1'b1 : first_pending;
  assign holdoff_now     = clear_delayed ? '0   : holdoff;
  assign block_count_now = clear_delayed ? '0   : block_count;
  assign window_mask     = 6'((7'd1 << window_log2) - 7'd1);

  // A gain change closes the block before its sample, and the first sample
  // after a reset or clear closes whatever the lanes still hold.
  assign start_hold  = first_now | est_gain_change;
  assign accumulate  = ~start_hold & (holdoff_now == 4'd0);
  assign grid_end    = (position_now[9:0] == 10'h3FF);
  assign window_end  = grid_end & ((position_now[15:10] & window_mask) == window_mask);
  assign set_end     = window_end & (window_now == WINDOW_BITS'(WINDOWS - 1));
  assign close       = start_hold | grid_end;
  assign close_count = start_hold ? block_count_now : block_count_now + 11'(accumulate);
  assign close_gain  = start_hold ? block_gain : est_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_log2   <= 3'd6;
      position      <= '0;
      window        <= '0;
      first_pending <= 1'b1;
      holdoff       <= '0;
      block_count   <= '0;
      block_gain    <= '0;
    end else if (est_valid) begin
      if (position_now == 16'd0 && window_now == '0)
        window_log2 <= window_log2_cfg;
      position      <= window_end ? 16'd0 : position_now + 16'd1;
      if (window_end)
        window <= (window_now == WINDOW_BITS'(WINDOWS - 1)) ? '0 : window_now + 1'b1;
      else
        window <= window_now;
      first_pending <= 1'b0;
      if (start_hold)
        holdoff <= 4'd14;
      else if (holdoff_now != 4'd0)
        holdoff <= holdoff_now - 4'd1;
      else
        holdoff <= 4'd0;
      block_count   <= close ? 11'd0 : block_count_now + 11'(accumulate);
      block_gain    <= est_gain;
    end else if (clear_delayed) begin
      position      <= '0;
      window        <= '0;
      first_pending <= 1'b1;
      holdoff       <= '0;
      block_count   <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control pipeline toward the lanes
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                   acc_en;
    logic                   close;
    logic                   nonempty;
    logic                   tag_last;
    logic                   set_done;
    logic [3:0]             gain;
    logic [WINDOW_BITS-1:0] window;
    logic [10:0]            count;
  } control_t;

  control_t control_next;
  control_t control_stage [3];

  always_comb begin
    control_next          = '0;
    control_next.acc_en   = est_valid & accumulate;
    control_next.close    = est_valid & close;
    control_next.nonempty = est_valid & close & (close_count != 11'd0);
    control_next.tag_last = est_valid & set_end & ~start_hold;
    control_next.set_done = est_valid & set_end & (start_hold | (close_count == 11'd0));
    control_next.gain     = close_gain;
    control_next.window   = window_now;
    control_next.count    = close_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_select    <= WINDOWS'(1);
      control_stage[0] <= '0;
      control_stage[1] <= '0;
      control_stage[2] <= '0;
    end else begin
      if (est_valid)
        window_select <= WINDOWS'(1) << window_now;
      control_stage[0] <= control_next;
      control_stage[1] <= control_stage[0];
      control_stage[2] <= control_stage[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Flush decision
  // ---------------------------------------------------------------------------

  // The flush register counts as free in the cycle in which the drain takes
  // its last term, because the lanes load it one edge later.
  control_t decide;
  logic     flush_free;
  logic     load_now;
  logic     drop_now;
  logic     set_done_now;

  assign decide       = control_stage[2];
  assign flush_free   = ~flush_busy | drain_release;
  assign load_now     = decide.nonempty & ready & ~clear_delayed & flush_free;
  assign drop_now     = decide.nonempty & ready & ~clear_delayed & ~flush_free;
  assign set_done_now = ready & ~clear_delayed & (decide.set_done | (drop_now & decide.tag_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_acc_en  <= 1'b0;
      lane_close   <= 1'b0;
      lane_load    <= 1'b0;
      flush_busy   <= 1'b0;
      flush_ready  <= 1'b0;
      flush_gain   <= '0;
      flush_window <= '0;
      flush_last   <= 1'b0;
      sts_drop     <= 1'b0;
      sts_set_done <= 1'b0;
    end else begin
      lane_acc_en  <= decide.acc_en;
      lane_close   <= decide.close;
      lane_load    <= load_now;
      sts_drop     <= drop_now;
      sts_set_done <= set_done_now | drain_set_done;

      if (clear_delayed)
        flush_busy <= 1'b0;
      else if (load_now)
        flush_busy <= 1'b1;
      else if (drain_release)
        flush_busy <= 1'b0;

      if (clear_delayed)
        flush_ready <= 1'b0;
      else if (lane_load)
        flush_ready <= 1'b1;
      else if (drain_start)
        flush_ready <= 1'b0;

      if (load_now) begin
        flush_gain   <= decide.gain;
        flush_window <= decide.window;
        flush_last   <= decide.tag_last;
      end
    end
  end

  logic [10:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_count <= '0;
    else if (load_now)
      flush_count <= decide.count;
  end

  // ---------------------------------------------------------------------------
  // Sample counts per window and gain
  // ---------------------------------------------------------------------------

  // A count is read into count_value one edge after its request and written
  // back one edge later, by a drain (saturating add) or a snapshot (halving).
  logic                   op_valid;
  logic                   op_add;
  logic                   op_halve;
  logic [WINDOW_BITS-1:0] op_window;
  logic [3:0]             op_gain;
  logic [10:0]            op_amount;
  logic                   write_valid;
  logic                   write_add;
  logic [WINDOW_BITS-1:0] write_window;
  logic [3:0]             write_gain;
  logic [10:0]            write_amount;

  logic [27:0]               counts [COUNTERS];
  logic [27:0]               count_sum;
  logic [27:0]               count_next;
  logic                      count_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid     <= 1'b0;
      op_add       <= 1'b0;
      op_halve     <= 1'b0;
      op_window    <= '0;
      op_gain      <= '0;
      op_amount    <= '0;
      write_valid  <= 1'b0;
      write_add    <= 1'b0;
      write_window <= '0;
      write_gain   <= '0;
      write_amount <= '0;
      count_value  <= '0;
    end else if (sweep_start) begin
      op_valid     <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      op_valid     <= drain_start | count_request;
      op_add       <= drain_start;
      op_halve     <= ~drain_start & count_halve;
      op_window    <= drain_start ? flush_window : count_window;
      op_gain      <= drain_start ? flush_gain : count_gain;
      op_amount    <= flush_count;
      write_valid  <= op_valid & (op_add | op_halve);
      write_add    <= op_add;
      write_window <= op_window;
      write_gain   <= op_gain;
      write_amount <= op_amount;
      if (op_valid)
        count_value <= counts[{op_window, op_gain}];
    end
  end

  assign count_sum   = count_value + 28'(write_amount);
  assign count_next  = sweep_start ? 28'd0
                     : write_add   ? ((count_sum < count_value) ? 28'hFFFFFFF : count_sum)
                     :               {1'b0, count_value[27:1]};
  assign count_write = write_valid & ~sweep_start;

  for (genvar n = 0; n < COUNTERS; n++) begin : g_count
    logic count_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (sweep_start | (count_write & ({write_window, write_gain} == (WINDOW_BITS + 4)'(n)))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [27:0] value;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= count_next;
    end

    assign counts[n] = value;
  end

  // ---------------------------------------------------------------------------
  // Big flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      big <= '0;
    end else if (sweep_start) begin
      big <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if ((count_write & write_add & (write_gain == 4'(g)) & (count_next[27:26] != 2'b00))
            | (sum_big & (sum_big_gain == 4'(g))))
          big[g] <= 1'b1;
        else if (big_clear & (big_clear_gain == 4'(g)))
          big[g] <= 1'b0;
      end
    end
  end

endmodule
