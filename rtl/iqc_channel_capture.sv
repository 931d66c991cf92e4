// =============================================================================
// iqc_channel_capture.sv : top registers on the partitions' status outputs
// =============================================================================

module iqc_channel_capture (
    input  logic         clk,
    input  logic         rst_n,

    // From the partitions, channel N in slice N
    input  logic [3:0]   part_snap_valid,
    input  logic [3:0]   part_snap_last,
    input  logic [63:0]  part_snap_data,
    input  logic [3:0]   part_sts_ready,
    input  logic [3:0]   part_sts_set_done,
    input  logic [3:0]   part_sts_drop,

    // To the solver and the core registers
    output logic [3:0]   snap_valid,
    output logic [3:0]   snap_last,
    output logic [63:0]  snap_data,
    output logic [3:0]   sts_ready,
    output logic [3:0]   sts_set_done,
    output logic [3:0]   sts_drop
);

    // The partitions' north pins lie up to 2.3 mm from the band, so every
    // output is registered before any logic sees it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_valid   <= '0;
            snap_last    <= '0;
            snap_data    <= '0;
            sts_ready    <= '0;
            sts_set_done <= '0;
            sts_drop     <= '0;
        end else begin
            snap_valid   <= part_snap_valid;
            snap_last    <= part_snap_last;
            snap_data    <= part_snap_data;
            sts_ready    <= part_sts_ready;
            sts_set_done <= part_sts_set_done;
            sts_drop     <= part_sts_drop;
        end
    end

endmodule
