// =============================================================================
// iqc_boundary_regs.sv : top input and output registers per channel
// =============================================================================

module iqc_boundary_regs (
    input  logic         clk,
    input  logic         rst_n,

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

    // Input register, edge 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid     <= '0;
            in_i         <= '0;
            in_q         <= '0;
            in_gain      <= '0;
            current_gain <= '0;
            gain_change  <= '0;
        end else begin
            in_valid <= rx_valid;
            in_i     <= rx_i;
            in_q     <= rx_q;
            in_gain  <= rx_gain;
            for (int n = 0; n < 4; n++) begin
                gain_change[n] <= rx_valid[n] && (rx_gain[4*n +: 4] != current_gain[4*n +: 4]);
                if (rx_valid[n]) begin
                    current_gain[4*n +: 4] <= rx_gain[4*n +: 4];
                end
            end
        end
    end

    // Output register, edge 7
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bb_valid <= '0;
            bb_i     <= '0;
            bb_q     <= '0;
            bb_gain  <= '0;
        end else begin
            bb_valid <= out_valid;
            bb_i     <= out_i;
            bb_q     <= out_q;
            bb_gain  <= out_gain;
        end
    end

endmodule
