// Descriptor queue of one port in an rf_32x46. A frame's first cell writes the head field of the entry at the write
// index and its last cell writes the other fields, which moves the write index on. The newest entry is also kept
// in a register, and the reader sees that copy whenever it is the head of the queue, so a new frame needs no
// macro read and no read ever meets a write of its entry. The macro is read at the registered read index.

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
    localparam logic [45:0] CLOSE_MASK = ~HEAD_MASK;

    logic [4:0]  write_index;
    logic [5:0]  read_count;
    logic [5:0]  head_count;
    logic [4:0]  read_index;
    logic        advanced;
    logic [4:0]  newest;
    logic [45:0] close_fields;
    logic [45:0] write_data;
    logic [45:0] write_mask;
    logic [44:0] bypass;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] stored;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [44:0] head_entry;

    assign read_index = read_count[4:0];
    assign close_fields = {1'b0, close_length, 1'b1, close_status, close_bytes, close_tail, 10'd0};
    assign write_data = close_fields | {36'd0, head_ptr};
    assign write_mask = (head_we ? HEAD_MASK : 46'd0) | (close_we ? CLOSE_MASK : 46'd0);

    rf_32x46 u_queue (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (read_index),
        .wen   (head_we | close_we),
        .waddr (write_index),
        .wmask (write_mask),
        .wdata (write_data),
        .rdata (stored)
    );

    // Indexes and the newest entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_count <= '0;
            head_count <= '0;
            advanced <= 1'b0;
            newest <= '0;
            bypass <= '0;
            cell_desc_free <= 1'b0;
        end else begin
            if (close_we) begin
                write_index <= write_index + 5'd1;
            end
            if (head_we) begin
                head_count <= head_count + 6'd1;
            end
            if (advance) begin
                read_count <= read_count + 6'd1;
            end
            advanced <= advance;
            if (head_we) begin
                newest <= write_index;
                bypass <= close_we ? write_data[44:0] : {35'd0, head_ptr};
            end else if (close_we) begin
                bypass <= close_fields[44:0] | (bypass & HEAD_MASK[44:0]);
            end
            cell_desc_free <= last_taken;
        end
    end

    // Head of the queue. The macro shows an older entry one cycle after the index moves, and we keep the reader off
    // it for that cycle, because reading at the next index would put the late advance on the macro's address.
    assign head_entry = (read_index == newest) ? bypass : stored[44:0];
    assign desc_valid = (head_count != read_count) & (~advanced | (read_index == newest));
    assign desc_empty = head_count == read_count;
    assign desc_head = head_entry[9:0];
    assign desc_tail = head_entry[19:10];
    assign desc_bytes = head_entry[26:20];
    assign desc_status = head_entry[29:27];
    assign desc_closed = head_entry[30];
    assign desc_length = head_entry[44:31];

endmodule
