// =============================================================================
// iqc_coef_load.sv : coefficient transfer to one partition
// =============================================================================

module iqc_coef_load (
    input  logic         clk,
    input  logic         rst_n,

    // Read words of one fetch, words 0 to 2 in order
    input  logic         land_valid,
    input  logic [1:0]   land_word,
    input  logic [31:0]  land_data0,
    input  logic [31:0]  land_data1,

    // Partition coefficient port
    output logic         coef_valid,
    output logic [3:0]   coef_index,
    output logic [15:0]  coef_data,
    output logic         coef_commit
);

    logic [15:0] buffer [9];
    logic [1:0]  landed;
    logic [3:0]  send_index;
    logic        sending;
    logic        send_now;
    logic [15:0] send_data;

    // Coefficient 4w+k comes from word w, so it may go once that word has landed
    assign send_now = sending && (send_index != 4'd9) && ({1'b0, send_index[3:2]} < {1'b0, landed});

    always_comb begin
        send_data = buffer[8];
        for (int k = 0; k < 8; k++) begin
            if (send_index == 4'(k)) begin
                send_data = buffer[k];
            end
        end
    end

    // Landing buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 9; k++) begin
                buffer[k] <= '0;
            end
        end else if (land_valid) begin
            case (land_word)
                2'd0: begin
                    buffer[0] <= land_data0[15:0];
                    buffer[1] <= land_data0[31:16];
                    buffer[2] <= land_data1[15:0];
                    buffer[3] <= land_data1[31:16];
                end
                2'd1: begin
                    buffer[4] <= land_data0[15:0];
                    buffer[5] <= land_data0[31:16];
                    buffer[6] <= land_data1[15:0];
                    buffer[7] <= land_data1[31:16];
                end
                default: begin
                    buffer[8] <= land_data0[15:0];
                end
            endcase
        end
    end

    // Transfer sequence
    // Word 0 of a newer fetch restarts the transfer, so only the latest set commits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed      <= 2'd0;
            send_index  <= 4'd0;
            sending     <= 1'b0;
            coef_valid  <= 1'b0;
            coef_index  <= 4'd0;
            coef_data   <= '0;
            coef_commit <= 1'b0;
        end else begin
            coef_valid  <= send_now;
            coef_commit <= 1'b0;
            if (send_now) begin
                coef_index <= send_index;
                coef_data  <= send_data;
            end

            if (land_valid && (land_word == 2'd0)) begin
                landed     <= 2'd1;
                send_index <= 4'd0;
                sending    <= 1'b1;
            end else begin
                if (land_valid) begin
                    landed <= land_word + 2'd1;
                end
                if (send_now) begin
                    send_index <= send_index + 4'd1;
                end
                if (sending && (send_index == 4'd9)) begin
                    coef_commit <= 1'b1;
                    sending     <= 1'b0;
                end
            end
        end
    end

endmodule
