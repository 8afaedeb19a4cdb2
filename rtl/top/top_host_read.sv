// Host reader. Each cycle we choose one port, round robin over the ports with a readable cell, and load that
// cell's bank read into the request register: the head of the port's next frame, or the cell after the one last
// sent once that one is no longer the port's last appended. Copy B is read at the pointer just sent, so a port
// chosen again takes its next link straight from the macro, and every other port keeps its link in a register that
// watches the link writes. A first cell that gets its last words this cycle starts its frame at once, but only when
// no other port is readable, so the select of the copy B address never waits for the bank schedule.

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

    // first cells retiring at this edge
    input  logic [3:0]           head_we,
    input  logic [4*10-1:0]      head_ptr,
    input  logic [3:0]           close_we,
    input  logic [4*7-1:0]       close_bytes,
    input  logic [4*3-1:0]       close_status,

    // link memory
    input  logic [4*10-1:0]      last_appended,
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

    // bank read request
    output logic                 rd_valid,
    output logic [NUM_BANKS-1:0] rd_banks,
    output logic [3:0]           rd_start,
    output logic [6:0]           rd_group,
    input  logic                 rd_grant,

    // beat in flight to the host registers
    input  logic                 host_space,
    output logic                 beat_valid,
    output logic [1:0]           beat_port,
    output logic                 beat_first,
    output logic                 beat_last,
    output logic [6:0]           beat_bytes,
    output logic [2:0]           beat_status,
    output logic [3:0]           beat_start
);

    // Start bank s = (p mod N + p div N) mod N
    function automatic logic [3:0] start_bank(input logic [9:0] ptr);
        logic [10:0] sum;
        if (NUM_BANKS == 8) begin
            return {1'b0, ptr[2:0] + ptr[5:3]};
        end
        sum = 11'(ptr % 10'(NUM_BANKS)) + 11'(ptr / 10'(NUM_BANKS));
        return 4'(sum % 11'(NUM_BANKS));
    endfunction

    function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
        logic [3:0] above;
        logic [3:0] window;
        for (int i = 0; i < 4; i++) begin
            above[i] = 2'(i) > last;
        end
        window = (|(request & above)) ? (request & above) : request;
        return window & (~window + 4'd1);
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
    logic [9:0]  current [4];
    logic [10:0] held [4];
    logic        fetch_valid;
    logic [1:0]  fetch_port;
    logic [1:0]  last_port;

    // Request register
    logic        req_valid;
    logic [1:0]  req_port;
    logic        req_first;
    logic        req_last;
    logic [6:0]  req_bytes;
    logic [2:0]  req_status;
    logic [9:0]  req_tail;
    logic [9:0]  req_head;
    logic [10:0] req_cells;

    // Readable ports
    logic [3:0]  follow_ready;
    logic [3:0]  queue_ready;
    logic [3:0]  early;
    logic [3:0]  bypass_ready;
    logic [3:0]  early_pick;
    logic [3:0]  bypass_pick;
    logic [1:0]  early_port;
    logic [1:0]  chosen;
    logic        any_early;
    logic        any;
    logic [10:0] held_now [4];
    logic [3:0]  seen;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            seen[p] = write_valid & (write_entry == current[p]);
            held_now[p] = seen[p] ? write_value : held[p];
            follow_ready[p] = active[p] & (current[p] != last_appended[p*10 +: 10]);
            queue_ready[p] = ~active[p] & desc_valid[p];
            bypass_ready[p] = ~active[p] & ~desc_valid[p] & head_we[p];
        end
    end

    assign early = follow_ready | queue_ready;
    assign any_early = |early;
    assign early_pick = round_robin(early, last_port);
    assign bypass_pick = round_robin(bypass_ready, last_port);
    assign early_port = encode(early_pick);
    assign chosen = any_early ? early_port : encode(bypass_pick);
    assign any = any_early | (|bypass_ready);

    // Copy B address, the single-cycle loop: macro, lane select, forward, this mux
    logic        from_macro;
    logic [9:0]  other_addr;

    assign from_macro = active[early_port] & fetch_valid & (fetch_port == early_port);
    assign other_addr = active[early_port] ? held_now[early_port][9:0] : desc_head[early_port*10 +: 10];
    assign follow_addr = from_macro ? follow_entry[9:0] : other_addr;

    // Cell of the chosen port
    logic [10:0] link_now;
    logic        continuing;
    logic [9:0]  start_ptr;
    logic [9:0]  start_tail;
    logic        start_closed;
    logic [2:0]  start_status;
    logic [6:0]  start_bytes;
    logic [10:0] start_cells;
    logic        start_abort;
    logic        start_last;
    logic [9:0]  cell_ptr;
    logic        cell_last;
    logic [6:0]  cell_bytes;
    logic [2:0]  cell_status;
    logic [3:0]  cell_words;
    logic [3:0]  tail_words;
    logic [3:0]  start_words;
    logic [9:0]  frame_head;
    logic [9:0]  frame_tail;
    logic [10:0] frame_count;

    assign link_now = (fetch_valid & (fetch_port == chosen)) ? follow_entry : held_now[chosen];
    assign continuing = active[chosen];

    always_comb begin
        if (any_early) begin
            start_ptr = desc_head[chosen*10 +: 10];
            start_tail = desc_tail[chosen*10 +: 10];
            start_closed = desc_closed[chosen];
            start_status = desc_status[chosen*3 +: 3];
            start_bytes = desc_bytes[chosen*7 +: 7];
            start_cells = frame_cells(desc_length[chosen*14 +: 14], desc_bytes[chosen*7 +: 7]);
        end else begin
            start_ptr = head_ptr[chosen*10 +: 10];
            start_tail = head_ptr[chosen*10 +: 10];
            start_closed = close_we[chosen];
            start_status = close_status[chosen*3 +: 3];
            start_bytes = close_bytes[chosen*7 +: 7];
            start_cells = 11'd1;
        end
    end

    // A frame found closed and aborted at its start goes out as its first cell alone
    assign start_abort = start_closed & (start_status != 3'd0);
    assign start_last = start_closed & (start_abort | (start_ptr == start_tail));

    always_comb begin
        if (continuing) begin
            cell_ptr = link_now[9:0];
            cell_last = link_now[10];
            cell_bytes = link_now[10] ? desc_bytes[chosen*7 +: 7] : 7'd64;
            cell_status = link_now[10] ? desc_status[chosen*3 +: 3] : 3'd0;
            frame_head = desc_head[chosen*10 +: 10];
            frame_tail = desc_tail[chosen*10 +: 10];
            frame_count = frame_cells(desc_length[chosen*14 +: 14], desc_bytes[chosen*7 +: 7]);
        end else begin
            cell_ptr = start_ptr;
            cell_last = start_last;
            cell_bytes = (start_last & ~start_abort) ? start_bytes : 7'd64;
            cell_status = start_last ? start_status : 3'd0;
            frame_head = start_ptr;
            frame_tail = start_tail;
            frame_count = start_cells;
        end
    end

    // Words to read, counted before the select so that no adder follows the link read
    assign tail_words = 4'((desc_bytes[chosen*7 +: 7] + 7'd15) >> 4);
    assign start_words = (start_last & ~start_abort) ? 4'((start_bytes + 7'd15) >> 4) : 4'd4;

    always_comb begin
        if (continuing) begin
            cell_words = link_now[10] ? tail_words : 4'd4;
        end else begin
            cell_words = start_words;
        end
    end

    // Send when the request register is free at this edge
    logic request_free;
    logic send;

    assign request_free = ~req_valid | rd_grant;
    assign send = any & request_free;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            desc_advance[p] = send & cell_last & (chosen == 2'(p));
        end
    end

    // Banks of the words to read
    logic [3:0]           cell_start;
    logic [6:0]           cell_group;
    logic [NUM_BANKS-1:0] cell_banks;

    assign cell_start = start_bank(cell_ptr);
    assign cell_group = 7'(cell_ptr / 10'(NUM_BANKS));

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            logic [4:0] offset;
            logic [3:0] word;
            offset = 5'(b + NUM_BANKS) - 5'(cell_start);
            word = 4'((offset >= 5'(NUM_BANKS)) ? offset - 5'(NUM_BANKS) : offset);
            cell_banks[b] = word < cell_words;
        end
    end

    // Port state
    for (genvar p = 0; p < 4; p++) begin : g_port
        logic sent;

        assign sent = send & (chosen == 2'(p));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                active[p] <= 1'b0;
                current[p] <= '0;
                held[p] <= '0;
            end else begin
                if (sent) begin
                    active[p] <= ~cell_last;
                    current[p] <= cell_ptr;
                end
                if (fetch_valid & (fetch_port == 2'(p))) begin
                    held[p] <= follow_entry;
                end else if (seen[p]) begin
                    held[p] <= write_value;
                end
            end
        end
    end

    // A bypass start reads no link: its first cell is the last appended, so the append that follows is seen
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

    // Read request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_port <= '0;
            req_first <= 1'b0;
            req_last <= 1'b0;
            req_bytes <= '0;
            req_status <= '0;
            rd_banks <= '0;
            rd_start <= '0;
            rd_group <= '0;
            req_head <= '0;
            req_tail <= '0;
            req_cells <= '0;
        end else if (send) begin
            req_valid <= 1'b1;
            req_port <= chosen;
            req_first <= ~continuing;
            req_last <= cell_last;
            req_bytes <= cell_bytes;
            req_status <= cell_status;
            rd_banks <= cell_banks;
            rd_start <= cell_start;
            rd_group <= cell_group;
            req_head <= frame_head;
            req_tail <= frame_tail;
            req_cells <= frame_count;
        end else if (rd_grant) begin
            req_valid <= 1'b0;
        end
    end

    // A last cell's read waits for room in the splice FIFO, because it queues its splice when granted
    assign rd_valid = req_valid & host_space & (~req_last | (splice_level != 3'd4));

    // Granted read: the beat follows the bank data, and a last cell frees its frame
    assign splice_valid = rd_grant & req_last;
    assign splice_head = req_head;
    assign splice_tail = req_tail;
    assign splice_cells = req_cells;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_port <= '0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_bytes <= '0;
            beat_status <= '0;
            beat_start <= '0;
        end else begin
            beat_valid <= rd_grant;
            if (rd_grant) begin
                beat_port <= req_port;
                beat_first <= req_first;
                beat_last <= req_last;
                beat_bytes <= req_bytes;
                beat_status <= req_status;
                beat_start <= rd_start;
            end
        end
    end

endmodule
