// Read buses of the cell buffer, one AND-OR bus a host lane past the bank macros

module top_read_xbar #(
    parameter int NUM_BANKS = 8
) (
    input  logic [NUM_BANKS*256-1:0] macro_data,
    input  logic [8*NUM_BANKS-1:0]   lane_select,
    output logic [511:0]             cell_data
);

    // Lane k takes macro m when its registered one-hot select is set
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [127:0] bus_data;

        always_comb begin
            bus_data = '0;
            for (int m = 0; m < 2*NUM_BANKS; m++) begin
                bus_data = bus_data | ({128{lane_select[k*2*NUM_BANKS + m]}} & macro_data[m*128 +: 128]);
            end
        end

        assign cell_data[k*128 +: 128] = bus_data;
    end

endmodule
