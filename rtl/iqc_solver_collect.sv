// =============================================================================
// iqc_solver_collect.sv : snapshot stream to FP32 terms and counts
// =============================================================================

module iqc_solver_collect (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [27:0] threshold,      // max(THRESHOLD, 1)
    input  logic        stream_valid,
    input  logic        stream_last,
    input  logic [15:0] stream_data,
    output logic        done,
    output logic        seen,
    output logic        count_low,      // a window holding a used term is short
    output logic        saturated,      // a used term is at the 48-bit range
    output logic [4:0]  windows,
    output logic        mem_enable,
    output logic        mem_write,
    output logic [5:0]  mem_address,
    output logic [63:0] mem_write_data
);

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic        word_valid;
    logic        word_last;
    logic [15:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_last  <= 1'b0;
            word       <= '0;
        end else begin
            word_valid <= stream_valid;
            word_last  <= stream_valid && stream_last;
            word       <= stream_data;
        end
    end

    // -------------------------------------------------------------------------
    // Stream position
    // -------------------------------------------------------------------------

    typedef enum logic [1:0] {
        PART_HEADER,
        PART_COUNTS,
        PART_TERMS,
        PART_END
    } part_t;

    part_t       part;
    logic [3:0]  window_index;
    logic [5:0]  term_number;
    logic [1:0]  word_index;
    logic [15:0] low_word;
    logic [15:0] middle_word;
    logic [15:0] short_windows;
    logic [27:0] threshold_held;
    logic [4:0]  term_slot;

    logic [27:0] count_value;
    logic [47:0] term_value;
    logic [1:0]  term_kind;
    logic [3:0]  term_lag;
    logic        term_used;
    logic [7:0]  lag_windows;
    logic [3:0]  term_window;
    logic        count_complete;
    logic        term_complete;

    assign count_value    = {word[11:0], low_word};
    assign term_value     = {word, middle_word, low_word};
    assign term_kind      = term_number[1:0];
    assign term_lag       = term_number[5:2];
    assign lag_windows    = term_lag * windows;
    assign term_window    = lag_windows[7:4];
    assign count_complete = word_valid && part == PART_COUNTS && word_index[0];
    assign term_complete  = word_valid && part == PART_TERMS && word_index == 2'd2;

    always_comb begin
        case (term_kind)
            2'd0:    term_used = (term_lag != 4'd15);
            2'd1:    term_used = (term_lag == 4'd0);
            default: term_used = (term_lag < 4'd8);
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part           <= PART_END;
            window_index   <= '0;
            term_number    <= '0;
            word_index     <= '0;
            low_word       <= '0;
            middle_word    <= '0;
            windows        <= '0;
            short_windows  <= '0;
            threshold_held <= 28'd1;
            term_slot      <= '0;
            seen           <= 1'b0;
            count_low      <= 1'b0;
            saturated      <= 1'b0;
        end else if (start) begin
            part           <= PART_HEADER;
            window_index   <= '0;
            term_number    <= '0;
            word_index     <= '0;
            short_windows  <= '0;
            threshold_held <= threshold;
            term_slot      <= '0;
            seen           <= 1'b0;
            count_low      <= 1'b0;
            saturated      <= 1'b0;
        end else if (word_valid) begin
            case (part)
                PART_HEADER: begin
                    windows <= word[4:0];
                    part    <= PART_COUNTS;
                end
                PART_COUNTS: begin
                    if (!word_index[0]) begin
                        low_word   <= word;
                        word_index <= 2'd1;
                    end else begin
                        word_index <= 2'd0;
                        if (count_value >= threshold_held) begin
                            seen <= 1'b1;
                        end else begin
                            short_windows[window_index] <= 1'b1;
                        end
                        window_index <= window_index + 4'd1;
                        if ({1'b0, window_index} == windows - 5'd1) begin
                            part <= PART_TERMS;
                        end
                    end
                end
                PART_TERMS: begin
                    case (word_index)
                        2'd0: begin
                            low_word   <= word;
                            word_index <= 2'd1;
                        end
                        2'd1: begin
                            middle_word <= word;
                            word_index  <= 2'd2;
                        end
                        default: begin
                            word_index  <= 2'd0;
                            term_number <= term_number + 6'd1;
                            if (term_used) begin
                                term_slot <= term_slot + 5'd1;
                                if (term_value == 48'h7fff_ffff_ffff || term_value == 48'h8000_0000_0000) begin
                                    saturated <= 1'b1;
                                end
                                if (short_windows[term_window]) begin
                                    count_low <= 1'b1;
                                end
                            end
                            if (term_number == 6'd63) begin
                                part <= PART_END;
                            end
                        end
                    endcase
                end
                default: begin
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Conversion and pairing
    // -------------------------------------------------------------------------

    // Counts go to column 7 of row window/2, terms to columns 5 and 6 in
    // arrival order; the tag carries the word address and the half.
    logic        convert_valid;
    logic [47:0] convert_value;
    logic [6:0]  convert_tag;
    logic        converted_valid;
    logic [31:0] converted;
    logic [6:0]  converted_tag;
    logic [31:0] pair_low;

    assign convert_valid = count_complete || (term_complete && term_used);
    assign convert_value = count_complete ? {20'd0, count_value} : term_value;
    assign convert_tag   = count_complete
        ? {window_index[3:1], 3'd7, window_index[0]}
        : {term_slot[3:1], 3'd5 + {2'b00, term_slot[4]}, term_slot[0]};

    iqc_fp_from_int #(.TAG_WIDTH(7)) u_from_int (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (convert_valid),
        .in_value   (convert_value),
        .in_tag     (convert_tag),
        .out_valid  (converted_valid),
        .out_result (converted),
        .out_tag    (converted_tag)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_low <= '0;
        end else if (converted_valid && !converted_tag[0]) begin
            pair_low <= converted;
        end
    end

    assign mem_enable     = converted_valid && converted_tag[0];
    assign mem_write      = mem_enable;
    assign mem_address    = converted_tag[6:1];
    assign mem_write_data = {converted, pair_low};

    // -------------------------------------------------------------------------
    // Completion
    // -------------------------------------------------------------------------

    logic [2:0] drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
            done  <= 1'b0;
        end else begin
            done <= (drain == 3'd1);
            if (start) begin
                drain <= '0;
            end else if (word_last) begin
                drain <= 3'd5;
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end
        end
    end

endmodule
