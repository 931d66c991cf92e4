// =============================================================================
// iqc_bank_control.sv : correlation banks, drain, snapshot and sweep
// =============================================================================

module iqc_bank_control #(
  parameter  int LANES       = 16,
  localparam int WINDOWS     = 64 / LANES,
  localparam int WINDOW_BITS = $clog2(WINDOWS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // requests from the top
  input  logic                          cfg_clear,
  input  logic                          snap_req,
  input  logic                          snap_term,
  input  logic [3:0]                    snap_gain,
  input  logic [5:0]                    snap_index,
  input  logic                          snap_decay,

  // flush register
  input  logic                          flush_busy,
  input  logic                          flush_ready,
  input  logic [3:0]                    flush_gain,
  input  logic [WINDOW_BITS-1:0]        flush_window,
  input  logic                          flush_last,
  input  logic [LANES-1:0][29:0]        flush_value,

  // counts and flags in the window controller
  input  logic [27:0]                   count_value,
  input  logic [15:0]                   big,
  output logic                          count_request,
  output logic [WINDOW_BITS-1:0]        count_window,
  output logic [3:0]                    count_gain,
  output logic                          count_halve,
  output logic                          big_clear,
  output logic [3:0]                    big_clear_gain,
  output logic                          sum_big,
  output logic [3:0]                    sum_big_gain,

  output logic                          clear,
  output logic                          sweep_start,
  output logic                          drain_start,
  output logic                          drain_release,
  output logic                          drain_set_done,

  output logic                          snap_valid,
  output logic                          snap_last,
  output logic [15:0]                   snap_data,
  output logic                          sts_ready
);

  localparam int TERMS_PER_BANK = LANES / 4;
  localparam int TERM_BITS      = (TERMS_PER_BANK > 1) ? $clog2(TERMS_PER_BANK) : 1;
  localparam int TERM_STEPS     = 2 * WINDOWS + 2;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DRAIN,
    SNAP,
    TERM
  } state_t;

  function automatic logic [47:0] add_saturate(input logic [47:0] sum, input logic [29:0] term);
    logic [47:0] extended;
    logic [47:0] result;
    extended = {{18{term[29]}}, term};
    result   = sum + extended;
    if (sum[47] == extended[47] && result[47] != sum[47])
      result = sum[47] ? 48'h8000_0000_0000 : 48'h7FFF_FFFF_FFFF;
    return result;
  endfunction

  function automatic logic is_big(input logic [47:0] sum);
    return sum[47] ? (~sum[46] | (sum[45:0] == '0)) : sum[46];
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  state_t      state;
  state_t      state_next;
  logic        clear_pending;
  logic        clear_any;
  logic        sweep_now;
  logic        snap_pending;
  logic        request_term;
  logic [3:0]  request_gain;
  logic [5:0]  request_index;
  logic        request_decay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear         <= 1'b0;
      clear_pending <= 1'b0;
      snap_pending  <= 1'b0;
      request_term  <= 1'b0;
      request_gain  <= '0;
      request_index <= '0;
      request_decay <= 1'b0;
    end else begin
      clear         <= cfg_clear;
      clear_pending <= clear_any & ~sweep_now;
      if (snap_req) begin
        snap_pending  <= 1'b1;
        request_term  <= snap_term;
        request_gain  <= snap_gain;
        request_index <= snap_index;
        request_decay <= snap_decay;
      end else if (state == IDLE && (state_next == SNAP || state_next == TERM)) begin
        snap_pending  <= 1'b0;
      end
    end
  end

  // A clear waits for a snapshot or term read to end, and aborts a drain.
  assign clear_any   = clear | clear_pending;
  assign sweep_now   = clear_any & (state != SNAP) & (state != TERM);
  assign sweep_start = sweep_now;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [7:0]             sweep_address;
  logic [5:0]             step;
  logic [3:0]             lag;
  logic [1:0]             type_index;
  logic [1:0]             part;
  logic                   halve;
  logic [TERM_BITS-1:0]   drain_term;
  logic                   drain_wait;
  logic [3:0]             drain_gain;
  logic [WINDOW_BITS-1:0] drain_window;
  logic                   drain_last;
  logic [2:0]             issue_age;
  logic                   pipeline_empty;
  logic                   issue_allowed;
  logic                   drain_issue;
  logic [TERM_BITS-1:0]   issue_term;
  logic [3:0]             issue_gain;
  logic [WINDOW_BITS-1:0] issue_window;
  logic                   issue_last;
  logic                   snap_start;
  logic                   snap_end;
  logic                   term_phase;

  logic                   valid_issue;
  logic                   valid_read;
  logic                   valid_capture;
  logic                   valid_write;

  // Reads go out at most every other cycle and each write follows its read
  // by three, so a new flush may start two cycles after the last read or
  // four and more, never three. At one term per bank the gap is at least
  // four, so that a read never meets the write of the same address.
  assign issue_allowed  = ((TERMS_PER_BANK > 1) && issue_age == 3'd2) || issue_age >= 3'd4;
  assign pipeline_empty = ~(valid_issue | valid_read | valid_capture | valid_write | sum_big);

  assign drain_start    = (state == IDLE) & ~clear_any & flush_ready & issue_allowed;
  assign drain_issue    = drain_start | ((state == DRAIN) & ~drain_wait & ~clear_any);
  assign issue_term     = drain_start ? '0 : drain_term;
  assign issue_gain     = drain_start ? flush_gain : drain_gain;
  assign issue_window   = drain_start ? flush_window : drain_window;
  assign issue_last     = (drain_start ? flush_last : drain_last) & (issue_term == TERM_BITS'(TERMS_PER_BANK - 1));
  assign drain_release  = drain_issue & (issue_term == TERM_BITS'(TERMS_PER_BANK - 1));

  assign snap_start     = (state == IDLE) & ~clear_any & ~flush_busy & snap_pending & pipeline_empty;
  assign term_phase     = (state == SNAP) & (step == 6'(TERM_STEPS));
  assign snap_end       = ((state == SNAP) & term_phase & (lag == 4'd15) & (type_index == 2'd3) & (part == 2'd2))
                        | ((state == TERM) & (step == 6'd5));

  always_comb begin
    state_next = state;
    if (sweep_now)
      state_next = SWEEP;
    else begin
      case (state)
        SWEEP: if (sweep_address == 8'hFF) state_next = IDLE;
        IDLE: begin
          if (drain_start)
            state_next = (TERMS_PER_BANK > 1) ? DRAIN : IDLE;
          else if (snap_start)
            state_next = request_term ? TERM : SNAP;
        end
        DRAIN: if (drain_release) state_next = IDLE;
        SNAP:  if (snap_end) state_next = IDLE;
        TERM:  if (snap_end) state_next = IDLE;
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SWEEP;
      sweep_address <= '0;
      step          <= '0;
      lag           <= '0;
      type_index    <= '0;
      part          <= '0;
      halve         <= 1'b0;
      drain_term    <= '0;
      drain_wait    <= 1'b0;
      drain_gain    <= '0;
      drain_window  <= '0;
      drain_last    <= 1'b0;
      issue_age     <= 3'd7;
      sts_ready     <= 1'b0;
    end else begin
      state     <= state_next;
      sts_ready <= (state_next != SWEEP) & ~(clear_any & ~sweep_now);

      // sweep
      if (sweep_now)
        sweep_address <= '0;
      else if (state == SWEEP)
        sweep_address <= sweep_address + 8'd1;

      // drain
      if (drain_issue)
        issue_age <= 3'd1;
      else if (issue_age != 3'd7)
        issue_age <= issue_age + 3'd1;

      if (drain_start) begin
        drain_gain   <= flush_gain;
        drain_window <= flush_window;
        drain_last   <= flush_last;
        drain_term   <= TERM_BITS'(1);
        drain_wait   <= 1'b1;
      end else if (drain_issue) begin
        drain_term   <= drain_term + 1'b1;
        drain_wait   <= 1'b1;
      end else begin
        drain_wait   <= 1'b0;
      end

      // snapshot and term read
      if (snap_start) begin
        step       <= '0;
        lag        <= '0;
        type_index <= '0;
        part       <= '0;
        halve      <= ~request_term & (request_decay | big[request_gain]);
      end else if (state == SNAP || state == TERM) begin
        if (!term_phase)
          step <= step + 6'd1;
        if (term_phase) begin
          if (part == 2'd2) begin
            part       <= '0;
            type_index <= type_index + 2'd1;
            if (type_index == 2'd3)
              lag <= lag + 4'd1;
          end else begin
            part <= part + 2'd1;
          end
        end
      end
    end
  end

  assign big_clear      = snap_start & ~request_term;
  assign big_clear_gain = request_gain;

  // counts are asked for in even steps and arrive two steps later
  assign count_request  = (state == SNAP) & ~step[0] & (step < 6'(2 * WINDOWS));
  assign count_window   = WINDOW_BITS'(step[5:1]);
  assign count_gain     = request_gain;
  assign count_halve    = halve;

  // ---------------------------------------------------------------------------
  // Drain pipeline
  // ---------------------------------------------------------------------------

  logic [3:0][47:0]       write_data;
  logic [3:0][29:0]       term_issue;
  logic [3:0][29:0]       term_hold;
  logic [7:0]             address_issue;
  logic [7:0]             address_hold;
  logic [3:0]             gain_issue;
  logic [3:0]             gain_hold;
  logic [3:0]             gain_write;
  logic                   last_issue;
  logic                   last_hold;
  logic                   last_write;
  logic [3:0]             issue_lag;
  logic                   issue_clk;
  logic                   hold_clk;

  assign issue_lag = 4'(issue_window * TERMS_PER_BANK + issue_term);

  iqc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (drain_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_issue    <= '0;
      address_issue <= '0;
      gain_issue    <= '0;
      last_issue    <= 1'b0;
    end else begin
      for (int y = 0; y < 4; y++)
        term_issue[y] <= flush_value[4 * issue_term + y];
      address_issue <= {issue_gain, issue_lag};
      gain_issue    <= issue_gain;
      last_issue    <= issue_last;
    end
  end

  iqc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (valid_read),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_hold    <= '0;
      address_hold <= '0;
      gain_hold    <= '0;
      last_hold    <= 1'b0;
    end else begin
      term_hold    <= term_issue;
      address_hold <= address_issue;
      gain_hold    <= gain_issue;
      last_hold    <= last_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_issue    <= 1'b0;
      valid_read     <= 1'b0;
      valid_capture  <= 1'b0;
      valid_write    <= 1'b0;
      gain_write     <= '0;
      last_write     <= 1'b0;
      sum_big        <= 1'b0;
      sum_big_gain   <= '0;
      drain_set_done <= 1'b0;
    end else if (sweep_now) begin
      valid_issue    <= 1'b0;
      valid_read     <= 1'b0;
      valid_capture  <= 1'b0;
      valid_write    <= 1'b0;
      sum_big        <= 1'b0;
      drain_set_done <= 1'b0;
    end else begin
      valid_issue    <= drain_issue;
      valid_read     <= valid_issue;
      valid_capture  <= valid_read;
      valid_write    <= valid_capture;
      if (valid_capture) begin
        gain_write <= gain_hold;
        last_write <= last_hold;
      end
      sum_big        <= valid_write & (is_big(write_data[0]) | is_big(write_data[1])
                                     | is_big(write_data[2]) | is_big(write_data[3]));
      sum_big_gain   <= gain_write;
      drain_set_done <= valid_write & last_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------

  logic [3:0]        ram_enable;
  logic              ram_write;
  logic [7:0]        ram_address;
  logic [3:0]        ram_enable_next;
  logic              ram_write_next;
  logic [7:0]        ram_address_next;
  logic [3:0][47:0]  write_data_next;
  logic              write_data_load;
  logic [3:0][47:0]  read_data;
  logic [3:0][47:0]  read_captured;
  logic              read_done;
  logic              write_clk;
  logic              capture_clk;

  always_comb begin
    ram_enable_next  = '0;
    ram_write_next   = 1'b0;
    ram_address_next = ram_address;
    write_data_next  = '0;
    write_data_load  = 1'b0;

    if (sweep_now) begin
      ram_enable_next  = '0;
    end else if (state == SWEEP) begin
      ram_enable_next  = '1;
      ram_write_next   = 1'b1;
      ram_address_next = sweep_address;
      write_data_load  = 1'b1;
    end else if (valid_capture) begin
      ram_enable_next  = '1;
      ram_write_next   = 1'b1;
      ram_address_next = address_hold;
      write_data_load  = 1'b1;
      for (int y = 0; y < 4; y++)
        write_data_next[y] = add_saturate(read_captured[y], term_hold[y]);
    end else if (drain_issue) begin
      ram_enable_next  = '1;
      ram_address_next = {issue_gain, issue_lag};
    end else if (state == SNAP && step == 6'd0) begin
      ram_enable_next  = '1;
      ram_address_next = {request_gain, 4'd0};
    end else if (term_phase && type_index == 2'd3 && part == 2'd0 && lag != 4'd15) begin
      ram_enable_next  = '1;
      ram_address_next = {request_gain, lag + 4'd1};
    end else if (term_phase && type_index == 2'd0 && part == 2'd1 && halve) begin
      ram_enable_next  = '1;
      ram_write_next   = 1'b1;
      ram_address_next = {request_gain, lag};
      write_data_load  = 1'b1;
      for (int y = 0; y < 4; y++)
        write_data_next[y] = {read_captured[y][47], read_captured[y][47:1]};
    end else if (state == TERM && step == 6'd0) begin
      ram_enable_next  = 4'b0001 << request_index[5:4];
      ram_address_next = {request_gain, request_index[3:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable  <= '0;
      ram_write   <= 1'b0;
      ram_address <= '0;
      read_done   <= 1'b0;
    end else begin
      ram_enable  <= ram_enable_next;
      ram_write   <= ram_write_next;
      ram_address <= ram_address_next;
      read_done   <= (ram_enable != '0) & ~ram_write;
    end
  end

  iqc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      write_data <= '0;
    else
      write_data <= write_data_next;
  end

  // Each macro output goes straight into its capture register, because its
  // clock-to-output leaves no room for logic in the same cycle.
  iqc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      read_captured <= '0;
    else
      read_captured <= read_data;
  end

  for (genvar y = 0; y < 4; y++) begin : g_bank
    iqc_sram_256x48 u_bank (
      .clk        (clk),
      .enable     (ram_enable[y]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (write_data[y]),
      .read_data  (read_data[y])
    );
  end

  // ---------------------------------------------------------------------------
  // Answer stream
  // ---------------------------------------------------------------------------

  logic [47:0] term_word_source;
  logic [1:0]  term_word_part;
  logic [15:0] term_word;

  assign term_word_source = read_captured[(state == TERM) ? request_index[5:4] : type_index];
  assign term_word_part   = (state == TERM) ? 2'(step - 6'd3) : part;

  always_comb begin
    case (term_word_part)
      2'd0:    term_word = term_word_source[15:0];
      2'd1:    term_word = term_word_source[31:16];
      default: term_word = term_word_source[47:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_last  <= 1'b0;
      snap_data  <= '0;
    end else begin
      snap_valid <= 1'b0;
      snap_last  <= 1'b0;
      if (state == SNAP) begin
        if (step == 6'd1) begin
          snap_valid <= 1'b1;
          snap_data  <= 16'(WINDOWS);
        end else if (step >= 6'd2 && !term_phase) begin
          snap_valid <= 1'b1;
          snap_data  <= step[0] ? {4'd0, count_value[27:16]} : count_value[15:0];
        end else if (term_phase) begin
          snap_valid <= 1'b1;
          snap_last  <= snap_end;
          snap_data  <= term_word;
        end
      end else if (state == TERM && step >= 6'd3) begin
        snap_valid <= 1'b1;
        snap_last  <= snap_end;
        snap_data  <= term_word;
      end
    end
  end

endmodule
