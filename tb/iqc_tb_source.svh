// =============================================================================
// iqc_tb_source.svh : sample drivers of the four receive channels
// =============================================================================

  localparam int SRC_OFF     = 0;
  localparam int SRC_NOISE   = 1;
  localparam int SRC_TONE    = 2;
  localparam int SRC_UNIFORM = 3;
  localparam int SRC_CONST   = 4;
  localparam int SRC_FILE    = 5;
  localparam int SRC_SINGLE  = 6;

  localparam int STIM_MAX    = 1 << 19;

  // ===========================================================================
  // Settings per channel
  // ===========================================================================
  int          src_mode      [4];
  int          src_valid_pct [4];
  logic [3:0]  src_gain      [4];
  real         src_sigma     [4];
  real         src_amp       [4];
  real         src_freq      [4];
  real         src_phase     [4];
  real         src_q_gain    [4];
  real         src_q_skew    [4];
  int          src_q_min     [4];
  logic [11:0] src_const_i   [4];
  logic [11:0] src_const_q   [4];
  int          src_hop       [4];
  int          src_hop_left  [4];
  int          src_hop_base  [4];
  int          src_hop_span  [4];
  int          src_burst     [4];

  // File replay, one line of all four channels per cycle. The array is
  // two-state because the simulator would otherwise randomize its 8 MB at
  // start-up in every run.
  bit   [127:0] stim [0:STIM_MAX-1];
  int           stim_length = 0;
  int           stim_index  = 0;
  bit           stim_run    = 1'b0;

  initial
    for (int ch = 0; ch < 4; ch++) begin
      src_mode[ch]      = SRC_OFF;
      src_valid_pct[ch] = 100;
      src_gain[ch]      = '0;
      src_sigma[ch]     = 300.0;
      src_amp[ch]       = 0.0;
      src_freq[ch]      = 0.125;
      src_phase[ch]     = 0.0;
      src_q_gain[ch]    = 1.0;
      src_q_skew[ch]    = 0.0;
      src_q_min[ch]     = 0;
      src_const_i[ch]   = '0;
      src_const_q[ch]   = '0;
      src_hop[ch]       = 0;
      src_hop_left[ch]  = 0;
      src_hop_base[ch]  = 0;
      src_hop_span[ch]  = 1;
      src_burst[ch]     = -1;
    end

  function automatic logic [11:0] clip12(real value);
    int v = $rtoi($floor(value + 0.5));
    if (v > 2047)  v = 2047;
    if (v < -2048) v = -2048;
    return v[11:0];
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================
  // Values driven at edge n are taken by the design at edge n+1.
  always @(posedge clk) begin : driver
    logic        valid;
    logic [11:0] si;
    logic [11:0] sq;
    logic [3:0]  sg;
    logic [31:0] line;
    real         x;
    real         y;
    real         qi;
    int          magnitude;

    for (int ch = 0; ch < 4; ch++) begin
      valid = 1'b0;
      si    = rx_i[ch];
      sq    = rx_q[ch];
      sg    = src_gain[ch];
      case (src_mode[ch])
        SRC_NOISE, SRC_TONE: begin
          valid = rand_range(0, 99) < src_valid_pct[ch];
          x = src_sigma[ch] * rand_gauss();
          y = src_sigma[ch] * rand_gauss();
          if (src_mode[ch] == SRC_TONE) begin
            x += src_amp[ch] * $cos(2.0 * 3.141592653589793 * src_phase[ch]);
            y += src_amp[ch] * $sin(2.0 * 3.141592653589793 * src_phase[ch]);
            if (valid) begin
              src_phase[ch] += src_freq[ch];
              src_phase[ch] -= $floor(src_phase[ch]);
            end
          end
          qi = src_q_gain[ch] * (y * $cos(src_q_skew[ch]) + x * $sin(src_q_skew[ch]));
          si = clip12(x);
          sq = clip12(qi);
        end
        SRC_UNIFORM: begin
          valid = rand_range(0, 99) < src_valid_pct[ch];
          si = 12'(rand_range(-2048, 2047));
          magnitude = rand_range(src_q_min[ch], 2047);
          sq = 12'(rand_range(0, 1) ? magnitude : -magnitude);
        end
        SRC_CONST: begin
          valid = rand_range(0, 99) < src_valid_pct[ch];
          si = src_const_i[ch];
          sq = src_const_q[ch];
        end
        SRC_FILE: begin
          if (stim_run && stim_index < stim_length) begin
            line  = stim[stim_index][32 * ch +: 32];
            valid = line[28];
            sg    = line[27:24];
            si    = line[23:12];
            sq    = line[11:0];
          end
        end
        SRC_SINGLE: begin
          valid = 1'b1;
          si = 12'(rand_range(-2048, 2047));
          sq = 12'(rand_range(-2048, 2047));
          src_mode[ch] = SRC_OFF;
        end
        default: ;
      endcase

      // A burst ends after its count of valid samples
      if (src_burst[ch] == 0) valid = 1'b0;
      if (valid && src_burst[ch] > 0) src_burst[ch]--;

      // Gain stepping every src_hop valid samples
      if (valid && src_hop[ch] > 0) begin
        if (src_hop_left[ch] <= 0) begin
          src_gain[ch]     = 4'(src_hop_base[ch] + (int'(src_gain[ch]) - src_hop_base[ch] + 1) % src_hop_span[ch]);
          src_hop_left[ch] = src_hop[ch];
        end
        src_hop_left[ch]--;
        sg = src_gain[ch];
      end

      rx_valid[ch] <= valid;
      rx_i[ch]     <= si;
      rx_q[ch]     <= sq;
      rx_gain[ch]  <= sg;
    end

    if (stim_run) begin
      stim_index++;
      if (stim_index >= stim_length) stim_run = 1'b0;
    end
  end

  task automatic sources_off();
    for (int ch = 0; ch < 4; ch++) begin
      src_mode[ch] = SRC_OFF;
      src_hop[ch]  = 0;
    end
  endtask
