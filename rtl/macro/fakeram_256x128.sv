// Behavioural model of the kit's fakeram_256x128, pins as in its Liberty view

module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] mem [256];

    // Read before write, so a write returns the old word on rd_out
    // ce_in low holds rd_out
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
