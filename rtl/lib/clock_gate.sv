// Latch-based clock gate; synthesis maps it to the kit's ICG cell

module clock_gate (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

    logic enable_latch;

    always_latch begin
        if (!clk) begin
            enable_latch = en | test_en;
        end
    end

    assign gclk = clk & enable_latch;

endmodule
