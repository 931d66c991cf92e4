// =============================================================================
// iqc_core_regs.sv : core registers, host request service, interrupt
// =============================================================================

module iqc_core_regs (
    input  logic         clk,
    input  logic         rst_n,

    // Request path from the register interface
    output logic         core_up,
    input  logic         axi_up,
    input  logic         host_request,
    input  logic         host_write,
    input  logic [10:0]  host_address,
    input  logic [31:0]  host_write_data,
    input  logic [3:0]   host_write_strobe,
    output logic         host_acknowledge,
    output logic [31:0]  host_read_data,
    output logic [1:0]   host_response,
    output logic         core_irq,

    // Readiness
    input  logic         sweep_done,
    input  logic [3:0]   sts_ready,
    input  logic [5:0]   sts_lanes,
    output logic         core_ready,

    // Configuration
    output logic         cfg_enable,
    output logic [2:0]   cfg_window_log2,
    output logic         cfg_clear,
    output logic [27:0]  cfg_threshold,
    output logic         cfg_decay,

    // Partition and solver events
    input  logic [3:0]   sts_drop_in,
    input  logic         fit_done_in,
    input  logic [1:0]   fit_channel_in,
    input  logic [3:0]   fit_gain_in,
    input  logic         fit_failed_in,
    input  logic         round_done_in,
    input  logic [1:0]   round_channel_in,
    input  logic         round_failed_in,
    input  logic [3:0]   solver_pending,
    input  logic         solver_busy,

    // Term read
    output logic         term_req,
    output logic [1:0]   term_channel,
    output logic [3:0]   term_gain,
    output logic [5:0]   term_index,
    input  logic         term_done,
    input  logic [47:0]  term_value,

    // Coefficient memory access and commit
    output logic         memory_request,
    output logic         memory_write,
    output logic         memory_macro,
    output logic [7:0]   memory_address,
    output logic [31:0]  memory_write_data,
    output logic [3:0]   memory_write_strobe,
    input  logic         memory_done,
    input  logic         memory_error,
    input  logic [31:0]  memory_read_data,
    output logic [3:0]   commit_request,
    input  logic         commit_done
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [4:0] WORD_CONTROL     = 5'd1;
    localparam logic [4:0] WORD_THRESHOLD   = 5'd2;
    localparam logic [4:0] WORD_COMMAND     = 5'd3;
    localparam logic [4:0] WORD_COMMIT      = 5'd4;
    localparam logic [4:0] WORD_STATUS      = 5'd5;
    localparam logic [4:0] WORD_IRQ_STATUS  = 5'd6;
    localparam logic [4:0] WORD_IRQ_ENABLE  = 5'd7;
    localparam logic [4:0] WORD_TERM_SELECT = 5'd20;
    localparam logic [4:0] WORD_TERM_LOW    = 5'd21;
    localparam logic [4:0] WORD_TERM_HIGH   = 5'd22;
    localparam logic [4:0] WORD_INFO        = 5'd23;

    typedef enum logic [2:0] {
        IDLE,
        MEMORY_WAIT,
        TERM_START,
        TERM_WAIT,
        COMMIT_WAIT,
        ACKNOWLEDGE
    } state_t;

    state_t       state;
    logic         request_seen;
    logic         request_dropped;
    logic         ready_seen;
    logic [31:0]  byte_mask;
    logic         memory_access;
    logic [4:0]   word;
    logic         write_hit;
    logic [31:0]  merged;

    // Configuration and status registers
    logic [11:0]  irq_status;
    logic [11:0]  irq_enable;
    logic [15:0]  fit_fail   [4];
    logic [15:0]  drops      [4];
    logic [15:0]  rounds     [4];
    logic [13:0]  term_select;
    logic [47:0]  term_captured;
    logic         clear_busy;
    logic [2:0]   clear_hold;
    logic [11:0]  irq_set;
    logic [11:0]  irq_clear;
    logic [4:0]   window_written;
    logic [31:0]  read_value;
    logic [5:0]   lanes;
    logic [4:0]   windows;

    // Request decode
    assign memory_access = host_address[10];
    assign word          = host_address[4:0];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            byte_mask[8*b +: 8] = {8{host_write_strobe[b]}};
        end
    end

    assign write_hit = (state == IDLE) && request_seen && !host_acknowledge && (ready_seen || core_ready) &&
                       host_write && !memory_access;

    // Read value of a register word before the write is merged in
    always_comb begin
        read_value = 32'h0;
        case (word)
            WORD_CONTROL:     read_value = {19'h0, 5'(cfg_window_log2) + 5'd10, 6'h0, cfg_decay, cfg_enable};
            WORD_THRESHOLD:   read_value = {4'h0, cfg_threshold};
            WORD_STATUS:      read_value = {26'h0, clear_busy, solver_busy, solver_pending};
            WORD_IRQ_STATUS:  read_value = {20'h0, irq_status};
            WORD_IRQ_ENABLE:  read_value = {20'h0, irq_enable};
            5'd8, 5'd9, 5'd10, 5'd11:
                              read_value = {16'h0, fit_fail[word[1:0]]};
            5'd12, 5'd13, 5'd14, 5'd15:
                              read_value = {16'h0, drops[word[1:0]]};
            5'd16, 5'd17, 5'd18, 5'd19:
                              read_value = {16'h0, rounds[word[1:0]]};
            WORD_TERM_SELECT: read_value = {18'h0, term_select};
            WORD_TERM_LOW:    read_value = term_captured[31:0];
            WORD_TERM_HIGH:   read_value = {{16{term_captured[47]}}, term_captured[47:32]};
            WORD_INFO:        read_value = {19'h0, windows, 2'h0, lanes};
            default:          read_value = 32'h0;
        endcase
    end

    assign merged         = (read_value & ~byte_mask) | (host_write_data & byte_mask);
    assign window_written = merged[12:8];

    assign core_ready = sweep_done && (&sts_ready);

    // Own reset seen by the register interface
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up      <= 1'b0;
            request_seen <= 1'b0;
            ready_seen   <= 1'b0;
            core_irq     <= 1'b0;
        end else begin
            core_up      <= 1'b1;
            request_seen <= host_request && axi_up;
            ready_seen   <= ready_seen || core_ready;
            core_irq     <= |(irq_status & irq_enable);
        end
    end

    // Host request service
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            host_acknowledge    <= 1'b0;
            host_read_data      <= '0;
            host_response       <= RESP_OKAY;
            memory_request      <= 1'b0;
            memory_write        <= 1'b0;
            memory_macro        <= 1'b0;
            memory_address      <= '0;
            memory_write_data   <= '0;
            memory_write_strobe <= '0;
            term_req            <= 1'b0;
            term_captured       <= '0;
            request_dropped     <= 1'b0;
        end else begin
            memory_request <= 1'b0;
            term_req       <= 1'b0;

            // A request that falls before it is answered was dropped by a reset
            // of the register interface, and a later request must not take its answer.
            if (state != IDLE && state != ACKNOWLEDGE && !request_seen) begin
                request_dropped <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (request_seen && !host_acknowledge) begin
                        host_read_data <= '0;
                        host_response  <= RESP_OKAY;
                        if (!ready_seen && !core_ready) begin
                            host_response <= RESP_SLVERR;
                            state         <= ACKNOWLEDGE;
                        end else if (memory_access) begin
                            memory_request      <= 1'b1;
                            memory_write        <= host_write;
                            memory_macro        <= host_address[8];
                            memory_address      <= host_address[7:0];
                            memory_write_data   <= host_write_data;
                            memory_write_strobe <= host_write_strobe;
                            state               <= MEMORY_WAIT;
                        end else if (host_write && (word == WORD_TERM_SELECT)) begin
                            state <= TERM_START;
                        end else if (host_write && (word == WORD_COMMIT) && host_write_strobe[0]) begin
                            state <= COMMIT_WAIT;
                        end else begin
                            host_read_data <= host_write ? 32'h0 : read_value;
                            state          <= ACKNOWLEDGE;
                        end
                    end
                end

                MEMORY_WAIT: begin
                    if (memory_done) begin
                        host_read_data <= memory_write ? 32'h0 : memory_read_data;
                        host_response  <= memory_error ? RESP_SLVERR : RESP_OKAY;
                        state          <= ACKNOWLEDGE;
                    end
                end

                TERM_START: begin
                    term_req <= 1'b1;
                    state    <= TERM_WAIT;
                end

                // The write response waits for the term, so a later read of TERM_LOW sees it
                TERM_WAIT: begin
                    if (term_done) begin
                        term_captured <= term_value;
                        state         <= ACKNOWLEDGE;
                    end
                end

                // The write response waits for the staged words to be in the memory
                COMMIT_WAIT: begin
                    if (commit_done) begin
                        state <= ACKNOWLEDGE;
                    end
                end

                ACKNOWLEDGE: begin
                    host_acknowledge <= request_seen && !request_dropped;
                    if (request_dropped) begin
                        request_dropped <= 1'b0;
                        state           <= IDLE;
                    end
                    if (host_acknowledge && !request_seen) begin
                        host_acknowledge <= 1'b0;
                        state            <= IDLE;
                    end
                    if (!host_acknowledge && !request_seen) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign term_channel = term_select[13:12];
    assign term_gain    = term_select[11:8];
    assign term_index   = term_select[5:0];

    // Configuration writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable      <= 1'b0;
            cfg_decay       <= 1'b0;
            cfg_window_log2 <= 3'd6;
            cfg_threshold   <= 28'd1024;
            cfg_clear       <= 1'b0;
            irq_enable      <= '0;
            term_select     <= '0;
            commit_request  <= '0;
        end else begin
            cfg_clear      <= 1'b0;
            commit_request <= '0;
            if (write_hit) begin
                case (word)
                    WORD_CONTROL: begin
                        cfg_enable <= merged[0];
                        cfg_decay  <= merged[1];
                        if (window_written < 5'd10) begin
                            cfg_window_log2 <= 3'd0;
                        end else if (window_written > 5'd16) begin
                            cfg_window_log2 <= 3'd6;
                        end else begin
                            cfg_window_log2 <= 3'(window_written - 5'd10);
                        end
                    end
                    WORD_THRESHOLD: begin
                        cfg_threshold <= merged[27:0];
                    end
                    WORD_COMMAND: begin
                        cfg_clear <= host_write_strobe[0] && host_write_data[0];
                    end
                    WORD_COMMIT: begin
                        if (host_write_strobe[0]) begin
                            commit_request[host_write_data[1:0]] <= 1'b1;
                        end
                    end
                    WORD_IRQ_ENABLE: begin
                        irq_enable <= merged[11:0];
                    end
                    WORD_TERM_SELECT: begin
                        term_select <= merged[13:0] & 14'h3f3f;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Build information from partition 0
    // sts_lanes is a constant of the partition, so it is decoded into the
    // read data without a register of its own.
    assign lanes = sts_lanes;

    always_comb begin
        case (sts_lanes)
            6'd4:    windows = 5'd16;
            6'd8:    windows = 5'd8;
            6'd16:   windows = 5'd4;
            6'd32:   windows = 5'd2;
            default: windows = 5'd0;
        endcase
    end

    // Clear sweep status
    // The partitions drop sts_ready a cycle or two after cfg_clear, and the top
    // registers it once more, so busy is held for six cycles before it follows
    // sts_ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b0;
            clear_hold <= 3'd0;
        end else begin
            if (cfg_clear) begin
                clear_busy <= 1'b1;
                clear_hold <= 3'd6;
            end else if (clear_hold != 3'd0) begin
                clear_hold <= clear_hold - 3'd1;
            end else begin
                clear_busy <= !(&sts_ready);
            end
        end
    end

    // Event register
    logic [3:0]   sts_drop;
    logic         fit_done;
    logic [1:0]   fit_channel;
    logic [3:0]   fit_gain;
    logic         fit_failed;
    logic         round_done;
    logic [1:0]   round_channel;
    logic         round_failed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_drop      <= '0;
            fit_done      <= 1'b0;
            fit_channel   <= '0;
            fit_gain      <= '0;
            fit_failed    <= 1'b0;
            round_done    <= 1'b0;
            round_channel <= '0;
            round_failed  <= 1'b0;
        end else begin
            sts_drop      <= sts_drop_in;
            fit_done      <= fit_done_in;
            fit_channel   <= fit_channel_in;
            fit_gain      <= fit_gain_in;
            fit_failed    <= fit_failed_in;
            round_done    <= round_done_in;
            round_channel <= round_channel_in;
            round_failed  <= round_failed_in;
        end
    end

    // Interrupt events
    always_comb begin
        irq_set   = '0;
        irq_clear = '0;
        if (round_done) begin
            irq_set[4'(round_channel)] = 1'b1;
            irq_set[4 + round_channel] = round_failed;
        end
        irq_set[11:8] = sts_drop;
        if (write_hit && (word == WORD_IRQ_STATUS)) begin
            irq_clear = host_write_data[11:0] & {{4{host_write_strobe[1]}}, {8{host_write_strobe[0]}}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    // Fit, drop and round records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                fit_fail[n] <= '0;
                drops[n]    <= '0;
                rounds[n]   <= '0;
            end
        end else begin
            if (fit_done) begin
                fit_fail[fit_channel][fit_gain] <= fit_failed;
            end
            for (int n = 0; n < 4; n++) begin
                if (sts_drop[n] && (drops[n] != 16'hffff)) begin
                    drops[n] <= drops[n] + 16'd1;
                end
                if (round_done && (round_channel == 2'(n))) begin
                    rounds[n] <= rounds[n] + 16'd1;
                end
            end
        end
    end

endmodule
