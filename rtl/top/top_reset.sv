// Reset synchronizers and the core reset pipeline

module top_reset (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       pclk,
    input  logic       presetn,
    input  logic       test_mode,
    output logic       core_rst_sync_n,
    output logic [3:0] port_rst_n,
    output logic       prst_sync_n,
    output logic       core_rst_pclk_n
);

    logic       core_rst_root_n;
    logic [3:0] port_rst_stage_n;
    logic       top_rst_stage_n;

    // Core domain
    reset_sync u_core_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_root_n)
    );

    // Two stages to every partition and to the top's own logic, so each chain can be placed along its route
    always_ff @(posedge core_clk) begin
        port_rst_stage_n <= {4{core_rst_root_n}};
        port_rst_n <= port_rst_stage_n;
        top_rst_stage_n <= core_rst_root_n;
        core_rst_sync_n <= top_rst_stage_n;
    end

    // APB domain
    reset_sync u_presetn_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (prst_sync_n)
    );

    // The core reset as the APB side sees it. It is asserted with the pin and released two pclk cycles later,
    // so the APB side treats the core as in reset for longer than the core logic is.
    reset_sync u_core_pclk_sync (
        .clk       (pclk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_pclk_n)
    );

endmodule
