// Frame tracking, byte count and runt check, in the same rx stage as the CRC

module port_check (
    input  logic         rx_clk,
    input  logic         rx_flush,
    input  logic         in_valid,
    input  logic         in_start,
    input  logic         in_end,
    input  logic [5:0]   in_bytes,
    input  logic         in_error,
    input  logic [255:0] in_data,
    input  logic         crc_ok,
    output logic         beat_take,
    output logic [5:0]   beat_bytes,
    output logic         stage_valid,
    output logic         stage_start,
    output logic         stage_end,
    output logic [5:0]   stage_bytes,
    output logic [2:0]   stage_status,
    output logic         stage_runt,
    output logic [255:0] stage_data
);

    localparam logic [2:0] STATUS_OK = 3'd0;
    localparam logic [2:0] STATUS_CRC = 3'd1;
    localparam logic [2:0] STATUS_MAC = 3'd2;

    logic       frame_open;
    logic [6:0] byte_count;
    logic [6:0] count_base;
    logic [6:0] frame_bytes;
    logic       bytes_in_range;
    logic [2:0] end_status;

    // Beats of an open frame, or a start
    assign beat_take = in_valid && (in_start || frame_open) && !rx_flush;

    // A byte count of 0 or above 32 is read as 32
    assign bytes_in_range = (in_bytes != 6'd0) && (in_bytes <= 6'd32);
    assign beat_bytes = (in_end && bytes_in_range) ? in_bytes : 6'd32;

    // Length so far, saturating at one cell
    assign count_base = in_start ? 7'd0 : byte_count;
    assign frame_bytes = count_base + {1'b0, beat_bytes};

    // MAC error wins over CRC
    always_comb begin
        if (in_error) begin
            end_status = STATUS_MAC;
        end else if (!crc_ok) begin
            end_status = STATUS_CRC;
        end else begin
            end_status = STATUS_OK;
        end
    end

    always_ff @(posedge rx_clk) begin
        if (rx_flush) begin
            frame_open <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= beat_take;
            if (beat_take) begin
                frame_open <= !in_end;
            end
        end
    end

    always_ff @(posedge rx_clk) begin
        if (beat_take) begin
            byte_count <= (frame_bytes >= 7'd64) ? 7'd64 : frame_bytes;
        end
    end

    // Stage register, written into the FIFO at the next edge
    always_ff @(posedge rx_clk) begin
        stage_start <= in_start;
        stage_end <= in_end;
        stage_bytes <= beat_bytes;
        stage_status <= in_end ? end_status : STATUS_OK;
        stage_runt <= in_end && (frame_bytes < 7'd64);
        stage_data <= in_data;
    end

endmodule
