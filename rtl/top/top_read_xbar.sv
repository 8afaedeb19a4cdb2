// Read buses of the cell buffer, one AND-OR bus a host lane past the banks

module top_read_xbar #(
    parameter int NUM_BANKS = 8
) (
    input  logic [NUM_BANKS*128-1:0] bank_data,
    input  logic [3:0]               start_bank,
    output logic [511:0]             cell_data
);

    logic [NUM_BANKS-1:0] start;

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            start[b] = start_bank == 4'(b);
        end
    end

    // Lane k takes bank b when the cell starts in bank (b - k) mod N
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [127:0] bus_data;

        always_comb begin
            bus_data = '0;
            for (int b = 0; b < NUM_BANKS; b++) begin
                bus_data = bus_data | ({128{start[(b - k + NUM_BANKS) % NUM_BANKS]}} & bank_data[b*128 +: 128]);
            end
        end

        assign cell_data[k*128 +: 128] = bus_data;
    end

endmodule
