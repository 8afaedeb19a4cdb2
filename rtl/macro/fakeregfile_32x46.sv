// Behavioural model of the kit's fakeregfile_32x46, pins as in its Liberty view

module fakeregfile_32x46 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [4:0]  raddr_in,
    output logic [45:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [4:0]  waddr_in,
    input  logic [45:0] wmask_in,
    input  logic [45:0] wdata_in
);

    logic [45:0] mem [32];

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
