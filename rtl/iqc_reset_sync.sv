// =============================================================================
// iqc_reset_sync.sv : two-flop reset synchronizer, bypassed in test
// =============================================================================

module iqc_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic stage1;
    logic stage2;

    // Both edges of the reset are taken on clock edges, so the flops carry no
    // asynchronous clear and every path from the output is a timed path.
    always_ff @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
    end

    assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
