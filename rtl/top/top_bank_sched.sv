// Bank schedule of the cell buffer. Each cycle we grant the reader's registered request unless an aged staging
// register has a pending word in one of its banks, and then let every bank that the read leaves free write one
// pending word. A bank serves aged registers first and takes each class round robin after the register it served
// last. Pending words arrive as a bank mask per staging register, so no modulo sits in the grant logic.

module top_bank_sched #(
    parameter int NUM_BANKS = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   rd_valid,
    input  logic [NUM_BANKS-1:0]   rd_banks,
    input  logic [3:0]             rd_start,
    input  logic [6:0]             rd_group,
    input  logic [8*NUM_BANKS-1:0] entry_pending,
    input  logic [7:0]             entry_aged,
    output logic [NUM_BANKS*8-1:0] grant,
    output logic                   rd_grant,
    output logic [NUM_BANKS-1:0]   bank_rd_en,
    output logic [NUM_BANKS*9-1:0] bank_rd_row,
    output logic [8*NUM_BANKS-1:0] entry_written
);

    localparam int ENTRIES = 8;

    logic [ENTRIES-1:0] conflict;

    // One-hot pick of the first requester after the last one served
    function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
        logic [7:0] above;
        logic [7:0] window;
        for (int i = 0; i < 8; i++) begin
            above[i] = 3'(i) > last;
        end
        window = (|(request & above)) ? (request & above) : request;
        return window & (~window + 8'd1);
    endfunction

    // Read against aged words
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            conflict[e] = entry_aged[e] & (|(entry_pending[e*NUM_BANKS +: NUM_BANKS] & rd_banks));
        end
    end

    assign rd_grant = rd_valid & ~(|conflict);

    // Read rows, word k of the cell in bank (s + k) mod N
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
        logic [4:0] offset;
        logic [1:0] word;

        assign offset = 5'(b + NUM_BANKS) - 5'(rd_start);
        assign word = 2'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);
        assign bank_rd_en[b] = rd_grant & rd_banks[b];
        assign bank_rd_row[b*9 +: 9] = {rd_group, word};
    end

    // Word writes in the banks the read leaves free
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_write
        logic [ENTRIES-1:0] request;
        logic [ENTRIES-1:0] request_aged;
        logic [ENTRIES-1:0] pick;
        logic [ENTRIES-1:0] pick_aged;
        logic               busy;
        logic [2:0]         last;
        logic [2:0]         served;

        always_comb begin
            for (int e = 0; e < ENTRIES; e++) begin
                request[e] = entry_pending[e*NUM_BANKS + b];
            end
        end

        assign request_aged = request & entry_aged;
        assign pick = round_robin(request, last);
        assign pick_aged = round_robin(request_aged, last);
        assign busy = rd_grant & rd_banks[b];
        assign grant[b*8 +: 8] = busy ? 8'd0 : ((|request_aged) ? pick_aged : pick);

        always_comb begin
            served = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (grant[b*8 + e]) begin
                    served = 3'(e);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last <= 3'd7;
            end else if (|grant[b*8 +: 8]) begin
                last <= served;
            end
        end
    end

    // Grants seen by each staging register
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                entry_written[e*NUM_BANKS + b] = grant[b*8 + e];
            end
        end
    end

endmodule
