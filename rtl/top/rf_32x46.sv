// Wrapper of one fakeregfile_32x46 macro, both clocks on clk

module rf_32x46 (
    input  logic        clk,
    input  logic        ren,
    input  logic [4:0]  raddr,
    input  logic        wen,
    input  logic [4:0]  waddr,
    input  logic [45:0] wmask,
    input  logic [45:0] wdata,
    output logic [45:0] rdata
);

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wmask_in  (wmask),
        .wdata_in  (wdata)
    );

endmodule
