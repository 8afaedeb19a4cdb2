// Behavioural model of the kit's fakeregfile_128x64, pins as in its Liberty view

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wmask_in,
    input  logic [63:0] wdata_in
);

    logic [63:0] mem [128];

    // Masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Registered read address, so a read of the entry written at the same edge returns the old content
    // ren_in low holds rdata_out
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
