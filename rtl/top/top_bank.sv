// One bank of the cell buffer, 512 rows of 128 bits in two macros

module top_bank (
    input  logic         clk,
    input  logic         rd_en,
    input  logic [8:0]   rd_row,
    input  logic         wr_en,
    input  logic [8:0]   wr_row,
    input  logic [127:0] wr_data,
    output logic [127:0] rd_low,
    output logic [127:0] rd_high
);

    logic [8:0]   row;
    logic         enable_low;
    logic         enable_high;

    // Row and macro select
    assign row = rd_en ? rd_row : wr_row;
    assign enable_low = (rd_en | wr_en) & ~row[8];
    assign enable_high = (rd_en | wr_en) & row[8];

    sram_256x128 u_ram_low (
        .clk   (clk),
        .ce    (enable_low),
        .we    (wr_en),
        .addr  (row[7:0]),
        .wdata (wr_data),
        .rdata (rd_low)
    );

    sram_256x128 u_ram_high (
        .clk   (clk),
        .ce    (enable_high),
        .we    (wr_en),
        .addr  (row[7:0]),
        .wdata (wr_data),
        .rdata (rd_high)
    );

endmodule
