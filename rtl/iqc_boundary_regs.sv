// =============================================================================
// iqc_boundary_regs.sv : top input and output registers per channel
// =============================================================================

module iqc_boundary_regs (
    input  logic         clk,
    input  logic         rst_port_n,
    input  logic         test_mode,

    // Receive side ports
    input  logic [3:0]   rx_valid,
    input  logic [47:0]  rx_i,
    input  logic [47:0]  rx_q,
    input  logic [15:0]  rx_gain,

    // Partition inputs
    output logic [3:0]   in_valid,
    output logic [47:0]  in_i,
    output logic [47:0]  in_q,
    output logic [15:0]  in_gain,

    // Partition outputs
    input  logic [3:0]   out_valid,
    input  logic [47:0]  out_i,
    input  logic [47:0]  out_q,
    input  logic [15:0]  out_gain,

    // Baseband side ports
    output logic [3:0]   bb_valid,
    output logic [47:0]  bb_i,
    output logic [47:0]  bb_q,
    output logic [15:0]  bb_gain,

    // Gain tracking for the coefficient store
    output logic [15:0]  current_gain,
    output logic [3:0]   gain_change
);

    // Local reset synchronizers
    // The registers of a channel sit in the side margins, up to 2.9 mm from
    // the core's reset synchronizer. Each side of each channel synchronizes
    // the reset port again beside its registers, so both edges of its reset
    // fall two cycles after the port's, as in the core, on a short path.
    logic [3:0] input_clear_n;
    logic [3:0] output_clear_n;

    for (genvar n = 0; n < 4; n++) begin : g_reset

        iqc_reset_sync u_input_reset (
            .clk         (clk),
            .test_mode   (test_mode),
            .reset_in_n  (rst_port_n),
            .reset_out_n (input_clear_n[n])
        );

        iqc_reset_sync u_output_reset (
            .clk         (clk),
            .test_mode   (test_mode),
            .reset_in_n  (rst_port_n),
            .reset_out_n (output_clear_n[n])
        );

    end

    for (genvar n = 0; n < 4; n++) begin : g_channel

        logic        input_valid;
        logic [11:0] input_i;
        logic [11:0] input_q;
        logic [3:0]  input_gain;
        logic [3:0]  last_gain;
        logic        changed;
        logic        output_valid;
        logic [11:0] output_i;
        logic [11:0] output_q;
        logic [3:0]  output_gain;

        // Input register, edge 0
        always_ff @(posedge clk or negedge input_clear_n[n]) begin
            if (!input_clear_n[n]) begin
                input_valid <= 1'b0;
                input_i     <= '0;
                input_q     <= '0;
                input_gain  <= '0;
                last_gain   <= '0;
                changed     <= 1'b0;
            end else begin
                input_valid <= rx_valid[n];
                input_i     <= rx_i[12*n +: 12];
                input_q     <= rx_q[12*n +: 12];
                input_gain  <= rx_gain[4*n +: 4];
                changed     <= rx_valid[n] && (rx_gain[4*n +: 4] != last_gain);
                if (rx_valid[n]) begin
                    last_gain <= rx_gain[4*n +: 4];
                end
            end
        end

        // Output register, edge 7
        always_ff @(posedge clk or negedge output_clear_n[n]) begin
            if (!output_clear_n[n]) begin
                output_valid <= 1'b0;
                output_i     <= '0;
                output_q     <= '0;
                output_gain  <= '0;
            end else begin
                output_valid <= out_valid[n];
                output_i     <= out_i[12*n +: 12];
                output_q     <= out_q[12*n +: 12];
                output_gain  <= out_gain[4*n +: 4];
            end
        end

        assign in_valid[n]            = input_valid;
        assign in_i[12*n +: 12]       = input_i;
        assign in_q[12*n +: 12]       = input_q;
        assign in_gain[4*n +: 4]      = input_gain;
        assign current_gain[4*n +: 4] = last_gain;
        assign gain_change[n]         = changed;
        assign bb_valid[n]            = output_valid;
        assign bb_i[12*n +: 12]       = output_i;
        assign bb_q[12*n +: 12]       = output_q;
        assign bb_gain[4*n +: 4]      = output_gain;

    end

endmodule
