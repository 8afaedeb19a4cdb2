// Free-pointer cache of eight entries, filled by the top one pointer at a time

module port_fp_cache (
    input  logic       core_clk,
    input  logic       core_reset,
    input  logic       fp_valid,
    input  logic [9:0] fp_ptr,
    input  logic       take,
    output logic [3:0] count,
    output logic [9:0] head_ptr
);

    logic       fill_valid;
    logic [9:0] fill_ptr;
    logic [2:0] write_index;
    logic [2:0] read_index;
    logic [9:0] slot [8];

    // Input flops
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= fp_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        fill_ptr <= fp_ptr;
    end

    always_ff @(posedge core_clk) begin
        if (fill_valid) begin
            slot[write_index] <= fill_ptr;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            count <= 4'd0;
        end else begin
            if (fill_valid) begin
                write_index <= write_index + 3'd1;
            end
            if (take) begin
                read_index <= read_index + 3'd1;
            end
            count <= count + {3'd0, fill_valid} - {3'd0, take};
        end
    end

    assign head_ptr = slot[read_index];

endmodule
