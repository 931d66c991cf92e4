// =============================================================================
// iqc_solver_engine.sv : operation sequencer and datapath of the fit
// =============================================================================

module iqc_solver_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [4:0]   windows,
    output logic         active,
    output logic         done,
    output logic         failed,
    output logic [143:0] coefficients,
    output logic         mem_enable,
    output logic         mem_write,
    output logic [5:0]   mem_address,
    output logic [63:0]  mem_write_data,
    input  logic [63:0]  mem_read_data
);

    // -------------------------------------------------------------------------
    // Operation format
    // -------------------------------------------------------------------------

    localparam logic [2:0] MOD_NONE     = 3'd0;
    localparam logic [2:0] MOD_NEG      = 3'd1;
    localparam logic [2:0] MOD_NEG_HALF = 3'd2;
    localparam logic [2:0] MOD_SEED_RCP = 3'd3;
    localparam logic [2:0] MOD_SEED_RSQ = 3'd4;

    localparam logic [2:0] B_REG        = 3'd0;
    localparam logic [2:0] B_ONE        = 3'd1;
    localparam logic [2:0] B_ZERO       = 3'd2;
    localparam logic [2:0] B_MINUS_TWO  = 3'd3;
    localparam logic [2:0] B_EPSILON    = 3'd4;
    localparam logic [2:0] B_LOAD       = 3'd5;

    localparam logic [1:0] C_REG        = 2'd0;
    localparam logic [1:0] C_ZERO       = 2'd1;
    localparam logic [1:0] C_ONE_HALF   = 2'd2;
    localparam logic [1:0] C_TWO        = 2'd3;

    localparam logic [1:0] CHK_NONE     = 2'd0;
    localparam logic [1:0] CHK_NEGATIVE = 2'd1;
    localparam logic [1:0] CHK_NOT_POS  = 2'd2;

    typedef struct packed {
        logic       a_store;
        logic       c_store;
        logic [5:0] address;
        logic       half;
        logic [3:0] ra;
        logic [2:0] a_mod;
        logic [2:0] b_sel;
        logic [3:0] rb;
        logic [1:0] c_sel;
        logic [3:0] rc;
    } operand_t;

    typedef struct packed {
        logic       write_reg;
        logic [3:0] rd;
        logic       store_first;
        logic       store_second;
        logic [5:0] store_address;
        logic [1:0] check;
        logic       result_out;
        logic [3:0] result_index;
    } result_t;

    // Terms are stored in arrival order, two to a word: I.I, Q.Q, I.Q and
    // Q.I of lag 0, then I.I, I.Q and Q.I of lags 1 to 7, then I.I of lags 8
    // to 14. Window counts sit in column 7 of each row of the store.
    function automatic logic [5:0] term_slot(input logic [1:0] kind, input logic [3:0] lag);
        logic [5:0] lag3;
        lag3 = {2'b00, lag} + {1'b0, lag, 1'b0};
        case (kind)
            2'd0:    term_slot = (lag == 4'd0) ? 6'd0 : (lag < 4'd8) ? lag3 + 6'd1 : {2'b00, lag} + 6'd17;
            2'd1:    term_slot = 6'd1;
            2'd2:    term_slot = (lag == 4'd0) ? 6'd2 : lag3 + 6'd2;
            default: term_slot = (lag == 4'd0) ? 6'd3 : lag3 + 6'd3;
        endcase
    endfunction

    function automatic logic [5:0] term_address(input logic [4:0] slot);
        term_address = {slot[3:1], 3'd5 + {2'b00, slot[4]}};
    endfunction

    function automatic logic [6:0] term_location(input logic [1:0] kind, input logic [3:0] lag);
        logic [5:0] slot;
        slot          = term_slot(kind, lag);
        term_location = {term_address(slot[4:0]), slot[0]};
    endfunction

    function automatic logic [5:0] l_address(input logic [2:0] column, input logic [3:0] row);
        l_address = {column, row[3:1]};
    endfunction

    function automatic logic [3:0] slot_lag(input logic [4:0] slot);
        logic [8:0] scaled;
        scaled = ({4'd0, slot} - 9'd1) * 9'd11;
        if (slot < 5'd4) begin
            slot_lag = 4'd0;
        end else if (slot < 5'd25) begin
            slot_lag = scaled[8:5];
        end else begin
            slot_lag = 4'(slot - 5'd17);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Sequencer state
    // -------------------------------------------------------------------------

    typedef enum logic [4:0] {
        PH_IDLE,
        PH_RCP_SEED,
        PH_RCP_ERROR,
        PH_RCP_UPDATE,
        PH_NORMALIZE,
        PH_COL_LOAD,
        PH_COL_INIT_FIRST,
        PH_COL_INIT_SECOND,
        PH_COL_REFERENCE,
        PH_COL_DOT,
        PH_COL_CHECK,
        PH_COL_ROOT,
        PH_COL_SCALE,
        PH_BACK_LOAD,
        PH_BACK_SOLVE,
        PH_POWER_INIT,
        PH_POWER_DOT,
        PH_POWER_SUM,
        PH_POWER_CHECK,
        PH_SCALE_ROOT,
        PH_OUTPUT,
        PH_FINISH
    } phase_t;

    phase_t     phase;
    logic [4:0] x;
    logic [3:0] y;
    logic [2:0] column;
    logic       batch;
    logic       iteration;
    logic [4:0] used_windows;
    logic [4:0] window_count;
    logic       fail_flag;

    logic [3:0] batch_size;
    logic [4:0] batch_left;

    assign batch_left = used_windows - {batch, 3'b000};
    assign batch_size = (batch_left > 5'd8) ? 4'd8 : batch_left[3:0];

    // -------------------------------------------------------------------------
    // Operation generator
    // -------------------------------------------------------------------------

    operand_t   op;
    result_t    res;
    logic       op_valid;
    logic       op_last;
    logic       phase_empty;

    logic [3:0] row;
    logic [3:0] window;
    logic [3:0] term_lag;
    logic [4:0] norm_slot;
    logic [7:0] lag_windows;
    logic [3:0] root_d;
    logic [3:0] root_y;
    logic [3:0] root_t;
    logic [3:0] root_u;
    logic [2:0] root_step;
    logic [3:0] back_row;
    logic [3:0] scale_row;

    assign row         = {1'b0, column} + {x[3:0]};
    assign norm_slot   = x;
    assign term_lag    = slot_lag(norm_slot);
    assign lag_windows = term_lag * window_count;
    assign window      = lag_windows[7:4];
    assign back_row    = {1'b0, y[2:0]};
    assign scale_row   = {1'b0, column[2:1], 1'b0} + x[3:0];

    always_comb begin
        op          = '0;
        res         = '0;
        op.a_mod    = MOD_NONE;
        op.b_sel    = B_ONE;
        op.c_sel    = C_ZERO;
        res.check   = CHK_NONE;
        op_valid    = 1'b0;
        op_last     = 1'b0;
        phase_empty = 1'b0;
        root_d      = 4'd0;
        root_y      = 4'd12;
        root_t      = 4'd13;
        root_u      = 4'd14;
        root_step   = 3'd0;

        case (phase)
            // Reciprocal of each window count, eight chains at a time
            PH_RCP_SEED: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                op.address    = {window_count_word(batch, x[2:0]), 3'd7};
                op.half       = x[0];
                op.a_mod      = MOD_SEED_RCP;
                res.write_reg = 1'b1;
                res.rd        = {1'b0, x[2:0]};
                op_last       = ({1'b0, x[3:0]} == {1'b0, batch_size} - 5'd1);
            end
            PH_RCP_ERROR: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                op.address    = {window_count_word(batch, x[2:0]), 3'd7};
                op.half       = x[0];
                op.a_mod      = MOD_NEG;
                op.b_sel      = B_REG;
                op.rb         = {1'b0, x[2:0]};
                op.c_sel      = C_TWO;
                res.write_reg = 1'b1;
                res.rd        = {1'b1, x[2:0]};
                op_last       = ({1'b0, x[3:0]} == {1'b0, batch_size} - 5'd1);
            end
            PH_RCP_UPDATE: begin
                op_valid      = 1'b1;
                op.ra         = {1'b0, x[2:0]};
                op.b_sel      = B_REG;
                op.rb         = {1'b1, x[2:0]};
                res.write_reg = 1'b1;
                res.rd        = {1'b0, x[2:0]};
                op_last       = ({1'b0, x[3:0]} == {1'b0, batch_size} - 5'd1);
            end

            // Terms divided by their window counts, in place
            PH_NORMALIZE: begin
                op_valid           = 1'b1;
                op.a_store         = 1'b1;
                op.address         = term_address(norm_slot);
                op.half            = norm_slot[0];
                if (window[3] == batch) begin
                    op.b_sel = B_REG;
                    op.rb    = {1'b0, window[2:0]};
                end
                res.store_first    = ~norm_slot[0];
                res.store_second   = norm_slot[0];
                res.store_address  = term_address(norm_slot);
                op_last            = (x == 5'd31);
            end

            // Active row of L
            PH_COL_LOAD: begin
                phase_empty   = (column == 3'd0);
                op_valid      = (column != 3'd0);
                op.a_store    = 1'b1;
                op.address    = l_address(x[2:0], {1'b0, column});
                op.half       = column[0];
                res.write_reg = 1'b1;
                res.rd        = {1'b0, x[2:0]};
                op_last       = (x[2:0] == column - 3'd1);
            end

            // Column of T + H, and r in row 8
            PH_COL_INIT_FIRST: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                if (row == 4'd8) begin
                    {op.address, op.half} = term_location(2'd3, {1'b0, column});
                end else begin
                    {op.address, op.half} = term_location(2'd0, x[3:0]);
                end
                if (x == 5'd0) begin
                    op.b_sel = B_LOAD;
                end
                res.write_reg = 1'b1;
                res.rd        = row;
                op_last       = (row == 4'd8);
            end
            PH_COL_INIT_SECOND: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                if (row == 4'd8) begin
                    {op.address, op.half} = term_location(2'd2, {1'b0, column});
                end else begin
                    {op.address, op.half} = term_location(2'd0, row + {1'b0, column});
                end
                op.c_sel      = C_REG;
                op.rc         = row;
                res.write_reg = 1'b1;
                res.rd        = row;
                op_last       = (row == 4'd8);
            end
            PH_COL_REFERENCE: begin
                op_valid      = 1'b1;
                op.ra         = {1'b0, column};
                op.b_sel      = B_EPSILON;
                res.write_reg = 1'b1;
                res.rd        = 4'd15;
                op_last       = 1'b1;
            end

            // Dot products, one term of every row in turn
            PH_COL_DOT: begin
                phase_empty   = (column == 3'd0);
                op_valid      = (column != 3'd0);
                if (row == {1'b0, column}) begin
                    op.ra = y;
                end else begin
                    op.a_store = 1'b1;
                    op.address = l_address(y[2:0], row);
                    op.half    = row[0];
                end
                op.a_mod      = MOD_NEG;
                op.b_sel      = B_REG;
                op.rb         = y;
                op.c_sel      = C_REG;
                op.rc         = row;
                res.write_reg = 1'b1;
                res.rd        = row;
                op_last       = (row == 4'd8) && (y[2:0] == column - 3'd1);
            end

            // Pivot positive and not below 2^-20 of its diagonal entry
            PH_COL_CHECK: begin
                op_valid  = 1'b1;
                if (x[0]) begin
                    op.ra     = 4'd15;
                    op.a_mod  = MOD_NEG;
                    op.c_sel  = C_REG;
                    op.rc     = {1'b0, column};
                    res.check = CHK_NEGATIVE;
                end else begin
                    op.ra     = {1'b0, column};
                    res.check = CHK_NOT_POS;
                end
                op_last   = x[0];
            end

            PH_COL_ROOT: begin
                op_valid  = 1'b1;
                root_d    = {1'b0, column};
                root_step = x[2:0];
                op_last   = (x[2:0] == 3'd6);
            end

            // Column of L written in pairs, inverse pivot on the diagonal
            PH_COL_SCALE: begin
                op_valid           = 1'b1;
                if (scale_row < {1'b0, column} || scale_row == 4'd9) begin
                    op.b_sel = B_ZERO;
                end else if (scale_row == {1'b0, column}) begin
                    op.ra = 4'd12;
                end else begin
                    op.ra    = scale_row;
                    op.b_sel = B_REG;
                    op.rb    = 4'd12;
                end
                res.store_first    = ~scale_row[0];
                res.store_second   = scale_row[0];
                res.store_address  = l_address(column, scale_row);
                op_last            = (scale_row == 4'd9);
            end

            // Back substitution: y from row 8 of L, then c in place
            PH_BACK_LOAD: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                op.address    = l_address(x[2:0], 4'd8);
                op.half       = 1'b0;
                res.write_reg = 1'b1;
                res.rd        = {1'b0, x[2:0]};
                op_last       = (x[2:0] == 3'd7);
            end
            PH_BACK_SOLVE: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                op.b_sel      = B_REG;
                op.rb         = back_row;
                res.write_reg = 1'b1;
                if (x == 5'd0) begin
                    op.address = l_address(y[2:0], back_row);
                    op.half    = y[0];
                    res.rd     = back_row;
                end else begin
                    op.address = l_address(3'(y[2:0] - x[2:0]), back_row);
                    op.half    = y[0];
                    op.a_mod   = MOD_NEG;
                    op.c_sel   = C_REG;
                    op.rc      = back_row - {1'b0, x[2:0]};
                    res.rd     = back_row - {1'b0, x[2:0]};
                end
                op_last       = (y[2:0] == 3'd0);
            end

            // Residual power P = R_QQ(0) + sum of c_j (Tc - 2 R_QI)_j
            PH_POWER_INIT: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                {op.address, op.half}    = term_location(2'd3, {1'b0, x[2:0]});
                op.b_sel      = B_MINUS_TWO;
                res.write_reg = 1'b1;
                res.rd        = {1'b1, x[2:0]};
                op_last       = (x[2:0] == 3'd7);
            end
            PH_POWER_DOT: begin
                op_valid      = 1'b1;
                op.a_store    = 1'b1;
                {op.address, op.half}    = term_location(2'd0, power_lag(x[2:0], y[2:0]));
                op.b_sel      = B_REG;
                op.rb         = {1'b0, y[2:0]};
                op.c_sel      = C_REG;
                op.rc         = {1'b1, x[2:0]};
                res.write_reg = 1'b1;
                res.rd        = {1'b1, x[2:0]};
                op_last       = (x[2:0] == 3'd7) && (y[2:0] == 3'd7);
            end
            PH_POWER_SUM: begin
                op_valid      = 1'b1;
                op.ra         = {1'b0, x[2:0]};
                op.b_sel      = B_REG;
                op.rb         = {1'b1, x[2:0]};
                if (x[2:0] == 3'd0) begin
                    op.c_store = 1'b1;
                    op.address = term_address(5'd1);
                    op.half    = 1'b1;
                end else begin
                    op.c_sel   = C_REG;
                    op.rc      = 4'd8;
                end
                res.write_reg = 1'b1;
                res.rd        = 4'd8;
                op_last       = (x[2:0] == 3'd7);
            end
            PH_POWER_CHECK: begin
                op_valid  = 1'b1;
                op.ra     = 4'd8;
                res.check = CHK_NOT_POS;
                op_last   = 1'b1;
            end

            // a = R_II(0) / sqrt(R_II(0) P)
            PH_SCALE_ROOT: begin
                op_valid = 1'b1;
                root_d   = 4'd9;
                root_y   = 4'd10;
                root_t   = 4'd11;
                root_u   = 4'd12;
                if (x == 5'd0 || x == 5'd8) begin
                    op.a_store    = 1'b1;
                    op.address    = term_address(5'd0);
                    op.half       = 1'b0;
                    op.b_sel      = B_REG;
                    op.rb         = (x == 5'd0) ? 4'd8 : 4'd10;
                    res.write_reg = 1'b1;
                    res.rd        = (x == 5'd0) ? 4'd9 : 4'd13;
                end
                root_step = 3'(x - 5'd1);
                op_last   = (x == 5'd8);
            end

            // a in Q2.14, h_k = -a c_k in Q1.15
            PH_OUTPUT: begin
                op_valid         = 1'b1;
                op.ra            = 4'd13;
                res.result_out   = 1'b1;
                res.result_index = x[3:0];
                if (x != 5'd0) begin
                    op.a_mod = MOD_NEG;
                    op.b_sel = B_REG;
                    op.rb    = {1'b0, 3'(x - 5'd1)};
                end
                op_last          = (x == 5'd8);
            end

            default: begin
            end
        endcase

        // Reciprocal square root: seed, then two Newton-Raphson steps of
        // t = d y, u = 1.5 - (t/2) y, y = y u
        if ((phase == PH_COL_ROOT) || (phase == PH_SCALE_ROOT && x != 5'd0 && x != 5'd8)) begin
            res.write_reg = 1'b1;
            op.a_store    = 1'b0;
            case (root_step)
                3'd0: begin
                    op.ra    = root_d;
                    op.a_mod = MOD_SEED_RSQ;
                    res.rd   = root_y;
                end
                3'd1, 3'd4: begin
                    op.ra    = root_d;
                    op.b_sel = B_REG;
                    op.rb    = root_y;
                    res.rd   = root_t;
                end
                3'd2, 3'd5: begin
                    op.ra    = root_t;
                    op.a_mod = MOD_NEG_HALF;
                    op.b_sel = B_REG;
                    op.rb    = root_y;
                    op.c_sel = C_ONE_HALF;
                    res.rd   = root_u;
                end
                default: begin
                    op.ra    = root_y;
                    op.b_sel = B_REG;
                    op.rb    = root_u;
                    res.rd   = root_y;
                end
            endcase
        end
    end

    function automatic logic [2:0] window_count_word(input logic batch_bit, input logic [2:0] lane);
        logic [3:0] window_index;
        window_index      = {batch_bit, lane};
        window_count_word = window_index[3:1];
    endfunction

    function automatic logic [3:0] power_lag(input logic [2:0] j, input logic [2:0] k);
        power_lag = (j >= k) ? {1'b0, 3'(j - k)} : {1'b0, 3'(k - j)};
    endfunction

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    // Ages and register words are packed arrays: the bit order of an
    // unpacked array is left to each reader, and two readers named these
    // flops differently.
    logic [9:1] age_valid;
    result_t    age_result [1:9];
    operand_t   age1_operand;
    operand_t   age2_operand;

    // The next operation waits in a register, so the hazard check below
    // starts from flops and not from the generator.
    logic       candidate_valid;
    operand_t   candidate;
    result_t    candidate_result;

    logic       reads_a;
    logic       reads_b;
    logic       reads_c;
    logic       reads_store;
    logic       reg_hazard;
    logic       store_hazard;
    logic       issue;
    logic       load;
    logic       advance;

    assign reads_a     = !candidate.a_store;
    assign reads_b     = (candidate.b_sel == B_REG);
    assign reads_c     = (candidate.c_sel == C_REG) && !candidate.c_store;
    assign reads_store = candidate.a_store | candidate.c_store;

    // A register result is written 10 cycles after issue and read 2 cycles
    // after issue, so readers wait while the writer is 1 to 7 cycles old.
    always_comb begin
        reg_hazard   = 1'b0;
        store_hazard = reads_store && age_valid[9] && age_result[9].store_second;
        for (int k = 1; k <= 7; k++) begin
            if (age_valid[k] && age_result[k].write_reg) begin
                if ((reads_a && age_result[k].rd == candidate.ra) ||
                    (reads_b && age_result[k].rd == candidate.rb) ||
                    (reads_c && age_result[k].rd == candidate.rc)) begin
                    reg_hazard = 1'b1;
                end
            end
        end
        for (int k = 1; k <= 9; k++) begin
            if (reads_store && age_valid[k] && age_result[k].store_second &&
                age_result[k].store_address == candidate.address) begin
                store_hazard = 1'b1;
            end
        end
    end

    assign issue   = candidate_valid && !reg_hazard && !store_hazard && !fail_flag;
    assign load    = (!candidate_valid || issue) && !fail_flag;
    assign advance = load && (op_valid || phase_empty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid  <= 1'b0;
            candidate        <= '0;
            candidate_result <= '0;
        end else if (phase == PH_IDLE || fail_flag) begin
            candidate_valid <= 1'b0;
        end else if (load) begin
            candidate_valid  <= op_valid;
            candidate        <= op;
            candidate_result <= res;
        end
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    logic pipeline_empty;
    logic fixed_busy;

    always_comb begin
        pipeline_empty = 1'b1;
        for (int k = 1; k <= 9; k++) begin
            if (age_valid[k]) begin
                pipeline_empty = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= PH_IDLE;
            x            <= '0;
            y            <= '0;
            column       <= '0;
            batch        <= 1'b0;
            iteration    <= 1'b0;
            used_windows <= '0;
            window_count <= '0;
            done         <= 1'b0;
            failed       <= 1'b0;
        end else begin
            done <= 1'b0;

            if (phase == PH_IDLE) begin
                if (start) begin
                    phase        <= PH_RCP_SEED;
                    x            <= '0;
                    y            <= '0;
                    column       <= '0;
                    batch        <= 1'b0;
                    iteration    <= 1'b0;
                    window_count <= windows;
                    used_windows <= 5'(((9'd14 * {4'd0, windows}) >> 4) + 9'd1);
                end
            end else if (phase == PH_FINISH || fail_flag) begin
                if (pipeline_empty && !fixed_busy && !candidate_valid) begin
                    phase  <= PH_IDLE;
                    done   <= 1'b1;
                    failed <= fail_flag;
                end else begin
                    phase <= PH_FINISH;
                end
            end else if (advance) begin
                if (!op_last && !phase_empty) begin
                    case (phase)
                        PH_COL_DOT: begin
                            if (row == 4'd8) begin
                                x <= '0;
                                y <= y + 4'd1;
                            end else begin
                                x <= x + 5'd1;
                            end
                        end
                        PH_BACK_SOLVE: begin
                            if (x[2:0] == y[2:0]) begin
                                x <= '0;
                                y <= y - 4'd1;
                            end else begin
                                x <= x + 5'd1;
                            end
                        end
                        PH_POWER_DOT: begin
                            if (x[2:0] == 3'd7) begin
                                x <= '0;
                                y <= y + 4'd1;
                            end else begin
                                x <= x + 5'd1;
                            end
                        end
                        default: begin
                            x <= x + 5'd1;
                        end
                    endcase
                end else begin
                    x <= '0;
                    y <= '0;
                    case (phase)
                        PH_RCP_SEED: begin
                            phase <= PH_RCP_ERROR;
                        end
                        PH_RCP_ERROR: begin
                            phase <= PH_RCP_UPDATE;
                        end
                        PH_RCP_UPDATE: begin
                            iteration <= ~iteration;
                            phase     <= iteration ? PH_NORMALIZE : PH_RCP_ERROR;
                        end
                        PH_NORMALIZE: begin
                            if (batch_left > 5'd8) begin
                                batch <= 1'b1;
                                phase <= PH_RCP_SEED;
                            end else begin
                                phase <= PH_COL_LOAD;
                            end
                        end
                        PH_COL_LOAD: begin
                            phase <= PH_COL_INIT_FIRST;
                        end
                        PH_COL_INIT_FIRST: begin
                            phase <= PH_COL_INIT_SECOND;
                        end
                        PH_COL_INIT_SECOND: begin
                            phase <= PH_COL_REFERENCE;
                        end
                        PH_COL_REFERENCE: begin
                            phase <= PH_COL_DOT;
                        end
                        PH_COL_DOT: begin
                            phase <= PH_COL_CHECK;
                        end
                        PH_COL_CHECK: begin
                            phase <= PH_COL_ROOT;
                        end
                        PH_COL_ROOT: begin
                            phase <= PH_COL_SCALE;
                        end
                        PH_COL_SCALE: begin
                            column <= column + 3'd1;
                            phase  <= (column == 3'd7) ? PH_BACK_LOAD : PH_COL_LOAD;
                        end
                        PH_BACK_LOAD: begin
                            y     <= 4'd7;
                            phase <= PH_BACK_SOLVE;
                        end
                        PH_BACK_SOLVE: begin
                            phase <= PH_POWER_INIT;
                        end
                        PH_POWER_INIT: begin
                            phase <= PH_POWER_DOT;
                        end
                        PH_POWER_DOT: begin
                            phase <= PH_POWER_SUM;
                        end
                        PH_POWER_SUM: begin
                            phase <= PH_POWER_CHECK;
                        end
                        PH_POWER_CHECK: begin
                            phase <= PH_SCALE_ROOT;
                        end
                        PH_SCALE_ROOT: begin
                            phase <= PH_OUTPUT;
                        end
                        PH_OUTPUT: begin
                            phase <= PH_FINISH;
                        end
                        default: begin
                            phase <= PH_FINISH;
                        end
                    endcase
                end
            end
        end
    end

    assign active = (phase != PH_IDLE);

    // -------------------------------------------------------------------------
    // Pipeline of issued operations
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= 9; k++) begin
                age_valid[k]  <= 1'b0;
                age_result[k] <= '0;
            end
            age1_operand <= '0;
            age2_operand <= '0;
        end else begin
            age_valid[1]  <= issue;
            age_result[1] <= candidate_result;
            age1_operand  <= candidate;
            age2_operand  <= age1_operand;
            for (int k = 2; k <= 9; k++) begin
                age_valid[k]  <= age_valid[k-1];
                age_result[k] <= age_result[k-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Working store port
    // -------------------------------------------------------------------------

    logic [63:0] store_word;
    logic [31:0] pair_low;
    logic [31:0] fma_result;
    logic        fma_valid;
    logic        write_now;

    assign write_now      = age_valid[9] && age_result[9].store_second;
    assign mem_enable     = write_now || (reads_store && candidate_valid);
    assign mem_write      = write_now;
    assign mem_address    = write_now ? age_result[9].store_address : candidate.address;
    assign mem_write_data = {fma_result, pair_low};

    // Macro output goes straight into a register: its clock-to-output leaves
    // no time for logic in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_word <= '0;
        end else begin
            store_word <= mem_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_low <= '0;
        end else if (age_valid[9] && age_result[9].store_first) begin
            pair_low <= fma_result;
        end
    end

    // -------------------------------------------------------------------------
    // Operands
    // -------------------------------------------------------------------------

    logic [15:0][31:0] registers;
    logic [31:0] store_value;
    logic [31:0] a_raw;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] c_value;
    logic [31:0] seed_value;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;
    logic        operand_valid;

    assign store_value = age2_operand.half ? store_word[63:32] : store_word[31:0];
    assign a_raw       = age2_operand.a_store ? store_value : registers[age2_operand.ra];

    // -------------------------------------------------------------------------
    // Diagonal load
    // -------------------------------------------------------------------------

    logic [7:0]  count_exponent;
    logic [7:0]  load_halves;
    logic [3:0]  load_shift;
    logic [31:0] load_factor;

    // Smallest exponent among the used window counts, read as each count's
    // reciprocal is seeded
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_exponent <= 8'hff;
        end else if (start && phase == PH_IDLE) begin
            count_exponent <= 8'hff;
        end else if (age_valid[2] && age2_operand.a_mod == MOD_SEED_RCP && a_raw[30:23] < count_exponent) begin
            count_exponent <= a_raw[30:23];
        end
    end

    // Load shift and the diagonal factor 1 + 2^-s
    assign load_halves = (count_exponent - 8'd126) >> 1;
    assign load_shift  = (count_exponent <= 8'd137) ? 4'd0 : 4'(load_halves - 8'd5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_factor <= 32'h4000_0000;
        end else if (load_shift == 4'd0) begin
            load_factor <= 32'h4000_0000;
        end else begin
            load_factor <= {9'h07f, 23'h40_0000 >> (load_shift - 4'd1)};
        end
    end

    iqc_fp_seed u_seed (
        .value       (a_raw),
        .square_root (age2_operand.a_mod == MOD_SEED_RSQ),
        .seed        (seed_value)
    );

    always_comb begin
        case (age2_operand.a_mod)
            MOD_NEG:      a_value = {~a_raw[31], a_raw[30:0]};
            MOD_NEG_HALF: a_value = (a_raw[30:23] <= 8'd1) ? 32'd0
                                    : {~a_raw[31], a_raw[30:23] - 8'd1, a_raw[22:0]};
            MOD_SEED_RCP: a_value = seed_value;
            MOD_SEED_RSQ: a_value = seed_value;
            default:      a_value = a_raw;
        endcase

        case (age2_operand.b_sel)
            B_REG:       b_value = registers[age2_operand.rb];
            B_ZERO:      b_value = 32'h0000_0000;
            B_MINUS_TWO: b_value = 32'hc000_0000;
            B_EPSILON:   b_value = 32'h3580_0000;
            B_LOAD:      b_value = load_factor;
            default:     b_value = 32'h3f80_0000;
        endcase

        if (age2_operand.c_store) begin
            c_value = store_value;
        end else begin
            case (age2_operand.c_sel)
                C_REG:      c_value = registers[age2_operand.rc];
                C_ONE_HALF: c_value = 32'h3fc0_0000;
                C_TWO:      c_value = 32'h4000_0000;
                default:    c_value = 32'h0000_0000;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_a     <= '0;
            operand_b     <= '0;
            operand_c     <= '0;
        end else begin
            operand_valid <= age_valid[2];
            operand_a     <= a_value;
            operand_b     <= b_value;
            operand_c     <= c_value;
        end
    end

    iqc_fma u_fma (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (operand_valid),
        .in_a       (operand_a),
        .in_b       (operand_b),
        .in_c       (operand_c),
        .out_valid  (fma_valid),
        .out_result (fma_result)
    );

    // -------------------------------------------------------------------------
    // Write-back and checks
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 16; r++) begin
                registers[r] <= '0;
            end
        end else if (age_valid[9] && age_result[9].write_reg) begin
            // Decoded per word, as for the coefficient slots
            for (int r = 0; r < 16; r++) begin
                if (age_result[9].rd == 4'(r)) begin
                    registers[r] <= fma_result;
                end
            end
        end
    end

    logic check_fail;
    logic range_fail;

    always_comb begin
        check_fail = 1'b0;
        if (age_valid[9]) begin
            case (age_result[9].check)
                CHK_NEGATIVE: check_fail = fma_result[31] && (fma_result[30:0] != 31'd0);
                CHK_NOT_POS:  check_fail = fma_result[31] || (fma_result[30:0] == 31'd0);
                default:      check_fail = 1'b0;
            endcase
        end
    end

    // Fixed-point results
    logic        fixed_valid;
    logic [15:0] fixed_value;
    logic        fixed_range;
    logic [3:0]  fixed_index;
    logic        fixed_stage;

    iqc_fp_to_fixed #(.TAG_WIDTH(4)) u_to_fixed (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (age_valid[9] && age_result[9].result_out),
        .in_value  (fma_result),
        .in_q15    (age_result[9].result_index != 4'd0),
        .in_tag    (age_result[9].result_index),
        .out_valid (fixed_valid),
        .out_fixed (fixed_value),
        .out_range (fixed_range),
        .out_tag   (fixed_index)
    );

    assign range_fail = fixed_valid && fixed_range;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fixed_stage <= 1'b0;
            fixed_busy  <= 1'b0;
        end else begin
            fixed_stage <= age_valid[9] && age_result[9].result_out;
            fixed_busy  <= (age_valid[9] && age_result[9].result_out) || fixed_stage;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_flag <= 1'b0;
        end else if (start && phase == PH_IDLE) begin
            fail_flag <= 1'b0;
        end else if (phase != PH_IDLE && (check_fail || range_fail)) begin
            fail_flag <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficients <= '0;
        end else if (fixed_valid) begin
            // Each slot is decoded on its own, because a part-select at a
            // variable offset on the left-hand side is read differently by
            // some tools (the mutant flow lost every slot but the first).
            for (int k = 0; k < 9; k++) begin
                if (fixed_index == 4'(k)) begin
                    coefficients[16*k +: 16] <= fixed_value;
                end
            end
        end
    end

    logic unused_fma_valid;
    assign unused_fma_valid = fma_valid;

endmodule
