// Staging registers of the four ports, two each, numbered 2 x port + slot. A cell from a partition lands in the
// port's next slot with a mask of the banks its words go to and the word each bank takes, and the bank schedule
// clears the mask bank by bank as it grants the writes. With N a multiple of four the words are rotated on the way in, word k to slot (s + k) mod 4, so
// that each bank's write bus reads one fixed slot. Each port retires its slots strictly in order once every word is
// granted and the port's link queue entry is empty: a first cell writes its descriptor head, a later cell queues its
// append, and a last cell closes the descriptor. The slot is then free and its credit goes back in the same cycle.

module top_cell_stage #(
    parameter int NUM_BANKS = 8,
    parameter int WAIT_LIMIT = 7
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,

    // cells from the partitions
    input  logic [3:0]             cell_valid,
    input  logic [4*10-1:0]        cell_ptr,
    input  logic [4*512-1:0]       cell_data,
    input  logic [3:0]             cell_first,
    input  logic [3:0]             cell_last,
    input  logic [4*7-1:0]         cell_bytes,
    input  logic [4*3-1:0]         cell_status,
    output logic [3:0]             cell_stage_free,

    // staging registers to the write buses and the schedule
    output logic [8*512-1:0]       entry_data,
    output logic [8*10-1:0]        entry_ptr,
    output logic [8*NUM_BANKS-1:0] entry_pending,
    output logic [7:0]             entry_aged,
    output logic [8*NUM_BANKS*2-1:0] entry_word,
    input  logic [8*NUM_BANKS-1:0] entry_granted,

    // oldest slot of each port to the reader
    output logic [3:0]             oldest_first,
    output logic [3:0]             oldest_last,

    // retirement
    input  logic [3:0]             link_ready,
    output logic [3:0]             append_valid,
    output logic [4*10-1:0]        append_entry,
    output logic [4*16-1:0]        append_value,
    output logic [3:0]             head_we,
    output logic [4*10-1:0]        head_ptr,
    output logic [3:0]             close_we,
    output logic [4*10-1:0]        close_tail,
    output logic [4*7-1:0]         close_bytes,
    output logic [4*3-1:0]         close_status,
    output logic [4*14-1:0]        close_length
);

    localparam int ENTRIES = 8;

    // Start bank: (p mod N + h(q)) mod N with q = p div N, and at N = 8 p[2:0] ^ h(q) with another h
    // A free list that long frames have reordered hands a port pointers a few fixed distances apart (4, 16 and 64
    // after four ports, multiples of 8 after two, multiples of 9 after three), so h scrambles the row group rather
    // than step with it. Since h depends on q alone, the N cells of a row group still take N different start banks.
    // At eight banks h(q) = q ^ (q >> 1) ^ (q >> 2) ^ (q >> 3) ^ (q >> 5) is XORed in, which keeps the start bank off
    // a carry chain on the staging load and the reader's request paths; at other counts h(q) = q ^ (q >> 1) ^ (q >> 3).
    function automatic logic [3:0] start_bank(input logic [9:0] ptr);
        logic [7:0] group;
        logic [8:0] sum;
        if (NUM_BANKS == 8) begin
            group = {1'b0, ptr[9:3]};
            return {1'b0, ptr[2:0] ^ 3'(group ^ (group >> 1) ^ (group >> 2) ^ (group >> 3) ^ (group >> 5))};
        end
        group = 8'(ptr / 10'(NUM_BANKS));
        sum = 9'(ptr % 10'(NUM_BANKS)) + 9'(group ^ (group >> 1) ^ (group >> 3));
        return 4'(sum % 9'(NUM_BANKS));
    endfunction

    logic [ENTRIES-1:0] occupied;
    logic [ENTRIES-1:0] first;
    logic [ENTRIES-1:0] last;
    logic [6:0]         bytes [ENTRIES];
    logic [2:0]         status [ENTRIES];
    logic [3:0]         age [ENTRIES];
    logic [ENTRIES-1:0] aged;
    logic [ENTRIES-1:0] load;
    logic [3:0]         load_slots;
    logic [ENTRIES-1:0] retire;
    logic [ENTRIES-1:0] complete;
    logic [511:0]       load_data [4];

    // Word rotation on the load path, by one and then by two words
    for (genvar p = 0; p < 4; p++) begin : g_load
        if (NUM_BANKS % 4 == 0) begin : g_rotate
            logic [1:0]   turn;
            logic [511:0] half_turned;

            assign turn = 2'(start_bank(cell_ptr[p*10 +: 10]));
            assign half_turned = turn[0] ? {cell_data[p*512 +: 384], cell_data[p*512 + 384 +: 128]}
                                         : cell_data[p*512 +: 512];
            assign load_data[p] = turn[1] ? {half_turned[255:0], half_turned[511:256]} : half_turned;
        end else begin : g_straight
            assign load_data[p] = cell_data[p*512 +: 512];
        end
    end

    // Staging registers
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        localparam int PORT = e / 2;
        localparam int SLOT = e % 2;

        logic [9:0]   ptr;
        logic [NUM_BANKS-1:0] pending;
        logic [NUM_BANKS-1:0] load_pending;
        logic [3:0]   words;
        logic [3:0]   start;
        logic [NUM_BANKS*2-1:0] bank_word;
        logic [NUM_BANKS*2-1:0] load_word;
        logic         data_clk;
        logic [511:0] data;

        // Words that hold bytes; the schedule maps them to banks, which keeps the start bank off the load path
        assign words = 4'((cell_bytes[PORT*7 +: 7] + 7'd15) >> 4);

        assign start = start_bank(cell_ptr[PORT*10 +: 10]);

        // Word k sits in bank (s + k) mod N
        always_comb begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                logic [4:0] offset;
                logic [3:0] word;
                offset = 5'(b + NUM_BANKS) - 5'(start);
                word = 4'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);
                load_pending[b] = word < words;
                load_word[b*2 +: 2] = word[1:0];
            end
        end

        // Cell data on a gated clock
        // The gate's enable is formed again beside it, because cell_valid arrives late and the port's slot logic
        // is placed with the schedule in the middle of the die.
        logic gate_select;
        logic gate_enable;

        assign gate_select = load_slots[PORT] == 1'(SLOT);

        enable_gate u_enable (
            .valid  (cell_valid[PORT]),
            .select (gate_select),
            .enable (gate_enable)
        );

        clock_gate u_data_gate (
            .clk     (clk),
            .en      (gate_enable),
            .test_en (test_mode),
            .gclk    (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data <= load_data[PORT];
        end

        // Cell fields
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                occupied[e] <= 1'b0;
                ptr <= '0;
                first[e] <= 1'b0;
                last[e] <= 1'b0;
                bytes[e] <= '0;
                status[e] <= '0;
                pending <= '0;
                bank_word <= '0;
                age[e] <= '0;
                aged[e] <= 1'b0;
            end else if (load[e]) begin
                occupied[e] <= 1'b1;
                ptr <= cell_ptr[PORT*10 +: 10];
                first[e] <= cell_first[PORT];
                last[e] <= cell_last[PORT];
                bytes[e] <= cell_bytes[PORT*7 +: 7];
                status[e] <= cell_status[PORT*3 +: 3];
                pending <= load_pending;
                bank_word <= load_word;
                age[e] <= '0;
                aged[e] <= 1'b0;
            end else begin
                if (retire[e]) begin
                    occupied[e] <= 1'b0;
                end
                pending <= pending & ~entry_granted[e*NUM_BANKS +: NUM_BANKS];
                if (occupied[e] & (age[e] != 4'(WAIT_LIMIT))) begin
                    age[e] <= age[e] + 4'd1;
                end

                // A retired entry may stay aged, because it has no pending word left
                aged[e] <= occupied[e] & (age[e] >= 4'(WAIT_LIMIT - 1));
            end
        end

        assign entry_data[e*512 +: 512] = data;
        assign entry_ptr[e*10 +: 10] = ptr;
        assign entry_pending[e*NUM_BANKS +: NUM_BANKS] = pending;
        assign entry_word[e*NUM_BANKS*2 +: NUM_BANKS*2] = bank_word;
        assign complete[e] = pending == '0;
        assign entry_aged[e] = aged[e];
    end

    // Load and retire order of each port
    for (genvar p = 0; p < 4; p++) begin : g_port
        logic       load_slot;
        logic       retire_slot;
        logic       done;
        logic       retiring;
        logic [2:0] oldest;
        logic [9:0] previous;
        logic [13:0] length;
        logic [13:0] total;
        logic [13:0] slot_total [2];
        logic [9:0] ptr;

        assign load[2*p] = cell_valid[p] & ~load_slot;
        assign load[2*p + 1] = cell_valid[p] & load_slot;
        assign load_slots[p] = load_slot;

        // The oldest slot retires at the edge that writes its last granted words
        assign oldest = 3'(2*p) + {2'd0, retire_slot};
        // Constant part selects: Yosys read the indexed select of the last port as unknown, which a gate simulation
        // showed as wrong pointers on port 3.
        assign ptr = retire_slot ? entry_ptr[(2*p + 1)*10 +: 10] : entry_ptr[2*p*10 +: 10];
        assign done = occupied[oldest] & complete[oldest];
        assign retiring = done & link_ready[p];
        assign retire[2*p] = retiring & ~retire_slot;
        assign retire[2*p + 1] = retiring & retire_slot;

        // Both slots' totals are summed before the slot select, to keep the adder off the retire path
        always_comb begin
            for (int s = 0; s < 2; s++) begin
                slot_total[s] = first[2*p + s] ? 14'(bytes[2*p + s]) : length + 14'(bytes[2*p + s]);
            end
        end

        assign total = retire_slot ? slot_total[1] : slot_total[0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                load_slot <= 1'b0;
                retire_slot <= 1'b0;
                previous <= '0;
                length <= '0;
            end else begin
                if (cell_valid[p]) begin
                    load_slot <= ~load_slot;
                end
                if (retiring) begin
                    retire_slot <= ~retire_slot;
                    previous <= ptr;
                    length <= total;
                end
            end
        end

        // The credit leaves with no flop here, because the partition registers it on arrival and the staging loop
        // has no cycle to spare for 81 to 96-byte frames
        assign cell_stage_free[p] = retiring;

        assign oldest_first[p] = occupied[oldest] & first[oldest];
        assign oldest_last[p] = last[oldest];

        // Link append of a later cell, link[previous] = {poison, last, pointer}
        assign append_valid[p] = retiring & ~first[oldest];
        assign append_entry[p*10 +: 10] = previous;
        assign append_value[p*16 +: 16] = {4'd0, last[oldest] & (status[oldest] != 3'd0), last[oldest], ptr};

        // Descriptor writes
        assign head_we[p] = retiring & first[oldest];
        assign head_ptr[p*10 +: 10] = ptr;
        assign close_we[p] = retiring & last[oldest];
        assign close_tail[p*10 +: 10] = ptr;
        assign close_bytes[p*7 +: 7] = bytes[oldest];
        assign close_status[p*3 +: 3] = status[oldest];
        assign close_length[p*14 +: 14] = total;
    end

endmodule
