// =============================================================================
// sram_model_tb.sv : bank SRAM model in lockstep with the kit's
// =============================================================================

`timescale 1ns / 1ps

module sram_model_tb;

  localparam realtime PERIOD     = 10ns;
  localparam realtime X_EDGE     = 1ns;
  localparam int      CYCLES     = 40000;
  localparam int      WORDS      = 256;
  localparam int      MAX_REPORT = 10;

  typedef enum int {
    READ, WRITE, WRITE_THROUGH, IDLE, DESELECTED,
    X_DATA, X_MASK, X_ADDRESS_READ, X_ADDRESS_WRITE, X_SELECT,
    X_WRITE, X_WRITE_READ, X_READ, X_CLOCK, X_DELAY,
    KINDS
  } kind_t;

  localparam string KIND_NAMES [KINDS] = '{
    "read", "write", "write-through", "idle", "deselected",
    "X data", "X mask", "X address, read", "X address, write", "X select",
    "X write enable", "X write enable, read", "X read enable", "X clock edge", "X delay select"
  };

  logic        clk    = 1'b0;
  logic        select = 1'b0;
  logic        write  = 1'b0;
  logic        read   = 1'b0;
  logic [7:0]  address = '0;
  logic [47:0] data   = '0;
  logic [47:0] mask   = '0;
  logic        delay  = 1'b1;
  wire  [47:0] kit_dout;
  wire  [47:0] model_dout;

  // ===========================================================================
  // Models
  // ===========================================================================

  // Both instances name the same module, and the configuration
  // sram_model_config binds each one to its own library.
  RM_IHPSG13_1P_256x48_c2_bm_bist kit_sram (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (delay),
    .A_DOUT      (kit_dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist bank_model (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (delay),
    .A_DOUT      (model_dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int unsigned kind_count [KINDS];
  bit          written [WORDS];
  logic [7:0]  hot [4];
  logic [7:0]  last_address = '0;
  bit          last_access = 1'b0;
  int unsigned same_address = 0;
  int unsigned unwritten_reads = 0;

  function automatic kind_t pick_kind();
    int unsigned roll = $urandom_range(99);
    if (roll < 26) return READ;
    if (roll < 52) return WRITE;
    if (roll < 60) return WRITE_THROUGH;
    if (roll < 66) return IDLE;
    if (roll < 72) return DESELECTED;
    return kind_t'(X_DATA + (roll - 72) % (KINDS - X_DATA));
  endfunction

  // Half the accesses reuse the last address or one of four hot words, so
  // that a word is often read right after its write.
  function automatic logic [7:0] pick_address();
    int unsigned roll = $urandom_range(99);
    if (roll < 30) return last_address;
    if (roll < 50) return hot[$urandom_range(3)];
    return 8'($urandom);
  endfunction

  function automatic logic [47:0] pick_mask();
    logic [47:0] lanes;
    case ($urandom_range(5))
      0, 1: return '1;
      2:    return '0;
      3: begin
        for (int lane = 0; lane < 6; lane++)
          lanes[lane * 8 +: 8] = {8{1'($urandom)}};
        return lanes;
      end
      4:    return 48'b1 << $urandom_range(47);
      default: return {16'($urandom), 32'($urandom)};
    endcase
  endfunction

  function automatic logic [47:0] random_word();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // Some bits of a word turned to X
  function automatic logic [47:0] unknown_bits(logic [47:0] word);
    logic [47:0] unknown = 48'b1 << $urandom_range(47);
    if ($urandom_range(1))
      unknown |= random_word() & random_word();
    for (int bit_index = 0; bit_index < 48; bit_index++)
      if (unknown[bit_index])
        word[bit_index] = 1'bx;
    return word;
  endfunction

  task automatic drive(kind_t kind);
    select  = 1'b1;
    write   = 1'b0;
    read    = 1'b0;
    delay   = 1'b1;
    address = pick_address();
    data    = random_word();
    mask    = pick_mask();

    case (kind)
      READ:          read = 1'b1;
      WRITE:         write = 1'b1;
      WRITE_THROUGH: {write, read} = 2'b11;
      IDLE:          ;
      DESELECTED: begin
        select = 1'b0;
        {write, read} = 2'($urandom);
      end
      X_DATA: begin
        {write, read} = {1'b1, 1'($urandom)};
        data = unknown_bits(data);
      end
      X_MASK: begin
        {write, read} = {1'b1, 1'($urandom)};
        mask = unknown_bits(mask);
      end
      X_ADDRESS_READ: begin
        read = 1'b1;
        address[$urandom_range(7)] = 1'bx;
      end
      X_ADDRESS_WRITE: begin
        {write, read} = {1'b1, 1'($urandom)};
        address[$urandom_range(7)] = 1'bx;
      end
      X_SELECT: begin
        select = 1'bx;
        {write, read} = 2'($urandom);
      end
      X_WRITE:      write = 1'bx;
      X_WRITE_READ: {write, read} = 2'bx1;
      X_READ: begin
        write = 1'($urandom);
        read  = 1'bx;
      end
      X_CLOCK: {write, read} = 2'($urandom);
      X_DELAY: begin
        {write, read} = 2'($urandom);
        delay = 1'bx;
      end
      default: ;
    endcase
  endtask

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // After a read with X on A_WEN the kit's model reads the word, while the
  // bank model gives X in every bit that the write would have changed. Until
  // the next read only the known bits of the bank model are compared.
  bit          pessimistic = 1'b0;
  int unsigned cycles_compared = 0;
  int unsigned reads_compared = 0;
  int unsigned known_reads = 0;
  int unsigned pessimistic_reads = 0;
  int unsigned pessimistic_bits = 0;
  int unsigned mismatches = 0;

  function automatic bit outputs_agree();
    if (!pessimistic)
      return model_dout === kit_dout;
    for (int bit_index = 0; bit_index < 48; bit_index++)
      if (model_dout[bit_index] !== 1'bx && model_dout[bit_index] !== kit_dout[bit_index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [47:0] differing_bits();
    logic [47:0] differing;
    for (int bit_index = 0; bit_index < 48; bit_index++)
      differing[bit_index] = model_dout[bit_index] !== kit_dout[bit_index];
    return differing;
  endfunction

  task automatic compare(int cycle, kind_t kind, bit was_read);
    cycles_compared++;
    if (was_read) begin
      reads_compared++;
      if (!$isunknown(kit_dout))
        known_reads++;
      if (pessimistic)
        for (int bit_index = 0; bit_index < 48; bit_index++)
          if (model_dout[bit_index] === 1'bx && kit_dout[bit_index] !== 1'bx)
            pessimistic_bits++;
    end
    if (outputs_agree())
      return;
    mismatches++;
    if (mismatches <= MAX_REPORT)
      $error("sram-model: cycle %0d after %s at address 8'b%b: kit %h, model %h, bits %h differ",
             cycle, KIND_NAMES[kind], address, kit_dout, model_dout, differing_bits());
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  initial begin
    automatic kind_t kind = IDLE;
    automatic bit    was_read = 1'b0;
    automatic bit    access;
    automatic int    missing = 0;

    foreach (hot[index])
      hot[index] = 8'($urandom);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      compare(cycle, kind, was_read);

      // The first cycles read before any write, so that the outputs start
      // unknown and unwritten words are read.
      kind = (cycle < 64) ? (cycle % 2 ? READ : IDLE) : pick_kind();
      drive(kind);
      kind_count[kind]++;

      access = select === 1'b1 && (write === 1'b1 || read === 1'b1);
      if (access && last_access && address === last_address)
        same_address++;
      last_access = access;
      if (!$isunknown(address))
        last_address = address;

      was_read = select === 1'b1 && read === 1'b1;
      if (was_read) begin
        pessimistic = kind == X_WRITE_READ;
        if (kind == X_WRITE_READ)
          pessimistic_reads++;
        if (!$isunknown(address) && !written[address])
          unwritten_reads++;
      end
      if (select === 1'b1 && write === 1'b1 && !$isunknown(address) && |mask === 1'b1)
        written[address] = 1'b1;

      #(PERIOD / 2);
      if (kind == X_CLOCK) begin
        clk = 1'bx;
        #(X_EDGE);
        clk = 1'b1;
        #(PERIOD / 2 - X_EDGE);
      end
      else begin
        clk = 1'b1;
        #(PERIOD / 2);
      end
      clk = 1'b0;
    end
    compare(CYCLES, kind, was_read);

    for (int index = 0; index < KINDS; index++) begin
      $display("sram-model: %s %6d cycles", padded(KIND_NAMES[index], 22), kind_count[index]);
      if (kind_count[index] == 0) begin
        missing++;
        $error("sram-model: no cycle of kind %s", KIND_NAMES[index]);
      end
    end
    $display("sram-model: %0d accesses right after one to the same address, %0d reads of unwritten words",
             same_address, unwritten_reads);
    $display("sram-model: %0d reads with X on the write enable compared on the known bits only, %0d bits X in the model alone",
             pessimistic_reads, pessimistic_bits);
    $display("sram-model: %0d reads with every bit known in the kit's model", known_reads);
    if (same_address == 0 || unwritten_reads == 0 || pessimistic_reads == 0) begin
      missing++;
      $error("sram-model: a required access pattern was not driven");
    end

    $display("sram-model: %0d reads compared, %0d mismatches", reads_compared, mismatches);
    if (mismatches > 0 || missing > 0)
      $fatal(1, "sram-model: FAIL over %0d cycles", cycles_compared);
    $finish;
  end

endmodule
