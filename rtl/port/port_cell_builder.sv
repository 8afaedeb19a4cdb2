// Cell builder: packs two FIFO beats into one 64-byte cell and decides the fate of every frame
//
// The head beat of the rx FIFO is loaded straight into one half of the cell register, which is also the output
// register, and the cell is handed to the top on the edge that loads its second beat or ends the frame. A frame is
// stored, dropped at its start, dropped as short when it ends within its first cell with a bad status, or cut
// (MAX_LEN, no pointer for the next cell), and every close by overflow, protocol or rx reset ends it with a last
// cell once its first cell is out. A closing cell waits for a staging credit, and the FIFO is not read meanwhile.

module port_cell_builder (
    input  logic         core_clk,
    input  logic         core_reset,

    input  logic         fifo_flush,
    input  logic         fifo_empty,
    input  logic         fifo_start,
    input  logic         fifo_end,
    input  logic [5:0]   fifo_bytes,
    input  logic [2:0]   fifo_status,
    input  logic         fifo_runt,
    input  logic         fifo_close,
    input  logic [255:0] fifo_data,
    output logic         fifo_pop,

    input  logic [3:0]   cache_count,
    input  logic [9:0]   cache_ptr,
    output logic         cache_take,

    input  logic         cell_stage_free,
    input  logic         cell_desc_free,
    input  logic         cfg_enable,
    input  logic [13:0]  cfg_max_len,

    output logic         cell_valid,
    output logic [9:0]   cell_ptr,
    output logic [511:0] cell_data,
    output logic         cell_first,
    output logic         cell_last,
    output logic [6:0]   cell_bytes,
    output logic [2:0]   cell_status,

    output logic         stat_stored,
    output logic         stat_aborted,
    output logic         stat_drop_short,
    output logic         stat_drop_nobuf,
    output logic         stat_overflow,
    output logic         stat_crc_err,
    output logic         stat_oversize
);

    localparam logic [2:0] STATUS_OK = 3'd0;
    localparam logic [2:0] STATUS_CRC = 3'd1;
    localparam logic [2:0] STATUS_OVERSIZE = 3'd3;
    localparam logic [2:0] STATUS_OVERFLOW = 3'd4;
    localparam logic [2:0] STATUS_RESET = 3'd5;
    localparam logic [2:0] STATUS_NOBUF = 3'd6;
    localparam logic [2:0] STATUS_PROTOCOL = 3'd7;

    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_STORE,
        FRAME_DISCARD
    } frame_state_t;

    frame_state_t state;
    frame_state_t state_next;
    frame_state_t state_after;
    logic         first_sent;
    logic         first_next;
    logic         half;
    logic         half_next;
    logic [13:0]  remaining;
    logic [13:0]  remaining_next;
    logic         head_closed;
    logic         head_closed_next;
    logic         reset_pending;
    logic         reset_pending_next;

    logic         enable_q;
    logic [13:0]  max_len_q;
    logic         stage_free_q;
    logic         desc_free_q;
    logic [1:0]   stage_credits;
    logic [5:0]   desc_credits;

    logic         stage_ready;
    logic         accept;
    logic [6:0]   held_bytes;
    logic [5:0]   beat_bytes;
    logic         over;
    logic         ends_here;
    logic [2:0]   frame_status;
    logic [5:0]   kept_bytes;
    logic         short_drop;
    logic         nobuf_cut;

    logic         closing;
    logic         close_for_start;
    logic         close_for_head;
    logic [2:0]   close_status;
    logic         close_emits;
    logic         close_done;

    logic         emit;
    logic         emit_first;
    logic         emit_last;
    logic [6:0]   emit_bytes;
    logic [2:0]   emit_status;
    logic         event_stored;
    logic         event_aborted;
    logic         event_drop_short;
    logic         event_drop_nobuf;
    logic         event_overflow;
    logic         event_crc_err;
    logic         event_oversize;

    // Input flops
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            enable_q <= 1'b0;
            stage_free_q <= 1'b0;
            desc_free_q <= 1'b0;
        end else begin
            enable_q <= cfg_enable;
            stage_free_q <= cell_stage_free;
            desc_free_q <= cell_desc_free;
        end
    end

    always_ff @(posedge core_clk) begin
        max_len_q <= cfg_max_len;
    end

    // Beat and frame checks
    // A credit arriving now is spent at once
    assign stage_ready = (stage_credits != 2'd0) || stage_free_q;
    assign accept = enable_q && (desc_credits != 6'd0) && (cache_count >= 4'd2);
    assign held_bytes = half ? 7'd32 : 7'd0;
    assign beat_bytes = fifo_end ? fifo_bytes : 6'd32;
    assign over = (remaining[13:6] == 8'd0) && (remaining[5:0] < beat_bytes);
    assign ends_here = fifo_end || over;
    assign frame_status = over ? STATUS_OVERSIZE : fifo_status;
    assign kept_bytes = over ? remaining[5:0] : beat_bytes;
    assign short_drop = !first_sent && ((frame_status != STATUS_OK) || fifo_runt);
    assign nobuf_cut = cache_count < 4'd2;

    // Closes: an rx reset, a closing beat, or a start that finds a frame open or carries an overflow close
    assign close_for_start = (state != FRAME_IDLE) || (fifo_close && !head_closed);
    assign close_for_head = fifo_start ? close_for_start : fifo_close;
    assign closing = fifo_flush || reset_pending || (!fifo_empty && close_for_head);

    always_comb begin
        if (fifo_flush || reset_pending) begin
            close_status = STATUS_RESET;
        end else if (fifo_close) begin
            close_status = STATUS_OVERFLOW;
        end else begin
            close_status = STATUS_PROTOCOL;
        end
    end

    // A frame that stops before its end beat drops the rest of its beats
    always_comb begin
        if (fifo_end) begin
            state_after = FRAME_IDLE;
        end else begin
            state_after = FRAME_DISCARD;
        end
    end

    assign close_emits = (state == FRAME_STORE) && first_sent;
    assign close_done = !close_emits || stage_ready;

    always_comb begin
        fifo_pop = 1'b0;
        emit = 1'b0;
        emit_first = 1'b0;
        emit_last = 1'b0;
        emit_bytes = 7'd64;
        emit_status = STATUS_OK;
        state_next = state;
        first_next = first_sent;
        half_next = half;
        remaining_next = remaining;
        head_closed_next = head_closed;
        reset_pending_next = 1'b0;
        event_stored = 1'b0;
        event_aborted = 1'b0;
        event_drop_short = 1'b0;
        event_drop_nobuf = 1'b0;
        event_overflow = 1'b0;
        event_crc_err = 1'b0;
        event_oversize = 1'b0;

        if (closing) begin
            // Close of the open frame
            if (close_emits) begin
                if (stage_ready) begin
                    emit = 1'b1;
                    emit_last = 1'b1;
                    emit_bytes = held_bytes;
                    emit_status = close_status;
                    event_aborted = 1'b1;
                    event_overflow = close_status == STATUS_OVERFLOW;
                end
            end else if ((state == FRAME_STORE) || ((state == FRAME_IDLE) && (close_status == STATUS_OVERFLOW))) begin
                // An idle overflow close stands for a frame whose start beat was lost
                event_drop_short = 1'b1;
                event_overflow = close_status == STATUS_OVERFLOW;
            end
            if (close_done) begin
                state_next = FRAME_IDLE;
                half_next = 1'b0;
            end
            if (fifo_flush || reset_pending) begin
                head_closed_next = 1'b0;
                reset_pending_next = !close_done;
            end else if (fifo_start) begin
                head_closed_next = close_done && fifo_close;
            end else begin
                fifo_pop = close_done;
            end
        end else if (!fifo_empty && fifo_start) begin
            // Frame start
            fifo_pop = 1'b1;
            head_closed_next = 1'b0;
            if (!accept) begin
                event_drop_nobuf = 1'b1;
                state_next = state_after;
            end else if (fifo_end) begin
                // A single beat is always a runt
                event_drop_short = 1'b1;
            end else begin
                state_next = FRAME_STORE;
                first_next = 1'b0;
                half_next = 1'b1;
                remaining_next = max_len_q - 14'd32;
            end
        end else if (!fifo_empty && (state != FRAME_STORE)) begin
            // Rest of a dropped or cut frame
            fifo_pop = 1'b1;
            if (fifo_end) begin
                state_next = FRAME_IDLE;
            end
        end else if (!fifo_empty && ends_here) begin
            // Last beat of a stored frame, or the beat that crosses MAX_LEN
            if (short_drop) begin
                fifo_pop = 1'b1;
                event_drop_short = 1'b1;
                event_crc_err = (frame_status == STATUS_CRC) && !fifo_runt;
                state_next = state_after;
                half_next = 1'b0;
            end else if (stage_ready) begin
                fifo_pop = 1'b1;
                emit = 1'b1;
                emit_first = !first_sent;
                emit_last = 1'b1;
                emit_bytes = held_bytes + {1'b0, kept_bytes};
                emit_status = frame_status;
                event_stored = !first_sent;
                event_aborted = frame_status != STATUS_OK;
                event_crc_err = frame_status == STATUS_CRC;
                event_oversize = over;
                state_next = state_after;
                half_next = 1'b0;
            end
        end else if (!fifo_empty && !half) begin
            // First half of a cell
            fifo_pop = 1'b1;
            half_next = 1'b1;
            remaining_next = remaining - 14'd32;
        end else if (!fifo_empty && stage_ready) begin
            // Second half: a full cell, last only if no pointer is left for the next one
            fifo_pop = 1'b1;
            emit = 1'b1;
            emit_first = !first_sent;
            emit_last = nobuf_cut;
            emit_status = nobuf_cut ? STATUS_NOBUF : STATUS_OK;
            event_stored = !first_sent;
            event_aborted = nobuf_cut;
            first_next = 1'b1;
            half_next = 1'b0;
            remaining_next = remaining - 14'd32;
            if (nobuf_cut) begin
                state_next = FRAME_DISCARD;
            end
        end
    end

    assign cache_take = emit;

    // Frame state
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            state <= FRAME_IDLE;
            first_sent <= 1'b0;
            half <= 1'b0;
            head_closed <= 1'b0;
            reset_pending <= 1'b0;
        end else begin
            state <= state_next;
            first_sent <= first_next;
            half <= half_next;
            head_closed <= head_closed_next;
            reset_pending <= reset_pending_next;
        end
    end

    always_ff @(posedge core_clk) begin
        remaining <= remaining_next;
    end

    // Credits
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            stage_credits <= 2'd2;
            desc_credits <= 6'd32;
        end else begin
            stage_credits <= stage_credits - {1'b0, emit} + {1'b0, stage_free_q};
            desc_credits <= desc_credits - {5'd0, emit && emit_first} + {5'd0, desc_free_q};
        end
    end

    // Cell register
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            cell_valid <= 1'b0;
            cell_ptr <= 10'd0;
            cell_first <= 1'b0;
            cell_last <= 1'b0;
            cell_bytes <= 7'd0;
            cell_status <= STATUS_OK;
        end else begin
            cell_valid <= emit;
            if (emit) begin
                cell_ptr <= cache_ptr;
                cell_first <= emit_first;
                cell_last <= emit_last;
                cell_bytes <= emit_bytes;
                cell_status <= emit_status;
            end
        end
    end

    // Each half loads the head beat while it is the half being filled, so the data path waits on no decision
    always_ff @(posedge core_clk) begin
        if (!fifo_empty && !half) begin
            cell_data[255:0] <= fifo_data;
        end
        if (!fifo_empty && half) begin
            cell_data[511:256] <= fifo_data;
        end
    end

    // Event pulses
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            stat_stored <= 1'b0;
            stat_aborted <= 1'b0;
            stat_drop_short <= 1'b0;
            stat_drop_nobuf <= 1'b0;
            stat_overflow <= 1'b0;
            stat_crc_err <= 1'b0;
            stat_oversize <= 1'b0;
        end else begin
            stat_stored <= event_stored;
            stat_aborted <= event_aborted;
            stat_drop_short <= event_drop_short;
            stat_drop_nobuf <= event_drop_nobuf;
            stat_overflow <= event_overflow;
            stat_crc_err <= event_crc_err;
            stat_oversize <= event_oversize;
        end
    end

endmodule
