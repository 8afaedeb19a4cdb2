// Bank schedule of the cell buffer. Each cycle we decide, from registered state only, the bank accesses of the next
// cycle: the read at the head of the reader's queue is granted unless an aged staged word needs one of its banks or
// the host registers may run out of room, and every bank the read leaves free takes one pending word, aged staging
// registers first, round robin within each class. Both decisions are registered, so the bank pins, the write buses
// and the read buses see flops only, and a granted write always happens.

module top_bank_sched #(
    parameter int NUM_BANKS = 8,
    parameter int SOURCES = (NUM_BANKS % 4 == 0) ? 8 : 32
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // read request at the head of the reader's queue
    input  logic                         rd_valid,
    input  logic [NUM_BANKS-1:0]         rd_banks,
    input  logic [3:0]                   rd_start,
    input  logic [6:0]                   rd_group,
    output logic                         rd_grant,

    // beats in the host registers at the next edge
    input  logic [2:0]                   host_count,

    // staging registers
    input  logic [8*NUM_BANKS-1:0]       entry_pending,
    input  logic [7:0]                   entry_aged,
    input  logic [8*NUM_BANKS*2-1:0]     entry_word,
    input  logic [8*10-1:0]              entry_ptr,
    output logic [8*NUM_BANKS-1:0]       entry_granted,

    // bank pins and write buses
    output logic [NUM_BANKS-1:0]         bank_rd_en,
    output logic [NUM_BANKS*9-1:0]       bank_rd_row,
    output logic [NUM_BANKS-1:0]         bank_wr_en,
    output logic [NUM_BANKS*9-1:0]       bank_wr_row,
    output logic [NUM_BANKS*SOURCES-1:0] write_pick
);

    localparam int ENTRIES = 8;

    // Lowest set bit, each bit against an OR tree of the bits below rather than a carry chain
    function automatic logic [7:0] lowest(input logic [7:0] request);
        logic [7:0] pick;
        for (int i = 0; i < 8; i++) begin
            pick[i] = request[i] & ~(|(request & 8'((9'd1 << i) - 9'd1)));
        end
        return pick;
    endfunction

    // One-hot pick of the first requester after the last one served, both windows picked in parallel
    function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
        logic [7:0] above;
        for (int i = 0; i < 8; i++) begin
            above[i] = 3'(i) > last;
        end
        return (|(request & above)) ? lowest(request & above) : lowest(request);
    endfunction

    logic [ENTRIES-1:0]   request [NUM_BANKS];
    logic [1:0]           word [NUM_BANKS][ENTRIES];
    logic [ENTRIES-1:0]   pick [NUM_BANKS];
    logic [NUM_BANKS-1:0] aged_need;
    logic [NUM_BANKS-1:0] write_next;
    logic [NUM_BANKS-1:0] write_alone;
    logic [NUM_BANKS-1:0] write_beside;
    logic [8*NUM_BANKS-1:0] granted_alone;
    logic [8*NUM_BANKS-1:0] granted_beside;
    logic [6:0]           group [ENTRIES];

    // Pending words by bank, kept in bank order by the staging registers
    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                request[b][e] = entry_pending[e*NUM_BANKS + b];
                word[b][e] = entry_word[(e*NUM_BANKS + b)*2 +: 2];
            end
            aged_need[b] = |(request[b] & entry_aged);
        end
    end

    // Host room: held beats, the beat arriving, the read on the banks and the new one fit in four registers. The
    // compare is registered from the next-state counts, with both outcomes of this cycle's grant worked out, so the
    // grant meets a single flop here.
    logic       read_now;
    logic       host_room;

    assign rd_grant = rd_valid & host_room & ~(|(rd_banks & aged_need));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_now <= 1'b0;
            host_room <= 1'b1;
        end else begin
            read_now <= rd_grant;
            if (rd_grant) begin
                host_room <= ({1'b0, host_count} + {3'd0, read_now}) <= 4'd2;
            end else begin
                host_room <= ({1'b0, host_count} + {3'd0, read_now}) <= 4'd3;
            end
        end
    end

    // Bank reads of the next cycle
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
        logic [4:0] offset;
        logic [1:0] read_word;

        assign offset = 5'(b + NUM_BANKS) - 5'(rd_start);
        assign read_word = 2'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_rd_en[b] <= 1'b0;
            end else begin
                bank_rd_en[b] <= rd_grant & rd_banks[b];
            end
        end

        always_ff @(posedge clk) begin
            bank_rd_row[b*9 +: 9] <= {rd_group, read_word};
        end
    end

    // Row group of each staged cell
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            group[e] = 7'(entry_ptr[e*10 +: 10] / 10'(NUM_BANKS));
        end
    end

    // Bank writes of the next cycle, in the banks the read leaves free
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_write
        logic [ENTRIES-1:0] request_aged;
        logic [2:0]         last;
        logic [2:0]         served;
        logic [1:0]         pick_word;
        logic [6:0]         pick_group;

        assign request_aged = request[b] & entry_aged;
        assign pick[b] = aged_need[b] ? round_robin(request_aged, last) : round_robin(request[b], last);
        assign write_alone[b] = |request[b];
        assign write_beside[b] = (|request[b]) & ~rd_banks[b];

        always_comb begin
            served = '0;
            pick_word = '0;
            pick_group = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                served = served | ({3{pick[b][e]}} & 3'(e));
                pick_word = pick_word | ({2{pick[b][e]}} & word[b][e]);
                pick_group = pick_group | ({7{pick[b][e]}} & group[e]);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last <= 3'd7;
                bank_wr_en[b] <= 1'b0;
            end else begin
                if (write_next[b]) begin
                    last <= served;
                end
                bank_wr_en[b] <= write_next[b];
            end
        end

        // The select needs no valid, because the bank enable already carries it
        always_ff @(posedge clk) begin
            bank_wr_row[b*9 +: 9] <= {pick_group, pick_word};
            for (int e = 0; e < ENTRIES; e++) begin
                if (SOURCES == 8) begin
                    write_pick[b*SOURCES + e] <= pick[b][e];
                end else begin
                    for (int k = 0; k < 4; k++) begin
                        write_pick[b*SOURCES + 4*e + k] <= pick[b][e] & (word[b][e] == 2'(k));
                    end
                end
            end
        end
    end

    // Words granted for the next cycle, which leave the pending masks at this edge. Both outcomes of the read are
    // worked out and the read grant only selects, because it arrives late from the retirement of a staged cell.
    always_comb begin
        granted_alone = '0;
        granted_beside = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                granted_alone[e*NUM_BANKS + b] = write_alone[b] & pick[b][e];
                granted_beside[e*NUM_BANKS + b] = write_beside[b] & pick[b][e];
            end
        end
    end

    assign write_next = rd_grant ? write_beside : write_alone;
    assign entry_granted = rd_grant ? granted_beside : granted_alone;

endmodule
