// MAC input register, placed beside the south pins

module port_rx_in (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic         mac_valid,
    input  logic         mac_start,
    input  logic         mac_end,
    input  logic [5:0]   mac_bytes,
    input  logic         mac_error,
    input  logic [255:0] mac_data,
    output logic         in_valid,
    output logic         in_start,
    output logic         in_end,
    output logic [5:0]   in_bytes,
    output logic         in_error,
    output logic [255:0] in_data
);

    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= mac_valid;
        end
    end

    always_ff @(posedge rx_clk) begin
        in_start <= mac_start;
        in_end <= mac_end;
        in_bytes <= mac_bytes;
        in_error <= mac_error;
        in_data <= mac_data;
    end

endmodule
