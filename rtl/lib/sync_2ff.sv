// Two-flop synchronizer, one chain a bit

module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
        stage <= d;
        q <= stage;
    end

endmodule
