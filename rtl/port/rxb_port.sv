// Port partition: MAC input, checks and CRC, rx FIFO, cell builder and pointer cache

module rxb_port (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         rx_clk,
    input  logic         rx_rst_n,

    input  logic         mac_valid,
    input  logic         mac_start,
    input  logic         mac_end,
    input  logic [5:0]   mac_bytes,
    input  logic         mac_error,
    input  logic [255:0] mac_data,

    output logic         cell_valid,
    output logic [9:0]   cell_ptr,
    output logic [511:0] cell_data,
    output logic         cell_first,
    output logic         cell_last,
    output logic [6:0]   cell_bytes,
    output logic [2:0]   cell_status,
    input  logic         cell_stage_free,
    input  logic         cell_desc_free,

    input  logic         fp_valid,
    input  logic [9:0]   fp_ptr,

    input  logic         cfg_enable,
    input  logic [13:0]  cfg_max_len,

    output logic         stat_stored,
    output logic         stat_aborted,
    output logic         stat_drop_short,
    output logic         stat_drop_nobuf,
    output logic         stat_overflow,
    output logic         stat_crc_err,
    output logic         stat_oversize,

    // verilator lint_off UNUSEDSIGNAL
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         test_mode,
    output logic [1:0]   scan_out
);

    logic         core_reset;
    logic         rx_rst_sync_n;
    logic         rx_reset;
    logic         rx_flush;

    logic         in_valid;
    logic         in_start;
    logic         in_end;
    logic [5:0]   in_bytes;
    logic         in_error;
    logic [255:0] in_data;

    logic         beat_take;
    logic [5:0]   beat_bytes;
    logic         crc_ok;
    logic         stage_valid;
    logic         stage_start;
    logic         stage_end;
    logic [5:0]   stage_bytes;
    logic [2:0]   stage_status;
    logic         stage_runt;
    logic [255:0] stage_data;

    logic         fifo_flush;
    logic         fifo_empty;
    logic         fifo_start;
    logic         fifo_end;
    logic [5:0]   fifo_bytes;
    logic [2:0]   fifo_status;
    logic         fifo_runt;
    logic         fifo_close;
    logic [255:0] fifo_data;
    logic         fifo_pop;

    logic [3:0]   cache_count;
    logic [9:0]   cache_ptr;
    logic         cache_take;

    // Resets
    // The core reset arrives synchronized and lands on one flop here. The rx reset is synchronized, then held one
    // more cycle, so the first three rx cycles after its release take no beat.
    always_ff @(posedge core_clk) begin
        core_reset <= !core_rst_n;
    end

    reset_sync u_rx_reset_sync (
        .clk       (rx_clk),
        .rst_in_n  (rx_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rx_rst_sync_n)
    );

    always_ff @(posedge rx_clk) begin
        rx_reset <= !rx_rst_sync_n;
    end

    // rx stages
    port_rx_in u_rx_in (
        .rx_clk    (rx_clk),
        .rx_reset  (rx_reset),
        .mac_valid (mac_valid),
        .mac_start (mac_start),
        .mac_end   (mac_end),
        .mac_bytes (mac_bytes),
        .mac_error (mac_error),
        .mac_data  (mac_data),
        .in_valid  (in_valid),
        .in_start  (in_start),
        .in_end    (in_end),
        .in_bytes  (in_bytes),
        .in_error  (in_error),
        .in_data   (in_data)
    );

    port_check u_check (
        .rx_clk       (rx_clk),
        .rx_flush     (rx_flush),
        .in_valid     (in_valid),
        .in_start     (in_start),
        .in_end       (in_end),
        .in_bytes     (in_bytes),
        .in_error     (in_error),
        .in_data      (in_data),
        .crc_ok       (crc_ok),
        .beat_take    (beat_take),
        .beat_bytes   (beat_bytes),
        .stage_valid  (stage_valid),
        .stage_start  (stage_start),
        .stage_end    (stage_end),
        .stage_bytes  (stage_bytes),
        .stage_status (stage_status),
        .stage_runt   (stage_runt),
        .stage_data   (stage_data)
    );

    port_crc u_crc (
        .rx_clk (rx_clk),
        .take   (beat_take),
        .start  (in_start),
        .bytes  (beat_bytes),
        .data   (in_data),
        .crc_ok (crc_ok)
    );

    // Clock crossing
    port_rx_fifo u_fifo (
        .rx_clk     (rx_clk),
        .rx_reset   (rx_reset),
        .test_mode  (test_mode),
        .wr_valid   (stage_valid),
        .wr_start   (stage_start),
        .wr_end     (stage_end),
        .wr_bytes   (stage_bytes),
        .wr_status  (stage_status),
        .wr_runt    (stage_runt),
        .wr_data    (stage_data),
        .rx_flush   (rx_flush),
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .rd_pop     (fifo_pop),
        .rd_flush   (fifo_flush),
        .rd_empty   (fifo_empty),
        .rd_start   (fifo_start),
        .rd_end     (fifo_end),
        .rd_bytes   (fifo_bytes),
        .rd_status  (fifo_status),
        .rd_runt    (fifo_runt),
        .rd_close   (fifo_close),
        .rd_data    (fifo_data)
    );

    // Core side
    port_fp_cache u_fp_cache (
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .fp_valid   (fp_valid),
        .fp_ptr     (fp_ptr),
        .take       (cache_take),
        .count      (cache_count),
        .head_ptr   (cache_ptr)
    );

    port_cell_builder u_builder (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .fifo_flush      (fifo_flush),
        .fifo_empty      (fifo_empty),
        .fifo_start      (fifo_start),
        .fifo_end        (fifo_end),
        .fifo_bytes      (fifo_bytes),
        .fifo_status     (fifo_status),
        .fifo_runt       (fifo_runt),
        .fifo_close      (fifo_close),
        .fifo_data       (fifo_data),
        .fifo_pop        (fifo_pop),
        .cache_count     (cache_count),
        .cache_ptr       (cache_ptr),
        .cache_take      (cache_take),
        .cell_stage_free (cell_stage_free),
        .cell_desc_free  (cell_desc_free),
        .cfg_enable      (cfg_enable),
        .cfg_max_len     (cfg_max_len),
        .cell_valid      (cell_valid),
        .cell_ptr        (cell_ptr),
        .cell_data       (cell_data),
        .cell_first      (cell_first),
        .cell_last       (cell_last),
        .cell_bytes      (cell_bytes),
        .cell_status     (cell_status),
        .stat_stored     (stat_stored),
        .stat_aborted    (stat_aborted),
        .stat_drop_short (stat_drop_short),
        .stat_drop_nobuf (stat_drop_nobuf),
        .stat_overflow   (stat_overflow),
        .stat_crc_err    (stat_crc_err),
        .stat_oversize   (stat_oversize)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
