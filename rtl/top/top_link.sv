// Link memory, link write queue and free list. Every write goes to both copies, one a cycle: a queued append of
// some port first, round robin, else the oldest splice, which joins a delivered frame's chain to the free-list
// tail. Copy A serves the free-list pop, which hands out one pointer a cycle to a cache that is not full, and
// copy B serves the reader's chain follow. The macros take each write from flops one edge after it is issued, so
// both reads forward the write issued at their edge and the write the macros take at it.

module top_link #(
    parameter int NUM_BANKS = 8
) (
    input  logic              clk,
    input  logic              rst_n,

    // appends and first cells from the staging registers
    input  logic [3:0]        append_valid,
    input  logic [4*10-1:0]   append_entry,
    input  logic [4*16-1:0]   append_value,
    output logic [3:0]        link_ready,
    input  logic [3:0]        first_load,
    input  logic [4*10-1:0]   first_ptr,
    output logic [4*10-1:0]   last_appended,
    output logic [3:0]        append_moved,
    output logic [4*10-1:0]   append_ptr,

    // splices from the reader
    input  logic              splice_valid,
    input  logic [9:0]        splice_head,
    input  logic [9:0]        splice_tail,
    input  logic [10:0]       splice_cells,
    output logic [2:0]        splice_level,

    // chain follow on copy B
    input  logic [9:0]        follow_addr,
    output logic [10:0]       follow_entry,
    output logic              write_valid,
    output logic [9:0]        write_entry,
    output logic [10:0]       write_value,

    // pointer caches of the partitions
    input  logic [3:0]        cell_valid,
    output logic [3:0]        fp_valid,
    output logic [4*10-1:0]   fp_ptr,
    output logic [10:0]       free_cells
);

    localparam int CAPACITY = (128 * NUM_BANKS < 1024) ? 128 * NUM_BANKS : 1024;

    // Lowest set bit
    function automatic logic [3:0] lowest(input logic [3:0] request);
        return request & ~{request[2] | request[1] | request[0], request[1] | request[0], request[0], 1'b0};
    endfunction

    // Round robin over four requesters after the last one served
    function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
        logic [3:0] above;
        for (int i = 0; i < 4; i++) begin
            above[i] = 2'(i) > last;
        end
        return (|(request & above)) ? lowest(request & above) : lowest(request);
    endfunction

    function automatic logic [1:0] encode(input logic [3:0] onehot);
        logic [1:0] index;
        index = '0;
        for (int i = 0; i < 4; i++) begin
            if (onehot[i]) begin
                index = 2'(i);
            end
        end
        return index;
    endfunction

    // Entry p of a copy is lane p[1:0] of word p[8:2] in macro p[9]; the reader needs next and last only. The
    // newer of the two forwarded writes wins, and every select comes from flops, so the macro data passes one AND-OR.
    function automatic logic [10:0] forward(input logic [9:0] entry, input logic [63:0] low, input logic [63:0] high,
                                            input logic issued, input logic [9:0] issued_entry,
                                            input logic [10:0] issued_value, input logic taken,
                                            input logic [9:0] taken_entry, input logic [10:0] taken_value);
        logic        use_issued;
        logic        use_taken;
        logic        use_macro;
        logic [10:0] value;
        use_issued = issued & (issued_entry == entry);
        use_taken = ~use_issued & taken & (taken_entry == entry);
        use_macro = ~use_issued & ~use_taken;
        value = ({11{use_issued}} & issued_value) | ({11{use_taken}} & taken_value);
        for (int k = 0; k < 4; k++) begin
            value = value | ({11{use_macro & ~entry[9] & (entry[1:0] == 2'(k))}} & low[k*16 +: 11])
                          | ({11{use_macro & entry[9] & (entry[1:0] == 2'(k))}} & high[k*16 +: 11]);
        end
        return value;
    endfunction

    logic [3:0]  queued;
    logic [9:0]  queued_entry [4];
    logic [15:0] queued_value [4];
    logic [1:0]  append_last;
    logic [3:0]  append_pick;
    logic [1:0]  append_port;
    logic        issue_append;

    logic [9:0]  splice_heads [4];
    logic [9:0]  splice_tails [4];
    logic [10:0] splice_counts [4];
    logic [1:0]  splice_read;
    logic [1:0]  splice_write;
    logic        issue_splice;

    logic [9:0]  free_head;
    logic [9:0]  free_tail;
    logic [10:0] free_count;
    logic [10:0] fresh;

    logic        issue;
    logic [9:0]  issue_entry;
    logic [15:0] issue_value;

    // Link write queue, appends first
    assign append_pick = round_robin(queued, append_last);
    assign append_port = encode(append_pick);
    assign issue_append = |queued;
    assign issue_splice = ~issue_append & (splice_level != 3'd0);

    // A splice onto an empty list only moves the head, so it writes nothing
    assign issue = issue_append | (issue_splice & (free_count != 11'd0));
    assign issue_entry = issue_append ? queued_entry[append_port] : free_tail;
    assign issue_value = issue_append ? queued_value[append_port] : {6'd0, splice_heads[splice_read]};

    for (genvar p = 0; p < 4; p++) begin : g_append
        assign link_ready[p] = ~queued[p];
        assign append_moved[p] = append_pick[p];
        assign append_ptr[p*10 +: 10] = queued_value[p][9:0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                queued[p] <= 1'b0;
                queued_entry[p] <= '0;
                queued_value[p] <= '0;
            end else if (append_valid[p]) begin
                queued[p] <= 1'b1;
                queued_entry[p] <= append_entry[p*10 +: 10];
                queued_value[p] <= append_value[p*16 +: 16];
            end else if (append_pick[p]) begin
                queued[p] <= 1'b0;
            end
        end

        // Last appended, loaded by a first cell or moved by the append's write
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last_appended[p*10 +: 10] <= '0;
            end else if (first_load[p]) begin
                last_appended[p*10 +: 10] <= first_ptr[p*10 +: 10];
            end else if (append_pick[p]) begin
                last_appended[p*10 +: 10] <= queued_value[p][9:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            append_last <= 2'd3;
        end else if (issue_append) begin
            append_last <= append_port;
        end
    end

    // Splice FIFO
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            splice_level <= '0;
            splice_read <= '0;
            splice_write <= '0;
        end else begin
            splice_level <= splice_level + {2'd0, splice_valid} - {2'd0, issue_splice};
            if (splice_valid) begin
                splice_write <= splice_write + 2'd1;
            end
            if (issue_splice) begin
                splice_read <= splice_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (splice_valid) begin
            splice_heads[splice_write] <= splice_head;
            splice_tails[splice_write] <= splice_tail;
            splice_counts[splice_write] <= splice_cells;
        end
    end

    // Write issued at this edge, and the one the macros take at it, for the forwarding compares
    logic        taken_valid;
    logic [9:0]  taken_entry;
    logic [10:0] taken_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_entry <= '0;
            write_value <= '0;
            taken_valid <= 1'b0;
            taken_entry <= '0;
            taken_value <= '0;
        end else begin
            write_valid <= issue;
            write_entry <= issue_entry;
            write_value <= issue_value[10:0];
            taken_valid <= write_valid;
            taken_entry <= write_entry;
            taken_value <= write_value;
        end
    end

    // Link memory, two copies of two macros each
    logic [1:0]  write_half;
    logic [3:0]  write_lane;
    logic [6:0]  write_row;
    logic [15:0] write_word;
    logic [63:0] write_mask;
    logic [63:0] copy_a_low;
    logic [63:0] copy_a_high;
    logic [63:0] copy_b_low;
    logic [63:0] copy_b_high;
    logic [9:0]  pop_addr;
    logic [9:0]  follow_reg;

    // Write pins from flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_half <= '0;
        end else begin
            write_half[0] <= issue & ~issue_entry[9];
            write_half[1] <= issue & issue_entry[9];
        end
    end

    always_ff @(posedge clk) begin
        write_row <= issue_entry[8:2];
        write_word <= issue_value;
        for (int k = 0; k < 4; k++) begin
            write_lane[k] <= issue_entry[1:0] == 2'(k);
        end
    end

    assign write_mask = {{16{write_lane[3]}}, {16{write_lane[2]}}, {16{write_lane[1]}}, {16{write_lane[0]}}};

    rf_128x64 u_copy_a_low (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (pop_addr[8:2]),
        .wen   (write_half[0]),
        .waddr (write_row),
        .wmask (write_mask),
        .wdata ({4{write_word}}),
        .rdata (copy_a_low)
    );

    rf_128x64 u_copy_a_high (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (pop_addr[8:2]),
        .wen   (write_half[1]),
        .waddr (write_row),
        .wmask (write_mask),
        .wdata ({4{write_word}}),
        .rdata (copy_a_high)
    );

    rf_128x64 u_copy_b_low (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (follow_addr[8:2]),
        .wen   (write_half[0]),
        .waddr (write_row),
        .wmask (write_mask),
        .wdata ({4{write_word}}),
        .rdata (copy_b_low)
    );

    rf_128x64 u_copy_b_high (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (follow_addr[8:2]),
        .wen   (write_half[1]),
        .waddr (write_row),
        .wmask (write_mask),
        .wdata ({4{write_word}}),
        .rdata (copy_b_high)
    );

    // Chain follow, the reader's loop closes through follow_addr
    always_ff @(posedge clk) begin
        follow_reg <= follow_addr;
    end

    assign follow_entry = forward(follow_reg, copy_b_low, copy_b_high, write_valid, write_entry, write_value,
                                  taken_valid, taken_entry, taken_value);

    // Pop loop on copy A
    logic [3:0]  level [4];
    logic [3:0]  want;
    logic [3:0]  fill_pick;
    logic [1:0]  fill_last;
    logic        fresh_left;
    logic        list_ready;
    logic        pop;
    logic        pop_list;
    logic [9:0]  pop_ptr;
    logic [9:0]  head_link;
    logic [9:0]  head_hold;

    assign fresh_left = fresh != 11'(CAPACITY);

    // The only cell stays while a splice is queued, because that splice will write its link entry
    assign list_ready = (free_count >= 11'd2) | ((free_count == 11'd1) & (splice_level == 3'd0));

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            want[p] = level[p] != 4'd8;
        end
    end

    assign fill_pick = round_robin(want, fill_last);
    assign pop = (fresh_left | list_ready) & (|want);
    assign pop_list = pop & ~fresh_left;
    assign pop_ptr = fresh_left ? fresh[9:0] : free_head;

    assign head_link = 10'(forward(free_head, copy_a_low, copy_a_high, write_valid, write_entry, write_value,
                                   taken_valid, taken_entry, taken_value));
    assign head_hold = (issue_splice & (free_count == 11'd0)) ? splice_heads[splice_read] : free_head;
    assign pop_addr = pop_list ? head_link : head_hold;

    // Free-list length, summed ahead of the late pop and splice decisions
    logic [10:0] count_spliced;
    logic [10:0] count_next;

    assign count_spliced = free_count + splice_counts[splice_read];

    always_comb begin
        case ({issue_splice, pop_list})
            2'b00: count_next = free_count;
            2'b01: count_next = free_count - 11'd1;
            2'b10: count_next = count_spliced;
            default: count_next = count_spliced - 11'd1;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_head <= '0;
            free_tail <= '0;
            free_count <= '0;
            fresh <= '0;
            fill_last <= 2'd3;
        end else begin
            free_head <= pop_addr;
            if (issue_splice) begin
                free_tail <= splice_tails[splice_read];
            end
            free_count <= count_next;
            if (pop & fresh_left) begin
                fresh <= fresh + 11'd1;
            end
            if (pop) begin
                fill_last <= encode(fill_pick);
            end
        end
    end

    // Cache levels, counted from pointers sent and cells received
    for (genvar p = 0; p < 4; p++) begin : g_cache
        logic sent;

        assign sent = pop & fill_pick[p];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                level[p] <= '0;
                fp_valid[p] <= 1'b0;
                fp_ptr[p*10 +: 10] <= '0;
            end else begin
                level[p] <= level[p] + {3'd0, sent} - {3'd0, cell_valid[p]};
                fp_valid[p] <= sent;
                if (sent) begin
                    fp_ptr[p*10 +: 10] <= pop_ptr;
                end
            end
        end
    end

    // Cells neither in a cache nor in use
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_cells <= 11'(CAPACITY);
        end else begin
            free_cells <= 11'(CAPACITY) - fresh + free_count;
        end
    end

endmodule
