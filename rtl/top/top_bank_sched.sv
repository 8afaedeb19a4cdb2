// Bank schedule of the cell buffer. Writes are granted one cycle ahead: each cycle we choose, from registered state,
// one pending word for every bank and register the choice, so the bank pins and write buses see flops only. The
// reader's registered request is granted in the cycle itself unless an aged pre-granted write sits in one of its
// banks, and a granted read cancels the pre-granted writes of its banks, whose words stay pending and can be chosen
// again for the next cycle.

module top_bank_sched #(
    parameter int NUM_BANKS = 8,
    parameter int SOURCES = (NUM_BANKS % 4 == 0) ? 8 : 32
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // read request
    input  logic                         rd_valid,
    input  logic [NUM_BANKS-1:0]         rd_banks,
    input  logic [3:0]                   rd_start,
    input  logic [6:0]                   rd_group,
    output logic                         rd_grant,

    // staging registers
    input  logic [8*4-1:0]               entry_pending,
    input  logic [7:0]                   entry_aged,
    input  logic [8*10-1:0]              entry_ptr,
    output logic [8*4-1:0]               entry_written,
    output logic [7:0]                   entry_done,

    // bank pins and write buses
    output logic [NUM_BANKS-1:0]         bank_rd_en,
    output logic [NUM_BANKS*9-1:0]       bank_rd_row,
    output logic [NUM_BANKS-1:0]         bank_wr_en,
    output logic [NUM_BANKS*9-1:0]       bank_wr_row,
    output logic [NUM_BANKS*SOURCES-1:0] write_pick
);

    localparam int ENTRIES = 8;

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

    // Start bank s = (p mod N + p div N) mod N
    function automatic logic [3:0] start_bank(input logic [9:0] ptr);
        logic [10:0] sum;
        if (NUM_BANKS == 8) begin
            return {1'b0, ptr[2:0] + ptr[5:3]};
        end
        sum = 11'(ptr % 10'(NUM_BANKS)) + 11'(ptr / 10'(NUM_BANKS));
        return 4'(sum % 11'(NUM_BANKS));
    endfunction

    logic [NUM_BANKS-1:0] write_valid;
    logic [NUM_BANKS-1:0] write_aged;
    logic [NUM_BANKS-1:0] busy;
    logic [ENTRIES-1:0]   bank_written [NUM_BANKS];
    logic [3:0]           left [ENTRIES];
    logic [3:0]           picked [ENTRIES];
    logic [ENTRIES-1:0]   finishing;
    logic [ENTRIES-1:0]   safe;
    logic [ENTRIES-1:0]   next_pick [NUM_BANKS];
    logic [1:0]           next_word [NUM_BANKS];
    logic [3:0]           start [ENTRIES];
    logic [6:0]           group [ENTRIES];

    // Read, held back only by an aged write in one of its banks
    assign rd_grant = rd_valid & ~(|(rd_banks & write_valid & write_aged));
    assign busy = {NUM_BANKS{rd_grant}} & rd_banks;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
        logic [4:0] offset;
        logic [1:0] word;

        assign offset = 5'(b + NUM_BANKS) - 5'(rd_start);
        assign word = 2'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);
        assign bank_rd_en[b] = busy[b];
        assign bank_rd_row[b*9 +: 9] = {rd_group, word};
    end

    // Writes of this cycle, cancelled in the banks of a granted read
    assign bank_wr_en = write_valid & ~busy;

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (SOURCES == 8) begin
                    bank_written[b][e] = bank_wr_en[b] & write_pick[b*SOURCES + e];
                end else begin
                    bank_written[b][e] = bank_wr_en[b] & (|write_pick[b*SOURCES + 4*e +: 4]);
                end
            end
        end
    end

    // Words written, the word of a bank's write being the low bits of its row
    always_comb begin
        entry_written = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                entry_written[e*4 + 32'(bank_wr_row[b*9 +: 2])] |= bank_written[b][e];
            end
        end
    end

    // Words still pending after this cycle's writes. A read request on a bank of this cycle's writes counts as a
    // cancel for the bypass whether or not it is granted, which keeps rd_grant off the reader's bypass.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            logic [NUM_BANKS-1:0] banks;
            for (int b = 0; b < NUM_BANKS; b++) begin
                if (SOURCES == 8) begin
                    banks[b] = write_valid[b] & write_pick[b*SOURCES + e];
                end else begin
                    banks[b] = write_valid[b] & (|write_pick[b*SOURCES + 4*e +: 4]);
                end
            end
            safe[e] = ~(rd_valid & (|(banks & rd_banks)));
            left[e] = entry_pending[e*4 +: 4] & ~entry_written[e*4 +: 4];
            entry_done[e] = (entry_pending[e*4 +: 4] == 4'd0) | (finishing[e] & safe[e]);
        end
    end

    // Placement of each staged cell
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            start[e] = start_bank(entry_ptr[e*10 +: 10]);
            group[e] = 7'(entry_ptr[e*10 +: 10] / 10'(NUM_BANKS));
        end
    end

    // Writes of the next cycle, chosen from the words still pending after this cycle's writes
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_write
        logic [ENTRIES-1:0] request;
        logic [ENTRIES-1:0] request_aged;
        logic [ENTRIES-1:0] pick;
        logic [2:0]         last;
        logic [2:0]         served;
        logic [1:0]         word [ENTRIES];
        logic [1:0]         pick_word;
        logic [6:0]         pick_group;

        always_comb begin
            for (int e = 0; e < ENTRIES; e++) begin
                logic [4:0] offset;
                logic [4:0] index;
                offset = 5'(b + NUM_BANKS) - 5'(start[e]);
                index = (offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset;
                word[e] = 2'(index);
                request[e] = (index < 5'd4) & left[e][word[e]];
            end
        end

        assign request_aged = request & entry_aged;
        assign next_pick[b] = pick;
        assign next_word[b] = pick_word;
        assign pick = (|request_aged) ? round_robin(request_aged, last) : round_robin(request, last);

        always_comb begin
            served = '0;
            pick_word = '0;
            pick_group = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (pick[e]) begin
                    served = 3'(e);
                    pick_word = word[e];
                    pick_group = group[e];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last <= 3'd7;
                write_valid[b] <= 1'b0;
                write_aged[b] <= 1'b0;
            end else begin
                if (|request) begin
                    last <= served;
                end
                write_valid[b] <= |request;
                write_aged[b] <= |request_aged;
            end
        end

        // Row and source select of the write, registered so that no schedule logic drives the bank inputs
        always_ff @(posedge clk) begin
            bank_wr_row[b*9 +: 9] <= {pick_group, pick_word};
            for (int e = 0; e < ENTRIES; e++) begin
                if (SOURCES == 8) begin
                    write_pick[b*SOURCES + e] <= pick[e];
                end else begin
                    for (int k = 0; k < 4; k++) begin
                        write_pick[b*SOURCES + 4*e + k] <= pick[e] & (pick_word == 2'(k));
                    end
                end
            end
        end
    end

    // Cells that will have every pending word granted in the next cycle
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            picked[e] = '0;
            for (int b = 0; b < NUM_BANKS; b++) begin
                picked[e][next_word[b]] |= next_pick[b][e];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finishing <= '0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                finishing[e] <= (left[e] != 4'd0) & ((left[e] & ~picked[e]) == 4'd0);
            end
        end
    end

endmodule
