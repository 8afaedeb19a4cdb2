// Write buses of the cell buffer, one AND-OR bus a bank past the eight staging registers. With N a multiple of four
// the staging registers hold word k of a cell in slot (s + k) mod 4, so bank b only ever takes slot b mod 4 and its
// bus has eight sources. Otherwise the bus takes any of the 32 words of the staging registers.

module top_write_xbar #(
    parameter int NUM_BANKS = 8,
    parameter int SOURCES = (NUM_BANKS % 4 == 0) ? 8 : 32
) (
    input  logic [8*512-1:0]             entry_data,
    input  logic [NUM_BANKS*SOURCES-1:0] write_pick,
    output logic [NUM_BANKS*128-1:0]     wr_data
);

    localparam int ENTRIES = 8;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        logic [127:0] bus_data;

        if (SOURCES == 8) begin : g_slot
            always_comb begin
                bus_data = '0;
                for (int e = 0; e < ENTRIES; e++) begin
                    bus_data = bus_data | ({128{write_pick[b*SOURCES + e]}} & entry_data[e*512 + (b % 4)*128 +: 128]);
                end
            end
        end else begin : g_any
            always_comb begin
                bus_data = '0;
                for (int source = 0; source < SOURCES; source++) begin
                    bus_data = bus_data | ({128{write_pick[b*SOURCES + source]}} & entry_data[source*128 +: 128]);
                end
            end
        end

        assign wr_data[b*128 +: 128] = bus_data;
    end

endmodule
