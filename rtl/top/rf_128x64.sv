// Wrapper of one fakeregfile_128x64 macro, both clocks on clk

module rf_128x64 (
    input  logic        clk,
    input  logic        ren,
    input  logic [6:0]  raddr,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wmask,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    fakeregfile_128x64 u_macro (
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
