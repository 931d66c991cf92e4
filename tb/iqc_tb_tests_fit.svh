// =============================================================================
// iqc_tb_tests_fit.svh : generated fitting cases and image rejection
// =============================================================================

  logic [31:0] case_params [0:7];
  logic [47:0] case_terms  [0:4095];
  logic [27:0] case_counts [0:1023];
  logic [15:0] case_coefs  [0:639];

  // ===========================================================================
  // Case files
  // ===========================================================================
  task automatic load_case(input string name, output bit ok);
    string base = {"tests/cases/", name, "/"};
    string files [5] = '{"params.hex", "stim.hex", "terms.hex", "counts.hex", "coefs.hex"};
    int    fd;
    ok = 1'b1;
    foreach (files[n]) begin /*verilator unroll_disable*/
      fd = $fopen({base, files[n]}, "r");
      if (fd == 0) begin
        fail($sformatf("case file %s%s is missing", base, files[n]));
        ok = 1'b0;
      end else begin
        $fclose(fd);
      end
    end
    if (!ok) return;
    for (int n = 0; n < 8; n++) begin /*verilator unroll_disable*/
      case_params[n] = 'x;
    end
    $readmemh({base, "params.hex"}, case_params);
    if ($isunknown(case_params[2]) || case_params[2] == 0 || case_params[2] > STIM_MAX) begin
      fail($sformatf("case %s: %0d stimulus cycles", name, case_params[2]));
      ok = 1'b0;
      return;
    end
    stim_length = int'(case_params[2]);
    $readmemh({base, "stim.hex"}, stim, 0, stim_length - 1);
    $readmemh({base, "terms.hex"}, case_terms);
    $readmemh({base, "counts.hex"}, case_counts, 0, 64 * windows - 1);
    $readmemh({base, "coefs.hex"}, case_coefs);
    note($sformatf("case %s: window_log2 %0d, THRESHOLD %0d, %0d cycles, decay %0d, %0d lanes, %0d sets",
                   name, case_params[0], case_params[1], case_params[2], case_params[3],
                   case_params[4], case_params[5]));
  endtask

  function automatic bit case_used(int ch, int g);
    for (int w = 0; w < windows; w++)
      if (case_counts[(ch * 16 + g) * windows + w] != 0) return 1'b1;
    return 1'b0;
  endfunction

  // I.I at lags 0 to 14, Q.Q at lag 0, I.Q and Q.I at lags 0 to 7
  function automatic bit fit_uses(int y, int k);
    case (y)
      0:       return k < 15;
      1:       return k == 0;
      default: return k < 8;
    endcase
  endfunction

  // A term read costs about 57 cycles. In window_grid every term of a gain
  // with samples is read, and one term of every other gain, whose window and
  // bank rotate over the gains. The fitting cases read the terms that the
  // fit uses, of the gains with samples.
  function automatic bit term_read(bit every_term, int ch, int g, int y, int k);
    if (case_used(ch, g)) return every_term || fit_uses(y, k);
    return every_term && y == g % 4 && k == (16 / windows) * ((ch + g) % windows);
  endfunction

  // ===========================================================================
  // Spectrum
  // ===========================================================================
  real spec_re [$];
  real spec_im [$];

  // Power at frequency f (cycles per sample) of the Hann-windowed complex
  // sequence spec_re + j spec_im.
  function automatic real tone_power(int first, int count, real f);
    real acc_re = 0.0;
    real acc_im = 0.0;
    real c      = $cos(2.0 * 3.141592653589793 * f);
    real s      = -$sin(2.0 * 3.141592653589793 * f);
    real p_re   = 1.0;
    real p_im   = 0.0;
    real t;
    real w;
    for (int n = 0; n < count; n++) begin /*verilator unroll_disable*/
      w = 0.5 - 0.5 * $cos(2.0 * 3.141592653589793 * n / count);
      acc_re += w * (spec_re[first + n] * p_re - spec_im[first + n] * p_im);
      acc_im += w * (spec_re[first + n] * p_im + spec_im[first + n] * p_re);
      t    = p_re * c - p_im * s;
      p_im = p_re * s + p_im * c;
      p_re = t;
    end
    return acc_re * acc_re + acc_im * acc_im;
  endfunction

  real image_case    [4];
  real image_before  [4];
  real image_probe   [4];
  bit  image_pass    [4];

  // Ratio of the power at +f to the power at -f, in dB
  function automatic real image_rejection(int first, int count, real f);
    return 10.0 * $log10(tone_power(first, count, f) / (tone_power(first, count, -f) + 1.0e-30));
  endfunction

  // ===========================================================================
  // Case run
  // ===========================================================================
  localparam int IMAGE_NONE   = 0;
  localparam int IMAGE_SIGNAL = 1;
  localparam int IMAGE_PROBE  = 2;

  task automatic run_case(string name, int image, bit every_term);
    bit          ok;
    int          wlog;
    int          threshold;
    int          n_valid   [4];
    int          target    [4];
    int          rounds    [4];
    bit          any_fail  [4];
    bit          unchecked [4];
    bit          all_pass  [4];
    coef_set_t   preload   [4][16];
    coef_set_t   set;
    logic [31:0] line;
    logic [31:0] fit_fail;
    logic [31:0] data;
    longint      value;
    longint      expected;
    int          resp;
    int          index;
    int          status;
    int          bad_terms  = 0;
    int          bad_model  = 0;
    int          bad_counts = 0;
    int          terms_read = 0;
    longint      start;
    longint      gain_sums   [4][16];
    int          gain_counts [16];
    int          bench_status;
    real         bench_a;
    real         bench_h     [8];
    coef_set_t   bench_set;
    int          fp32_status;
    coef_set_t   fp32_set;

    load_case(name, ok);
    if (!ok) return;
    reset_all();
    if (int'(case_params[4]) != lanes) begin
      fail($sformatf("case %s was made for %0d lanes, the design has %0d", name, case_params[4], lanes));
      return;
    end
    wlog      = int'(case_params[0]);
    threshold = int'(case_params[1]);

    // Distinct sets in use before the fit, so that a kept set is seen. The
    // gains without samples keep the identity set of the reset.
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        preload[ch][g] = IDENTITY_SET;
        if (case_used(ch, g)) begin
          preload[ch][g] = random_set(0.2);
          load_set(ch, g, preload[ch][g]);
        end
      end
    end
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      sb_unknown_ok[ch] = 1'b1;
    end

    // Estimation set up before the first sample
    reg_write(A_THRESHOLD, 32'(threshold));
    start_estimation(case_params[3][0], wlog);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      n_valid[ch] = 0;
    end
    for (int n = 0; n < stim_length; n++) begin /*verilator unroll_disable*/
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        n_valid[ch] += stim[n][32 * ch + 28];
      end
    end
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      target[ch]   = n_valid[ch] / (windows << model_wlog);
      src_mode[ch] = SRC_FILE;
    end
    stim_index = 0;
    stim_run   = 1'b1;
    while (stim_run) @(posedge clk);
    wait_cycles(32);
    // Each channel is judged once its round has ended, while the solver
    // serves the others.
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      start = cycle;
      forever begin
        reg_read(A_ROUNDS + 16'(4 * ch), data);
        if (data[15:0] >= target[ch]) break;
        if (cycle - start > 400000) begin
          fail($sformatf("case %s: channel %0d has %0d rounds after %0d cycles, expected %0d",
                         name, ch, data[15:0], cycle - start, target[ch]));
          break;
        end
        wait_cycles(64);
      end
      read_set(ch, last_gain[ch], set);
      sb_resolve(ch, set);

      // Every term against the case and the bench's own reference
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        for (int y = 0; y < 4; y++) begin /*verilator unroll_disable*/
          for (int k = 0; k < 16; k++) begin /*verilator unroll_disable*/
            index = ((ch * 16 + g) * 4 + y) * 16 + k;
            expected = longint'({{16{case_terms[index][47]}}, case_terms[index]});
            if (expected != est_sum[ch][g][y][k]) begin
              if (bad_model < 4)
                fail($sformatf("case %s: terms.hex gives %0d for ch %0d gain %0d type %0d lag %0d, the bench reference %0d",
                               name, expected, ch, g, y, k, est_sum[ch][g][y][k]));
              bad_model++;
            end
            if (!term_read(every_term, ch, g, y, k)) continue;
            terms_read++;
            read_term(ch, g, y, k, value, resp);
            if (resp != RESP_OKAY || value != expected) begin
              if (bad_terms < 8)
                fail($sformatf("case %s: term ch %0d gain %0d type %0d lag %0d reads %0d (%s), expected %0d",
                               name, ch, g, y, k, value, resp_name(resp), expected));
              bad_terms++;
            end
          end
        end
        for (int w = 0; w < windows; w++) begin /*verilator unroll_disable*/
          if (int'(case_counts[(ch * 16 + g) * windows + w]) != est_count[ch][g][w]) begin
            if (bad_counts < 4)
              fail($sformatf("case %s: counts.hex gives %0d for ch %0d gain %0d window %0d, the bench reference %0d",
                             name, case_counts[(ch * 16 + g) * windows + w], ch, g, w, est_count[ch][g][w]));
            bad_counts++;
          end
        end
      end
      reg_read(A_DROPS + 16'(4 * ch), data);
      if (data[15:0] != 0) fail($sformatf("case %s: channel %0d dropped %0d blocks", name, ch, data[15:0]));

      // Verdicts and coefficient sets
      any_fail[ch]  = 1'b0;
      unchecked[ch] = 1'b0;
      all_pass[ch]  = 1'b1;
      reg_read(A_FIT_FAIL + 16'(4 * ch), fit_fail);
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        index  = (ch * 16 + g) * 10;
        status = int'(case_coefs[index]);
        if (case_used(ch, g)) read_set(ch, g, set);
        else read_first_words(ch, g, set);
        if (status == 1) any_fail[ch] = 1'b1;
        if (status == 3) unchecked[ch] = 1'b1;
        if (status == 1 || status == 3) all_pass[ch] = 1'b0;
        if (status == 0 && est_seen(ch, g, threshold))
          fail($sformatf("case %s: ch %0d gain %0d is seen by the counts but not in coefs.hex", name, ch, g));
        if (status == 2 && !est_seen(ch, g, threshold))
          fail($sformatf("case %s: ch %0d gain %0d is fitted in coefs.hex but not seen by the counts", name, ch, g));

        // The bench's own fit of its reference terms agrees with the case
        if (status == 1 || status == 2) begin
          for (int y = 0; y < 4; y++) begin
            for (int k = 0; k < 16; k++) gain_sums[y][k] = est_sum[ch][g][y][k];
          end
          for (int w = 0; w < 16; w++) gain_counts[w] = (w < windows) ? est_count[ch][g][w] : 0;
          bench_status = fit_double(gain_sums, gain_counts, threshold, bench_a, bench_h);
          bench_set    = fit_to_set(bench_a, bench_h);
          if ((status == 1) != (bench_status != 0))
            fail($sformatf("case %s: ch %0d gain %0d has status %0d in coefs.hex, the bench's fit gives %0d",
                           name, ch, g, status, bench_status));
          else if (status == 2)
            for (int c = 0; c < 9; c++) begin
              int want = int'($signed(case_coefs[index + 1 + c]));
              int mine = int'($signed(bench_set[16 * c +: 16]));
              /*verilator unroll_disable*/
              if (mine - want > 1 || want - mine > 1)
                fail($sformatf("case %s: ch %0d gain %0d coefficient %0d is %0d in coefs.hex, %0d in the bench's fit",
                               name, ch, g, c, want, mine));
            end

          // The verdict and the set exactly as the FP32 reference gives them
          fp32_status = fit_fp32(gain_sums, gain_counts, threshold, fp32_set);
          if ((fp32_status != 0) != fit_fail[g])
            fail($sformatf("case %s: ch %0d gain %0d FIT_FAIL %0d, the FP32 reference gives status %0d",
                           name, ch, g, fit_fail[g], fp32_status));
          else if (fp32_status == 0 && set != fp32_set)
            fail($sformatf("case %s: ch %0d gain %0d set%s, the FP32 reference gives%s",
                           name, ch, g, set_text(set), set_text(fp32_set)));
        end
        case (status)
          0, 1: begin
            if (fit_fail[g] != (status == 1))
              fail($sformatf("case %s: ch %0d gain %0d FIT_FAIL %0d, expected %0d", name, ch, g, fit_fail[g], status == 1));
            if (set != preload[ch][g])
              fail($sformatf("case %s: ch %0d gain %0d set%s changed from%s", name, ch, g, set_text(set), set_text(preload[ch][g])));
          end
          2: begin
            if (fit_fail[g])
              fail($sformatf("case %s: ch %0d gain %0d fit failed, expected to succeed", name, ch, g));
            for (int c = 0; c < 9; c++) begin
              int got  = int'($signed(set[16 * c +: 16]));
              int want = int'($signed(case_coefs[index + 1 + c]));
              /*verilator unroll_disable*/
              if (got - want > 8 || want - got > 8)
                fail($sformatf("case %s: ch %0d gain %0d coefficient %0d is %0d, expected %0d", name, ch, g, c, got, want));
            end
          end
          3: ;
          default: fail($sformatf("case %s: status %0d in coefs.hex", name, status));
        endcase
      end
    end
    note($sformatf("case %s: %0d of %0d terms read differ from the case, %0d case terms and %0d counts differ from the bench reference",
                   name, bad_terms, terms_read, bad_model, bad_counts));

    // Rounds and round bits, with the solver idle
    wait_solver_idle(200000);
    read_rounds(rounds);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (rounds[ch] != target[ch])
        fail($sformatf("case %s: channel %0d completed %0d rounds, expected %0d", name, ch, rounds[ch], target[ch]));
    end
    reg_read(A_IRQ_STATUS, data);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (data[ch] != (target[ch] > 0))
        fail($sformatf("case %s: round_done[%0d] is %0d", name, ch, data[ch]));
      if (!unchecked[ch] && data[4 + ch] != any_fail[ch])
        fail($sformatf("case %s: fit_failed[%0d] is %0d, expected %0d", name, ch, data[4 + ch], any_fail[ch]));
    end

    // Replay with estimation off: the sets now stored are the ones in use
    set_control(1'b0, case_params[3][0], wlog);
    model_on = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      sb_unknown_ok[ch] = 1'b0;
      commit(ch);
      bb_re[ch].delete();
      bb_im[ch].delete();
    end
    wait_cycles(300);
    bb_capture = 1'b1;
    stim_index = 0;
    stim_run   = 1'b1;

    // Without a spectrum to take, the first 1,536 cycles of the case will do
    if (image == IMAGE_NONE) begin
      wait_cycles(1536);
      stim_run = 1'b0;
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        src_mode[ch] = SRC_OFF;
      end
    end
    while (stim_run) @(posedge clk);
    wait_cycles(16);
    bb_capture = 1'b0;

    // Image rejection at +fs/8, from the replayed case and from a clean
    // probe tone (which shows the image that the corrector itself adds)
    if (image != IMAGE_NONE) begin
      for (int ch = 0; ch < 4; ch++) begin
        real uncorrected;
        real after;
        /*verilator unroll_disable*/
        if (bb_re[ch].size() < 4096) begin
          fail($sformatf("case %s: channel %0d gave %0d samples", name, ch, bb_re[ch].size()));
          continue;
        end
        spec_re.delete();
        spec_im.delete();
        for (int n = 0; n < stim_length; n++) begin /*verilator unroll_disable*/
          line = stim[n][32 * ch +: 32];
          if (line[28]) begin
            spec_re.push_back(real'($signed(line[23:12])));
            spec_im.push_back(real'($signed(line[11:0])));
          end
        end
        uncorrected = image_rejection(spec_re.size() - 4096, 4096, 0.125);
        spec_re = bb_re[ch];
        spec_im = bb_im[ch];
        after = image_rejection(spec_re.size() - 4096, 4096, 0.125);
        image_case[ch]   = after;
        image_before[ch] = uncorrected;
        $display("case %s channel %0d: signal image rejection at +fs/8 %0.1f dB before and %0.1f dB after correction",
                 name, ch, uncorrected, after);
      end
    end

    if (image == IMAGE_PROBE) begin
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        src_mode[ch]   = SRC_TONE;
        src_sigma[ch]  = 0.0;
        src_amp[ch]    = 1500.0;
        src_freq[ch]   = 0.125;
        src_q_gain[ch] = 1.0;
        src_q_skew[ch] = 0.0;
        src_gain[ch]   = last_gain[ch];
        bb_re[ch].delete();
        bb_im[ch].delete();
      end
      wait_cycles(32);
      bb_capture = 1'b1;
      wait_cycles(4200);
      bb_capture = 1'b0;
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        spec_re = bb_re[ch];
        spec_im = bb_im[ch];
        image_probe[ch] = image_rejection(spec_re.size() - 4096, 4096, 0.125);
        $display("case %s channel %0d: probe tone image rejection %0.1f dB (all fits passed: %0d)",
                 name, ch, image_probe[ch], all_pass[ch]);
      end
      image_pass = all_pass;
    end
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch] = SRC_OFF;
    end
    wait_cycles(20);
  endtask

  // Floor of the image rejection at +fs/8 after one set of 1,024-sample
  // windows, judged on the probe tone in the balanced case, where the
  // receivers add no image and the corrector's own is the whole of it. The
  // signal-band figures are printed only: the case's wideband noise sets
  // them, and the imbalanced receivers' own image is not known here.
  localparam real IMAGE_FLOOR_DB = 26.0;

  task automatic test_fit_offdc();
    run_case("offdc_balanced", IMAGE_PROBE, 1'b0);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (image_pass[ch] && image_probe[ch] < IMAGE_FLOOR_DB)
        fail($sformatf("offdc_balanced channel %0d: probe image rejection %0.1f dB below %0.1f dB",
                       ch, image_probe[ch], IMAGE_FLOOR_DB));
    end
    run_case("offdc_imbalanced", IMAGE_SIGNAL, 1'b0);
  endtask

  task automatic test_fit_reject();
    run_case("single_tone", IMAGE_NONE, 1'b0);
    run_case("window_only", IMAGE_NONE, 1'b0);
  endtask

  // Every fit of band_limited must need the diagonal load, or the case no
  // longer tests it.
  task automatic test_fit_band();
    longint sums   [4][16];
    int     counts [16];
    real    a;
    real    h      [8];
    run_case("band_limited", IMAGE_NONE, 1'b0);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        if (!case_used(ch, g)) continue;
        for (int y = 0; y < 4; y++) begin
          for (int k = 0; k < 16; k++) sums[y][k] = est_sum[ch][g][y][k];
        end
        for (int w = 0; w < 16; w++) counts[w] = (w < windows) ? est_count[ch][g][w] : 0;
        if (fit_double(sums, counts, int'(case_params[1]), a, h, 1'b0) != 3)
          fail($sformatf("case band_limited: ch %0d gain %0d does not fail at a pivot without the diagonal load", ch, g));
      end
    end
  endtask

  task automatic test_window_grid();
    run_case("window_grid", IMAGE_NONE, 1'b1);
  endtask
