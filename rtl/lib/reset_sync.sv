// Reset synchronizer: asserted with its input, released two clock edges later

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage_n;
    logic sync_n;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_n <= 1'b0;
            sync_n <= 1'b0;
        end else begin
            stage_n <= 1'b1;
            sync_n <= stage_n;
        end
    end

    // The tester drives the reset directly in test mode
    assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
