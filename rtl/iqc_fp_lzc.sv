// =============================================================================
// iqc_fp_lzc.sv : leading-zero count, binary tree
// =============================================================================

module iqc_fp_lzc #(
    parameter int WIDTH       = 52,
    parameter int COUNT_WIDTH = 6
) (
    input  logic [WIDTH-1:0]       value,
    output logic [COUNT_WIDTH-1:0] count
);

    localparam int LEAVES = 1 << COUNT_WIDTH;

    // Pad on the right with ones so an all-zero input counts exactly WIDTH.
    logic [LEAVES-1:0] padded;

    assign padded = {value, {(LEAVES - WIDTH){1'b1}}};

    // Node n of level l covers 2^(l+1) bits: zero flag and partial count
    logic [LEAVES-1:0]             node_zero  [COUNT_WIDTH];
    logic [COUNT_WIDTH-1:0]        node_count [COUNT_WIDTH][LEAVES];

    genvar level;
    genvar node;
    generate
        for (level = 0; level < COUNT_WIDTH; level++) begin : g_level
            for (node = 0; node < (LEAVES >> (level + 1)); node++) begin : g_node
                if (level == 0) begin : g_leaf
                    assign node_zero[0][node]     = ~padded[2*node+1] & ~padded[2*node];
                    assign node_count[0][node]    = {{(COUNT_WIDTH-1){1'b0}}, ~padded[2*node+1]};
                end else begin : g_inner
                    logic high_zero;
                    assign high_zero                  = node_zero[level-1][2*node+1];
                    assign node_zero[level][node]     = high_zero & node_zero[level-1][2*node];
                    assign node_count[level][node]    = high_zero
                        ? (node_count[level-1][2*node] | (COUNT_WIDTH'(1) << level))
                        : node_count[level-1][2*node+1];
                end
            end
            for (node = (LEAVES >> (level + 1)); node < LEAVES; node++) begin : g_unused
                assign node_zero[level][node]  = 1'b0;
                assign node_count[level][node] = '0;
            end
        end
    endgenerate

    assign count = node_count[COUNT_WIDTH-1][0];

endmodule
