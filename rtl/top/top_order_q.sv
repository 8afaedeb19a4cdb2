// Descriptor queue of one port in an rf_32x46. A frame's first cell writes the head field of the entry at the write
// index and its last cell writes the other fields, which moves the write index on. The two newest entries are also
// kept in registers, and the reader sees those copies whenever one of them is the head of the queue, so the macro
// write can be taken from flops a cycle late and no read ever meets a write of its entry. The macro is read at the
// registered read index.

module top_order_q (
    input  logic        clk,
    input  logic        rst_n,

    // descriptor writes from the staging registers
    input  logic        head_we,
    input  logic [9:0]  head_ptr,
    input  logic        close_we,
    input  logic [9:0]  close_tail,
    input  logic [6:0]  close_bytes,
    input  logic [2:0]  close_status,
    input  logic [13:0] close_length,

    // head of the queue to the reader
    input  logic        advance,
    output logic        desc_valid,
    output logic        desc_empty,
    output logic [9:0]  desc_head,
    output logic [9:0]  desc_tail,
    output logic [6:0]  desc_bytes,
    output logic [2:0]  desc_status,
    output logic        desc_closed,
    output logic [13:0] desc_length,

    // credit back to the partition
    input  logic        last_taken,
    output logic        cell_desc_free
);

    // Entry fields: spare, length, closed, status, tail bytes, tail, head
    localparam logic [45:0] HEAD_MASK = {36'd0, 10'h3FF};

    logic [4:0]  write_index;
    logic [5:0]  read_count;
    logic [5:0]  head_count;
    logic [4:0]  read_index;
    logic        at_newest;
    logic        at_previous;
    logic [5:0]  head_next;
    logic [5:0]  read_after;
    logic [4:0]  newest_next;
    logic [4:0]  previous_next;
    logic [4:0]  newest;
    logic [45:0] close_fields;
    logic [45:0] write_data;
    logic [44:0] bypass;
    logic [4:0]  previous;
    logic [44:0] older;
    logic        write_head;
    logic        write_close;
    logic [4:0]  write_addr;
    logic [45:0] write_value;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] stored;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [44:0] head_entry;

    assign read_index = read_count[4:0];
    assign close_fields = {1'b0, close_length, 1'b1, close_status, close_bytes, close_tail, 10'd0};
    assign write_data = close_fields | {36'd0, head_ptr};

    // Macro write, one cycle after the retirement
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_head <= 1'b0;
            write_close <= 1'b0;
        end else begin
            write_head <= head_we;
            write_close <= close_we;
        end
    end

    always_ff @(posedge clk) begin
        write_addr <= write_index;
        write_value <= write_data;
    end

    rf_32x46 u_queue (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (read_index),
        .wen   (write_head | write_close),
        .waddr (write_addr),
        .wmask ({{36{write_close}}, {10{write_head}}}),
        .wdata (write_value),
        .rdata (stored)
    );

    // Indexes and the newest entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_count <= '0;
            head_count <= '0;
            newest <= '0;
            bypass <= '0;
            previous <= '0;
            older <= '0;
            cell_desc_free <= 1'b0;
        end else begin
            if (close_we) begin
                write_index <= write_index + 5'd1;
            end
            head_count <= head_next;
            if (advance) begin
                read_count <= read_after;
            end
            if (head_we) begin
                previous <= newest;
                older <= bypass;
                newest <= write_index;
                bypass <= close_we ? write_data[44:0] : {35'd0, head_ptr};
            end else if (close_we) begin
                bypass <= close_fields[44:0] | (bypass & HEAD_MASK[44:0]);
            end
            cell_desc_free <= last_taken;
        end
    end

    // Head flags for the next cycle. The macro shows an older entry one cycle after the index moves, and we keep the
    // reader off it for that cycle, because reading at the next index would put the late advance on the macro's
    // address. Both outcomes of the advance are worked out and the advance only selects, because it comes late from
    // the reader's pick.
    assign head_next = head_count + {5'd0, head_we};
    assign read_after = read_count + 6'd1;
    assign newest_next = head_we ? write_index : newest;
    assign previous_next = head_we ? newest : previous;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
            desc_empty <= 1'b1;
            at_newest <= 1'b1;
            at_previous <= 1'b1;
        end else if (advance) begin
            desc_valid <= (head_next != read_after) & (read_after[4:0] == newest_next);
            desc_empty <= head_next == read_after;
            at_newest <= read_after[4:0] == newest_next;
            at_previous <= read_after[4:0] == previous_next;
        end else begin
            desc_valid <= head_next != read_count;
            desc_empty <= head_next == read_count;
            at_newest <= read_index == newest_next;
            at_previous <= read_index == previous_next;
        end
    end

    // Head of the queue. The entry before the newest may still be on its way into the macro, so it comes from its
    // own copy.
    always_comb begin
        if (at_newest) begin
            head_entry = bypass;
        end else if (at_previous) begin
            head_entry = older;
        end else begin
            head_entry = stored[44:0];
        end
    end

    assign desc_head = head_entry[9:0];
    assign desc_tail = head_entry[19:10];
    assign desc_bytes = head_entry[26:20];
    assign desc_status = head_entry[29:27];
    assign desc_closed = head_entry[30];
    assign desc_length = head_entry[44:31];

endmodule
