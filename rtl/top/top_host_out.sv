// Host output register and three skid registers. A beat from the bank read goes straight to the output register
// when that register is free at this edge and the skids are empty, and into the next skid otherwise. The schedule
// grants a read only when the held beats, the two beats in flight and the new one number at most four, so the skids
// never overflow, and host_ready acts only as a load enable here. The schedule registers its room flag from held_next.

module top_host_out (
    input  logic         clk,
    input  logic         rst_n,

    // beat from the read buses
    input  logic         in_valid,
    input  logic [511:0] in_data,
    input  logic [1:0]   in_port,
    input  logic         in_first,
    input  logic         in_last,
    input  logic [6:0]   in_bytes,
    input  logic [2:0]   in_status,
    output logic [2:0]   held_next,

    // host stream
    output logic         host_valid,
    input  logic         host_ready,
    output logic [511:0] host_data,
    output logic [1:0]   host_port,
    output logic         host_first,
    output logic         host_last,
    output logic [6:0]   host_bytes,
    output logic [2:0]   host_status,
    output logic [3:0]   last_taken
);

    localparam int TAG = 2 + 1 + 1 + 7 + 3;

    logic [TAG-1:0] in_tag;
    logic [511:0]   skid_data [3];
    logic [TAG-1:0] skid_tag [3];
    logic [1:0]     skid_count;
    logic [1:0]     skid_read;
    logic [1:0]     skid_write;
    logic [1:0]     count_next;
    logic           valid_next;
    logic           skid_empty;
    logic           out_free;
    logic           out_load;
    logic           skid_pop;
    logic           skid_push;

    assign in_tag = {in_port, in_first, in_last, in_bytes, in_status};

    // Load enables
    assign skid_empty = skid_count == 2'd0;
    assign out_free = ~host_valid | host_ready;
    assign out_load = out_free & (~skid_empty | in_valid);
    assign skid_pop = out_free & ~skid_empty;
    assign skid_push = in_valid & ~(out_free & skid_empty);

    // Beats held at the next edge
    assign valid_next = out_free ? (~skid_empty | in_valid) : host_valid;
    assign count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    assign held_next = {2'd0, valid_next} + {1'b0, count_next};

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_valid <= 1'b0;
            host_port <= '0;
            host_first <= 1'b0;
            host_last <= 1'b0;
            host_bytes <= '0;
            host_status <= '0;
        end else begin
            host_valid <= valid_next;
            if (out_load) begin
                {host_port, host_first, host_last, host_bytes, host_status} <= skid_empty ? in_tag : skid_tag[skid_read];
            end
        end
    end

    // Data register
    // host_ready arrives late and loads about 500 data flops. The beat to load is chosen from registered state
    // alone, and host_ready only selects between that beat and the held one, in a kept cell before each flop.
    logic         pick_in;
    logic         pick_skid;
    logic         pick_held;
    logic [511:0] data_ready;
    logic [511:0] data_next;

    assign pick_in = skid_empty & in_valid;
    assign pick_skid = ~skid_empty;
    assign pick_held = skid_empty & ~in_valid;
    assign data_ready = ({512{pick_in}} & in_data) | ({512{pick_skid}} & skid_data[skid_read])
                      | ({512{pick_held}} & host_data);

    for (genvar bit_index = 0; bit_index < 512; bit_index++) begin : g_data
        hold_select u_select (
            .load      (out_free),
            .load_n    (~out_free),
            .data_new  (data_ready[bit_index]),
            .data_held (host_data[bit_index]),
            .data_out  (data_next[bit_index])
        );
    end

    always_ff @(posedge clk) begin
        host_data <= data_next;
    end

    // Skid registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= '0;
            skid_read <= '0;
            skid_write <= '0;
        end else begin
            skid_count <= count_next;
            if (skid_pop) begin
                skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
            end
            if (skid_push) begin
                skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
            end
        end
    end

    // Every arriving beat is written into the free skid at the write pointer, and only the pointer waits for
    // host_ready, which keeps host_ready off the 1,500 skid load enables
    always_ff @(posedge clk) begin
        if (in_valid) begin
            skid_data[skid_write] <= in_data;
            skid_tag[skid_write] <= in_tag;
        end
    end

    // Frame taken by the host
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            last_taken[p] = host_valid & host_ready & host_last & (host_port == 2'(p));
        end
    end

endmodule
