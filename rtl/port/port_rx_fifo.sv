// rx FIFO of 16 beats from rx_clk into core_clk
//
// The Gray pointers cross through sync_2ff, and every entry has its own clock gate. A beat that finds the FIFO full
// is lost, later beats are dropped up to the next start, and the first free entry carries the close of the open
// frame, as a closing beat of 0 bytes or as a close flag on a start beat. A reset of either side holds both
// pointers at zero, and the core side stays flushed for HOLD_CYCLES more so that the zeroed write pointer has
// crossed before it reads again.

module port_rx_fifo #(
    parameter int HOLD_CYCLES = 8
) (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic         test_mode,
    input  logic         wr_valid,
    input  logic         wr_start,
    input  logic         wr_end,
    input  logic [5:0]   wr_bytes,
    input  logic [2:0]   wr_status,
    input  logic         wr_runt,
    input  logic [255:0] wr_data,
    output logic         rx_flush,

    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         rd_pop,
    output logic         rd_flush,
    output logic         rd_empty,
    output logic         rd_start,
    output logic         rd_end,
    output logic [5:0]   rd_bytes,
    output logic [2:0]   rd_status,
    output logic         rd_runt,
    output logic         rd_close,
    output logic [255:0] rd_data
);

    localparam int DEPTH = 16;
    localparam int WIDTH = 269;
    localparam logic [2:0] STATUS_OVERFLOW = 3'd4;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic             core_reset_rx;
    logic [4:0]       read_gray_rx;
    logic [4:0]       read_binary_rx;
    logic [4:0]       write_binary;
    logic [4:0]       write_gray;
    logic [4:0]       write_binary_next;
    logic [DEPTH-1:0] write_select;
    logic             full;
    logic             dropping;
    logic             close_pending;
    logic             dropping_next;
    logic             close_pending_next;
    logic             write_now;
    logic             closing_beat;
    logic [WIDTH-1:0] write_entry;
    logic [DEPTH-1:0] write_enable;
    logic [WIDTH-1:0] entry_value [DEPTH];
    logic [4:0]       write_gray_core;
    logic             rx_reset_core;
    logic [3:0]       hold_count;
    logic [4:0]       read_binary;
    logic [4:0]       read_gray;
    logic [4:0]       read_binary_next;
    logic [DEPTH-1:0] read_select;
    logic [WIDTH-1:0] read_entry;

    // Write side

    sync_2ff #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk (rx_clk),
        .d   (core_reset),
        .q   (core_reset_rx)
    );

    sync_2ff #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk (rx_clk),
        .d   (read_gray),
        .q   (read_gray_rx)
    );

    assign rx_flush = rx_reset || core_reset_rx;

    assign read_binary_rx = gray_to_binary(read_gray_rx);
    assign full = (write_binary ^ 5'b10000) == read_binary_rx;

    // Overflow handling
    always_comb begin
        write_now = 1'b0;
        dropping_next = dropping;
        close_pending_next = close_pending;
        if (close_pending) begin
            if (!full) begin
                write_now = 1'b1;
                close_pending_next = 1'b0;
                if (wr_valid && wr_start) begin
                    dropping_next = 1'b0;
                end
            end
        end else if (wr_valid && (wr_start || !dropping)) begin
            if (full) begin
                dropping_next = 1'b1;
                close_pending_next = 1'b1;
            end else begin
                write_now = 1'b1;
                dropping_next = 1'b0;
            end
        end
    end

    // A pending close goes out alone unless a start beat can carry it
    assign closing_beat = close_pending && !(wr_valid && wr_start);

    always_comb begin
        write_entry[255:0] = wr_data;
        write_entry[261:256] = closing_beat ? 6'd0 : wr_bytes;
        write_entry[262] = !closing_beat && wr_start;
        write_entry[263] = closing_beat || wr_end;
        write_entry[266:264] = closing_beat ? STATUS_OVERFLOW : wr_status;
        write_entry[267] = !closing_beat && wr_runt;
        write_entry[268] = close_pending;
    end

    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge rx_clk) begin
        if (rx_flush) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            write_select <= DEPTH'(1);
            dropping <= 1'b0;
            close_pending <= 1'b0;
        end else begin
            dropping <= dropping_next;
            close_pending <= close_pending_next;
            if (write_now) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
        end
    end

    assign write_enable = write_now ? write_select : '0;

    // Storage, one clock gate an entry
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_q;

        clock_gate u_gate (
            .clk     (rx_clk),
            .en      (write_enable[e]),
            .test_en (test_mode),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= write_entry;
        end

        assign entry_value[e] = entry_q;
    end

    // Read side

    sync_2ff #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_rx_reset_sync (
        .clk (core_clk),
        .d   (rx_reset),
        .q   (rx_reset_core)
    );

    // The hold covers the write pointer's return to zero after a core reset shorter than the rx side's response
    always_ff @(posedge core_clk) begin
        if (core_reset || rx_reset_core) begin
            hold_count <= 4'(HOLD_CYCLES);
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    assign rd_flush = core_reset || rx_reset_core || (hold_count != 4'd0);
    assign rd_empty = rd_flush || (read_gray == write_gray_core);

    assign read_binary_next = read_binary + 5'd1;

    always_ff @(posedge core_clk) begin
        if (rd_flush) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
            read_select <= DEPTH'(1);
        end else if (rd_pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
    end

    // Head entry by one-hot select
    always_comb begin
        read_entry = '0;
        for (int e = 0; e < DEPTH; e++) begin
            read_entry = read_entry | (read_select[e] ? entry_value[e] : '0);
        end
    end

    assign rd_data = read_entry[255:0];
    assign rd_bytes = read_entry[261:256];
    assign rd_start = read_entry[262];
    assign rd_end = read_entry[263];
    assign rd_status = read_entry[266:264];
    assign rd_runt = read_entry[267];
    assign rd_close = read_entry[268];

endmodule
