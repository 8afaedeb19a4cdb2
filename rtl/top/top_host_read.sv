// Host reader. Each cycle we choose one port, round robin over the ports with a readable cell, and queue that cell's
// bank read for the schedule, which sees the head of a two-entry queue and pops it when it grants the read. A port
// is readable at the head of its next frame, or at the cell after the one last sent once that one is no longer the
// port's last appended. Copy B is read at the pointer just sent, so a port chosen again takes its next link straight
// from the macro, and every other port keeps its link in a register that watches the link writes.
//
// When no other port is readable, an idle port whose oldest staging register holds a first cell is started from that
// register before the cell is stored. Its read is marked early and is granted only in or after the cycle in which the
// cell retires, and the port follows no link and owes its descriptor advance until then.

module top_host_read #(
    parameter int NUM_BANKS = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,

    // heads of the order queues
    input  logic [3:0]           desc_valid,
    input  logic [4*10-1:0]      desc_head,
    input  logic [4*10-1:0]      desc_tail,
    input  logic [4*7-1:0]       desc_bytes,
    input  logic [4*3-1:0]       desc_status,
    input  logic [3:0]           desc_closed,
    input  logic [4*14-1:0]      desc_length,
    output logic [3:0]           desc_advance,

    input  logic [3:0]           desc_empty,

    // oldest staging register of each port, and first cells retiring at this edge
    input  logic [3:0]           oldest_first,
    input  logic [3:0]           oldest_last,
    input  logic [4*10-1:0]      oldest_ptr,
    input  logic [4*7-1:0]       oldest_bytes,
    input  logic [4*3-1:0]       oldest_status,
    input  logic [3:0]           head_we,

    // link memory
    input  logic [4*10-1:0]      last_appended,
    input  logic [3:0]           append_moved,
    input  logic [4*10-1:0]      append_ptr,
    input  logic [10:0]          follow_entry,
    output logic [9:0]           follow_addr,
    input  logic                 write_valid,
    input  logic [9:0]           write_entry,
    input  logic [10:0]          write_value,
    input  logic [2:0]           splice_level,
    output logic                 splice_valid,
    output logic [9:0]           splice_head,
    output logic [9:0]           splice_tail,
    output logic [10:0]          splice_cells,

    // bank read request at the head of the queue
    output logic                 rd_valid,
    output logic [NUM_BANKS-1:0] rd_banks,
    output logic [3:0]           rd_start,
    output logic [6:0]           rd_group,
    input  logic                 rd_grant,

    // beat in flight to the host registers
    output logic                 beat_valid,
    output logic [1:0]           beat_port,
    output logic                 beat_first,
    output logic                 beat_last,
    output logic [6:0]           beat_bytes,
    output logic [2:0]           beat_status,
    output logic [8*NUM_BANKS-1:0] lane_select
);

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

    function automatic logic [3:0] lowest(input logic [3:0] request);
        return request & ~{request[2] | request[1] | request[0], request[1] | request[0], request[0], 1'b0};
    endfunction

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

    // Cells of a closed frame: every cell but the last holds 64 bytes
    function automatic logic [10:0] frame_cells(input logic [13:0] length, input logic [6:0] tail_bytes);
        logic [13:0] full;
        full = length - 14'(tail_bytes);
        return 11'(full >> 6) + 11'd1;
    endfunction

    // Port state
    logic [3:0]  active;
    logic [3:0]  unretired;
    logic [3:0]  owed;
    logic [9:0]  current [4];
    logic [10:0] held [4];
    logic        fetch_valid;
    logic [1:0]  fetch_port;
    logic [1:0]  last_port;

    // Readable ports
    logic [3:0]  follow_ready;
    logic [3:0]  queue_ready;
    logic [3:0]  early;
    logic [3:0]  staged_ready;
    logic [3:0]  early_pick;
    logic [3:0]  staged_pick;
    logic [1:0]  early_port;
    logic [1:0]  chosen;
    logic        any_early;
    logic        any;
    logic [10:0] held_now [4];
    logic [3:0]  seen;
    logic [3:0]  distinct;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            seen[p] = write_valid & (write_entry == current[p]);
            held_now[p] = seen[p] ? write_value : held[p];
            follow_ready[p] = active[p] & ~unretired[p] & distinct[p];
            queue_ready[p] = ~active[p] & desc_valid[p];
            staged_ready[p] = ~active[p] & ~unretired[p] & desc_empty[p] & oldest_first[p];
        end
    end

    assign early = follow_ready | queue_ready;
    assign any_early = |early;
    assign early_pick = round_robin(early, last_port);
    assign staged_pick = round_robin(staged_ready, last_port);
    assign early_port = encode(early_pick);
    assign chosen = any_early ? early_port : encode(staged_pick);
    assign any = any_early | (|staged_ready);

    // Copy B address, the single-cycle loop: macro, lane select, forward, this mux. The per-port terms come from
    // registers only, so the pick reaches the address through one AND-OR.
    logic [3:0]  port_from_macro;
    logic [9:0]  port_addr [4];
    logic        from_macro;
    logic [9:0]  other_addr;

    always_comb begin
        from_macro = 1'b0;
        other_addr = '0;
        for (int p = 0; p < 4; p++) begin
            port_from_macro[p] = active[p] & fetch_valid & (fetch_port == 2'(p));
            port_addr[p] = active[p] ? held_now[p][9:0] : desc_head[p*10 +: 10];
            from_macro = from_macro | (early_pick[p] & port_from_macro[p]);
            other_addr = other_addr | ({10{early_pick[p]}} & port_addr[p]);
        end
    end

    assign follow_addr = from_macro ? follow_entry[9:0] : other_addr;

    // Cell of each port, worked out before the pick so that the pick only selects
    logic [3:0]  chosen_pick;
    logic [10:0] link_port [4];
    logic [9:0]  start_ptr [4];
    logic [9:0]  start_tail [4];
    logic [3:0]  start_closed;
    logic [2:0]  start_status [4];
    logic [6:0]  start_bytes [4];
    logic [10:0] start_cells [4];
    logic [3:0]  start_abort;
    logic [3:0]  start_last;
    logic [3:0]  start_words [4];
    logic [3:0]  tail_words [4];
    logic [10:0] queue_cells [4];
    logic [9:0]  port_ptr [4];
    logic [3:0]  port_last;
    logic [6:0]  port_bytes [4];
    logic [2:0]  port_status [4];
    logic [9:0]  port_head [4];
    logic [9:0]  port_tail [4];
    logic [10:0] port_count [4];
    logic [3:0]  port_words [4];
    logic [3:0]  port_start [4];
    logic [6:0]  port_group [4];
    logic [NUM_BANKS-1:0] port_banks [4];

    assign chosen_pick = any_early ? early_pick : staged_pick;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            link_port[p] = (fetch_valid & (fetch_port == 2'(p))) ? follow_entry : held_now[p];
            queue_cells[p] = frame_cells(desc_length[p*14 +: 14], desc_bytes[p*7 +: 7]);
            tail_words[p] = 4'((desc_bytes[p*7 +: 7] + 7'd15) >> 4);

            if (any_early) begin
                start_ptr[p] = desc_head[p*10 +: 10];
                start_tail[p] = desc_tail[p*10 +: 10];
                start_closed[p] = desc_closed[p];
                start_status[p] = desc_status[p*3 +: 3];
                start_bytes[p] = desc_bytes[p*7 +: 7];
                start_cells[p] = queue_cells[p];
            end else begin
                start_ptr[p] = oldest_ptr[p*10 +: 10];
                start_tail[p] = oldest_ptr[p*10 +: 10];
                start_closed[p] = oldest_last[p];
                start_status[p] = oldest_status[p*3 +: 3];
                start_bytes[p] = oldest_bytes[p*7 +: 7];
                start_cells[p] = 11'd1;
            end

            // A frame found closed and aborted at its start goes out as its first cell alone
            start_abort[p] = start_closed[p] & (start_status[p] != 3'd0);
            start_last[p] = start_closed[p] & (start_abort[p] | (start_ptr[p] == start_tail[p]));
            start_words[p] = (start_last[p] & ~start_abort[p]) ? 4'((start_bytes[p] + 7'd15) >> 4) : 4'd4;

            if (active[p]) begin
                port_ptr[p] = link_port[p][9:0];
                port_last[p] = link_port[p][10];
                port_bytes[p] = link_port[p][10] ? desc_bytes[p*7 +: 7] : 7'd64;
                port_status[p] = link_port[p][10] ? desc_status[p*3 +: 3] : 3'd0;
                port_head[p] = desc_head[p*10 +: 10];
                port_tail[p] = desc_tail[p*10 +: 10];
                port_count[p] = queue_cells[p];
                port_words[p] = link_port[p][10] ? tail_words[p] : 4'd4;
            end else begin
                port_ptr[p] = start_ptr[p];
                port_last[p] = start_last[p];
                port_bytes[p] = (start_last[p] & ~start_abort[p]) ? start_bytes[p] : 7'd64;
                port_status[p] = start_last[p] ? start_status[p] : 3'd0;
                port_head[p] = start_ptr[p];
                port_tail[p] = start_tail[p];
                port_count[p] = start_cells[p];
                port_words[p] = start_words[p];
            end

            port_start[p] = start_bank(port_ptr[p]);
            port_group[p] = 7'(port_ptr[p] / 10'(NUM_BANKS));
        end
    end

    // Banks of the words to read
    for (genvar p = 0; p < 4; p++) begin : g_banks
        always_comb begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                logic [4:0] offset;
                logic [3:0] word;
                offset = 5'(b + NUM_BANKS) - 5'(port_start[p]);
                word = 4'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);
                port_banks[p][b] = word < port_words[p];
            end
        end
    end

    // Cell of the chosen port, one AND-OR over the one-hot pick
    logic                 continuing;
    logic                 cell_last;
    logic [6:0]           cell_bytes;
    logic [2:0]           cell_status;
    logic [9:0]           frame_head;
    logic [9:0]           frame_tail;
    logic [10:0]          frame_count;
    logic [3:0]           cell_start;
    logic [6:0]           cell_group;
    logic [NUM_BANKS-1:0] cell_banks;

    always_comb begin
        continuing = 1'b0;
        cell_last = 1'b0;
        cell_bytes = '0;
        cell_status = '0;
        frame_head = '0;
        frame_tail = '0;
        frame_count = '0;
        cell_start = '0;
        cell_group = '0;
        cell_banks = '0;
        for (int p = 0; p < 4; p++) begin
            continuing = continuing | (chosen_pick[p] & active[p]);
            cell_last = cell_last | (chosen_pick[p] & port_last[p]);
            cell_bytes = cell_bytes | ({7{chosen_pick[p]}} & port_bytes[p]);
            cell_status = cell_status | ({3{chosen_pick[p]}} & port_status[p]);
            frame_head = frame_head | ({10{chosen_pick[p]}} & port_head[p]);
            frame_tail = frame_tail | ({10{chosen_pick[p]}} & port_tail[p]);
            frame_count = frame_count | ({11{chosen_pick[p]}} & port_count[p]);
            cell_start = cell_start | ({4{chosen_pick[p]}} & port_start[p]);
            cell_group = cell_group | ({7{chosen_pick[p]}} & port_group[p]);
            cell_banks = cell_banks | ({NUM_BANKS{chosen_pick[p]}} & port_banks[p]);
        end
    end

    // Send when the queue had room at the start of the cycle
    logic [1:0] queued;
    logic       send;
    logic       staged;
    logic       staged_stored;

    assign send = any & (queued != 2'd2);
    assign staged = ~any_early;
    assign staged_stored = |(chosen_pick & head_we);

    // A one-cell frame started from its staging register advances the order queue when that cell retires
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            desc_advance[p] = (send & chosen_pick[p] & port_last[p] & (any_early | head_we[p]))
                            | (owed[p] & head_we[p]);
        end
    end

    // Port state
    for (genvar p = 0; p < 4; p++) begin : g_port
        logic sent;
        logic [9:0] appended;
        logic [2:0] differs;
        logic       differs_next;

        assign sent = send & chosen_pick[p];

        // Whether the cell last sent differs from the last appended, worked out for each move of the last appended
        // and selected at the end, because the first cell's retirement is late
        assign appended = last_appended[p*10 +: 10];
        assign differs[0] = sent ? (port_ptr[p] != appended) : (current[p] != appended);
        assign differs[1] = sent ? (port_ptr[p] != append_ptr[p*10 +: 10]) : (current[p] != append_ptr[p*10 +: 10]);
        assign differs[2] = sent ? (port_ptr[p] != oldest_ptr[p*10 +: 10]) : (current[p] != oldest_ptr[p*10 +: 10]);
        assign differs_next = head_we[p] ? differs[2] : (append_moved[p] ? differs[1] : differs[0]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                distinct[p] <= 1'b0;
            end else begin
                distinct[p] <= differs_next;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                active[p] <= 1'b0;
                unretired[p] <= 1'b0;
                owed[p] <= 1'b0;
                current[p] <= '0;
                held[p] <= '0;
            end else begin
                if (sent) begin
                    active[p] <= ~port_last[p];
                    current[p] <= port_ptr[p];
                end
                if (sent & staged & ~head_we[p]) begin
                    unretired[p] <= 1'b1;
                    owed[p] <= cell_last;
                end else if (head_we[p]) begin
                    unretired[p] <= 1'b0;
                    owed[p] <= 1'b0;
                end
                if (fetch_valid & (fetch_port == 2'(p))) begin
                    held[p] <= follow_entry;
                end else if (seen[p]) begin
                    held[p] <= write_value;
                end
            end
        end
    end

    // A start from a staging register reads no link: its first cell is the last appended, so the append that follows
    // is seen
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_port <= '0;
            last_port <= 2'd3;
        end else begin
            fetch_valid <= send & any_early;
            fetch_port <= chosen;
            if (send) begin
                last_port <= chosen;
            end
        end
    end

    // Request queue, entry 0 at the head
    localparam int FIELDS = 2 + 1 + 1 + 7 + 3 + 10 + 10 + 11 + 4 + 7 + NUM_BANKS;

    logic [FIELDS-1:0] new_fields;
    logic [FIELDS-1:0] fields [2];
    logic [1:0]        early_mark;
    logic              new_mark;
    logic              head_first;
    logic              head_last;
    logic [1:0]        head_port;
    logic [6:0]        head_bytes;
    logic [2:0]        head_status;
    logic [9:0]        head_head;
    logic [9:0]        head_tail;
    logic [10:0]       head_cells;
    logic [3:0]        head_start;
    logic [6:0]        head_group;
    logic [NUM_BANKS-1:0] head_banks;
    logic              load_head;
    logic              shift;
    logic              load_next;

    assign new_fields = {chosen, ~continuing, cell_last, cell_bytes, cell_status, frame_head, frame_tail, frame_count,
                         cell_start, cell_group, cell_banks};
    assign new_mark = staged & ~staged_stored;
    assign {head_port, head_first, head_last, head_bytes, head_status, head_head, head_tail, head_cells, head_start,
            head_group, head_banks} = fields[0];

    assign load_head = send & ((queued == 2'd0) | ((queued == 2'd1) & rd_grant));
    assign shift = rd_grant & (queued == 2'd2);
    assign load_next = send & (queued == 2'd1) & ~rd_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued <= '0;
            early_mark <= '0;
        end else begin
            queued <= queued + {1'b0, send} - {1'b0, rd_grant};
            if (load_head) begin
                early_mark[0] <= new_mark;
            end else if (shift) begin
                early_mark[0] <= early_mark[1] & ~head_we[fields[1][FIELDS-1 -: 2]];
            end else begin
                early_mark[0] <= early_mark[0] & ~head_we[head_port];
            end
            if (load_next) begin
                early_mark[1] <= new_mark;
            end else begin
                early_mark[1] <= early_mark[1] & ~head_we[fields[1][FIELDS-1 -: 2]];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_head) begin
            fields[0] <= new_fields;
        end else if (shift) begin
            fields[0] <= fields[1];
        end
        if (load_next) begin
            fields[1] <= new_fields;
        end
    end

    // The head is offered once its cell is stored, and a last cell only with room for its splice
    logic granted;
    logic granted_last;
    logic splice_room;

    assign splice_room = (granted & granted_last) ? (splice_level <= 3'd2) : (splice_level <= 3'd3);
    assign rd_valid = (queued != 2'd0) & (~early_mark[0] | head_we[head_port]) & (~head_last | splice_room);
    assign rd_banks = head_banks;
    assign rd_start = head_start;
    assign rd_group = head_group;

    // Granted read: the banks are read in the next cycle, and a last cell frees its frame then
    logic [1:0]  granted_port;
    logic        granted_first;
    logic [6:0]  granted_bytes;
    logic [2:0]  granted_status;
    logic [3:0]  granted_start;
    logic        granted_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted <= 1'b0;
            granted_last <= 1'b0;
        end else begin
            granted <= rd_grant;
            if (rd_grant) begin
                granted_last <= head_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rd_grant) begin
            granted_port <= head_port;
            granted_first <= head_first;
            granted_bytes <= head_bytes;
            granted_status <= head_status;
            granted_start <= head_start;
            granted_high <= head_group[6];
            splice_head <= head_head;
            splice_tail <= head_tail;
            splice_cells <= head_cells;
        end
    end

    assign splice_valid = granted & granted_last;

    // Beat to the host registers, with the bank data. Lane k reads macro half h of bank b when the cell starts in
    // bank (b - k) mod N and its rows sit in that half; the selects are one-hot flops to keep the read buses short.
    logic [8*NUM_BANKS-1:0] beat_lanes;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                logic [4:0] offset;
                logic [3:0] lane;
                offset = 5'(b + NUM_BANKS) - 5'(granted_start);
                lane = 4'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);
                beat_lanes[k*2*NUM_BANKS + 2*b] = (lane == 4'(k)) & ~granted_high;
                beat_lanes[k*2*NUM_BANKS + 2*b + 1] = (lane == 4'(k)) & granted_high;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_port <= '0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_bytes <= '0;
            beat_status <= '0;
            lane_select <= '0;
        end else begin
            beat_valid <= granted;
            if (granted) begin
                beat_port <= granted_port;
                beat_first <= granted_first;
                beat_last <= granted_last;
                beat_bytes <= granted_bytes;
                beat_status <= granted_status;
                lane_select <= beat_lanes;
            end
        end
    end

endmodule
