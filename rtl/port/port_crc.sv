// CRC-32 of one beat of 1 to 32 bytes, with the verdict for the end beat in the same cycle
//
// The update is linear, so we split it into the old value advanced over n zero bytes and the CRC of the beat's
// bytes from a zero value. The bytes are shifted up to the top of the beat so that the zero bytes come first,
// which a zero value passes through unchanged, and one fixed 256-bit matrix serves every length. The advance over
// n = m + 1 bytes takes three steps chosen by the bits of m: 1 to 4 bytes, then 0, 4, 8 or 12, then 0 or 16.

module port_crc (
    input  logic         rx_clk,
    input  logic         take,
    input  logic         start,
    input  logic [5:0]   bytes,
    input  logic [255:0] data,
    output logic         crc_ok
);

    // IEEE 802.3, reflected
    localparam logic [31:0] POLY = 32'hEDB88320;
    localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

    // Row o, in bits 256o upwards, holds the data bits that reach CRC bit o over 32 bytes from a zero value
    function automatic logic [32*256-1:0] data_rows();
        logic [32*256-1:0] rows;
        logic [255:0] feedback;
        rows = '0;
        for (int j = 0; j < 256; j++) begin
            feedback = rows[255:0];
            feedback[j] = ~feedback[j];
            rows = rows >> 256;
            for (int o = 0; o < 32; o++) begin
                if (POLY[o]) begin
                    rows[256*o +: 256] = rows[256*o +: 256] ^ feedback;
                end
            end
        end
        return rows;
    endfunction

    // Row o, in bits 32o upwards, holds the old CRC bits that reach bit o over a number of zero bytes
    function automatic logic [32*32-1:0] advance_rows(input int zero_bytes);
        logic [32*32-1:0] rows;
        logic [31:0] feedback;
        for (int o = 0; o < 32; o++) begin
            rows[32*o +: 32] = 32'd1 << o;
        end
        for (int step = 0; step < 8 * zero_bytes; step++) begin
            feedback = rows[31:0];
            rows = rows >> 32;
            for (int o = 0; o < 32; o++) begin
                if (POLY[o]) begin
                    rows[32*o +: 32] = rows[32*o +: 32] ^ feedback;
                end
            end
        end
        return rows;
    endfunction

    function automatic logic [31:0] advance(input logic [32*32-1:0] rows, input logic [31:0] value);
        logic [31:0] result;
        for (int o = 0; o < 32; o++) begin
            result[o] = ^(rows[32*o +: 32] & value);
        end
        return result;
    endfunction

    localparam logic [32*256-1:0] DATA_ROWS = data_rows();
    localparam logic [32*32-1:0] ADVANCE_1 = advance_rows(1);
    localparam logic [32*32-1:0] ADVANCE_2 = advance_rows(2);
    localparam logic [32*32-1:0] ADVANCE_3 = advance_rows(3);
    localparam logic [32*32-1:0] ADVANCE_4 = advance_rows(4);
    localparam logic [32*32-1:0] ADVANCE_8 = advance_rows(8);
    localparam logic [32*32-1:0] ADVANCE_12 = advance_rows(12);
    localparam logic [32*32-1:0] ADVANCE_16 = advance_rows(16);

    logic [31:0]  crc_q;
    logic [31:0]  crc_in;
    logic [4:0]   extra_bytes;
    logic [1:0]   low_steps;
    logic [1:0]   middle_steps;
    logic [4:0]   shift_bytes;
    logic [255:0] aligned;
    logic [31:0]  data_part;
    logic [31:0]  advanced_low;
    logic [31:0]  advanced_middle;
    logic [31:0]  advanced_high;
    logic [31:0]  crc_next;

    assign crc_in = start ? 32'hFFFFFFFF : crc_q;

    // Beat bytes to the top of the beat
    assign extra_bytes = 5'(bytes - 6'd1);
    assign shift_bytes = ~extra_bytes;
    assign low_steps = extra_bytes[1:0];
    assign middle_steps = extra_bytes[3:2];
    assign aligned = data << {shift_bytes, 3'b000};

    always_comb begin
        for (int o = 0; o < 32; o++) begin
            data_part[o] = ^(DATA_ROWS[256*o +: 256] & aligned);
        end
    end

    // Old value over the beat's length in zero bytes
    always_comb begin
        case (low_steps)
            2'd0: advanced_low = advance(ADVANCE_1, crc_in);
            2'd1: advanced_low = advance(ADVANCE_2, crc_in);
            2'd2: advanced_low = advance(ADVANCE_3, crc_in);
            default: advanced_low = advance(ADVANCE_4, crc_in);
        endcase
    end

    always_comb begin
        case (middle_steps)
            2'd0: advanced_middle = advanced_low;
            2'd1: advanced_middle = advance(ADVANCE_4, advanced_low);
            2'd2: advanced_middle = advance(ADVANCE_8, advanced_low);
            default: advanced_middle = advance(ADVANCE_12, advanced_low);
        endcase
    end

    assign advanced_high = extra_bytes[4] ? advance(ADVANCE_16, advanced_middle) : advanced_middle;

    assign crc_next = advanced_high ^ data_part;
    assign crc_ok = (crc_next == RESIDUE);

    always_ff @(posedge rx_clk) begin
        if (take) begin
            crc_q <= crc_next;
        end
    end

endmodule
