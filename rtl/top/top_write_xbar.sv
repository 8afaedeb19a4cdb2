// Write buses of the cell buffer, one AND-OR bus a bank past the eight staging registers

module top_write_xbar #(
    parameter int NUM_BANKS = 8
) (
    input  logic [8*512-1:0]         entry_data,
    input  logic [8*10-1:0]          entry_ptr,
    input  logic [NUM_BANKS*8-1:0]   grant,
    output logic [NUM_BANKS-1:0]     wr_en,
    output logic [NUM_BANKS*9-1:0]   wr_row,
    output logic [NUM_BANKS*128-1:0] wr_data
);

    localparam int ENTRIES = 8;
    localparam logic [9:0] BANKS = 10'(NUM_BANKS);

    logic [NUM_BANKS-1:0] start_bank [ENTRIES];
    logic [6:0]           row_group [ENTRIES];

    // Start bank and row group of each staged cell
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                start_bank[e][b] = (entry_ptr[e*10 +: 10] % BANKS) == 10'(b);
            end
            row_group[e] = 7'(entry_ptr[e*10 +: 10] / BANKS);
        end
    end

    // Bank b takes word k of a granted cell that starts in bank (b - k) mod N
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        logic [127:0] bus_data;
        logic [8:0]   bus_row;
        logic         take;

        always_comb begin
            bus_data = '0;
            bus_row = '0;
            take = 1'b0;
            for (int e = 0; e < ENTRIES; e++) begin
                for (int k = 0; k < 4; k++) begin
                    take = grant[b*8 + e] & start_bank[e][(b - k + NUM_BANKS) % NUM_BANKS];
                    bus_data = bus_data | ({128{take}} & entry_data[e*512 + k*128 +: 128]);
                    bus_row = bus_row | ({9{take}} & {row_group[e], 2'(k)});
                end
            end
        end

        assign wr_en[b] = |grant[b*8 +: 8];
        assign wr_row[b*9 +: 9] = bus_row;
        assign wr_data[b*128 +: 128] = bus_data;
    end

endmodule
