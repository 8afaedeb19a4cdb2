// Four-state check after reset: every control output of rxb_top (TOP = 1) or rxb_port (TOP = 0) must be 0 or 1

`timescale 1ns / 100fs

module xcheck_tb #(
    parameter bit TOP = 1'b1
);

    localparam realtime CORE_PERIOD = 0.8888;
    localparam realtime RX_PERIOD = 2.56;
    localparam realtime PCLK_PERIOD = 10.0;
    localparam realtime CORE_RESET = 12.0;
    localparam realtime APB_RESET = 20.0;
    localparam int SETTLE_EDGES = 3;
    localparam int RUN_CYCLES = 500;
    localparam int OUTPUTS = TOP ? 9 : 13;
    localparam int FRAMES = 3;
    localparam logic [31:0] ID_VALUE = 32'h5258_4201;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic pclk = 1'b0;
    logic [3:0] rx_clk = 4'b0000;
    logic core_rst_n;
    logic [3:0] rx_rst_n;
    logic presetn;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;

    // The rx clocks get fixed phases that meet no core or pclk edge, so no input change races a sampling edge
    for (genvar k = 0; k < 4; k++) begin : g_rx_clock
        initial begin
            #(0.31 + 0.66 * k);
            forever begin
                rx_clk[k] = 1'b1;
                #(RX_PERIOD / 2);
                rx_clk[k] = 1'b0;
                #(RX_PERIOD / 2);
            end
        end
    end

    // Inputs, all unknown until their reset ends
    logic         scan_en;
    logic         test_mode;
    logic [11:0]  scan_in;
    logic [3:0]   mac_valid;
    logic [3:0]   mac_start;
    logic [3:0]   mac_end;
    logic [5:0]   mac_bytes [4];
    logic [3:0]   mac_error;
    logic [255:0] mac_data [4];
    logic         host_ready;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic         cell_stage_free;
    logic         cell_desc_free;
    logic         fp_valid;
    logic [9:0]   fp_ptr;
    logic         cfg_enable;
    logic [13:0]  cfg_max_len;

    // Outputs
    logic [11:0]  scan_out;
    logic         host_valid;
    logic [511:0] host_data;
    logic [1:0]   host_port;
    logic         host_first;
    logic         host_last;
    logic [6:0]   host_bytes;
    logic [2:0]   host_status;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         cell_valid;
    logic [9:0]   cell_ptr;
    logic [511:0] cell_data;
    logic         cell_first;
    logic         cell_last;
    logic [6:0]   cell_bytes;
    logic [2:0]   cell_status;
    logic [6:0]   stat;

    if (TOP) begin : g_top
        rxb_top dut (
            .core_clk    (core_clk),
            .core_rst_n  (core_rst_n),
            .rx_clk0     (rx_clk[0]),
            .rx_clk1     (rx_clk[1]),
            .rx_clk2     (rx_clk[2]),
            .rx_clk3     (rx_clk[3]),
            .rx_rst_n0   (rx_rst_n[0]),
            .rx_rst_n1   (rx_rst_n[1]),
            .rx_rst_n2   (rx_rst_n[2]),
            .rx_rst_n3   (rx_rst_n[3]),
            .pclk        (pclk),
            .presetn     (presetn),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .scan_in     (scan_in),
            .scan_out    (scan_out),
            .mac0_valid  (mac_valid[0]),
            .mac0_start  (mac_start[0]),
            .mac0_end    (mac_end[0]),
            .mac0_bytes  (mac_bytes[0]),
            .mac0_error  (mac_error[0]),
            .mac0_data   (mac_data[0]),
            .mac1_valid  (mac_valid[1]),
            .mac1_start  (mac_start[1]),
            .mac1_end    (mac_end[1]),
            .mac1_bytes  (mac_bytes[1]),
            .mac1_error  (mac_error[1]),
            .mac1_data   (mac_data[1]),
            .mac2_valid  (mac_valid[2]),
            .mac2_start  (mac_start[2]),
            .mac2_end    (mac_end[2]),
            .mac2_bytes  (mac_bytes[2]),
            .mac2_error  (mac_error[2]),
            .mac2_data   (mac_data[2]),
            .mac3_valid  (mac_valid[3]),
            .mac3_start  (mac_start[3]),
            .mac3_end    (mac_end[3]),
            .mac3_bytes  (mac_bytes[3]),
            .mac3_error  (mac_error[3]),
            .mac3_data   (mac_data[3]),
            .host_valid  (host_valid),
            .host_ready  (host_ready),
            .host_data   (host_data),
            .host_port   (host_port),
            .host_first  (host_first),
            .host_last   (host_last),
            .host_bytes  (host_bytes),
            .host_status (host_status),
            .apb_psel    (apb_psel),
            .apb_penable (apb_penable),
            .apb_pwrite  (apb_pwrite),
            .apb_paddr   (apb_paddr),
            .apb_pwdata  (apb_pwdata),
            .apb_prdata  (apb_prdata),
            .apb_pready  (apb_pready),
            .apb_pslverr (apb_pslverr)
        );
    end else begin : g_port
        rxb_port dut (
            .core_clk        (core_clk),
            .core_rst_n      (core_rst_n),
            .rx_clk          (rx_clk[0]),
            .rx_rst_n        (rx_rst_n[0]),
            .mac_valid       (mac_valid[0]),
            .mac_start       (mac_start[0]),
            .mac_end         (mac_end[0]),
            .mac_bytes       (mac_bytes[0]),
            .mac_error       (mac_error[0]),
            .mac_data        (mac_data[0]),
            .cell_valid      (cell_valid),
            .cell_ptr        (cell_ptr),
            .cell_data       (cell_data),
            .cell_first      (cell_first),
            .cell_last       (cell_last),
            .cell_bytes      (cell_bytes),
            .cell_status     (cell_status),
            .cell_stage_free (cell_stage_free),
            .cell_desc_free  (cell_desc_free),
            .fp_valid        (fp_valid),
            .fp_ptr          (fp_ptr),
            .cfg_enable      (cfg_enable),
            .cfg_max_len     (cfg_max_len),
            .stat_stored     (stat[0]),
            .stat_aborted    (stat[1]),
            .stat_drop_short (stat[2]),
            .stat_drop_nobuf (stat[3]),
            .stat_overflow   (stat[4]),
            .stat_crc_err    (stat[5]),
            .stat_oversize   (stat[6]),
            .scan_en         (scan_en),
            .scan_in         (scan_in[1:0]),
            .test_mode       (test_mode),
            .scan_out        (scan_out[1:0])
        );
    end

    // Checked outputs
    function automatic string output_name(int index);
        if (TOP) begin
            case (index)
                0: return "host_valid";
                1: return "host_first";
                2: return "host_last";
                3: return "host_port";
                4: return "host_bytes";
                5: return "host_status";
                6: return "apb_pready";
                7: return "apb_pslverr";
                default: return "apb_prdata";
            endcase
        end
        case (index)
            0: return "cell_valid";
            1: return "cell_first";
            2: return "cell_last";
            3: return "cell_bytes";
            4: return "cell_status";
            5: return "cell_ptr";
            6: return "stat_stored";
            7: return "stat_aborted";
            8: return "stat_drop_short";
            9: return "stat_drop_nobuf";
            10: return "stat_overflow";
            11: return "stat_crc_err";
            default: return "stat_oversize";
        endcase
    endfunction

    function automatic string clock_name(int index);
        if (TOP && index >= 6) begin
            return "pclk";
        end
        return "core";
    endfunction

    function automatic string condition(int index);
        if (TOP && index == 8) begin
            return ", sampled while psel and pready";
        end
        if (!TOP && index == 5) begin
            return ", sampled while cell_valid";
        end
        return "";
    endfunction

    // Per output: the edge from which it has stayed known, the edges checked after the settle point, and the
    // unknown ones among them
    int      known_since [OUTPUTS];
    realtime known_time [OUTPUTS];
    int      checked [OUTPUTS];
    int      unknown [OUTPUTS];

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            known_since[index] = -1;
            checked[index] = 0;
            unknown[index] = 0;
        end
    end

    task automatic observe(input int index, input int edge_number, input bit sampled, input bit value_unknown,
                           input bit settled);
        if (!sampled) begin
            return;
        end

        if (value_unknown) begin
            known_since[index] = -1;
        end else if (known_since[index] < 0) begin
            known_since[index] = edge_number;
            known_time[index] = $realtime;
        end

        if (settled) begin
            checked[index]++;
            if (value_unknown) begin
                if (unknown[index] == 0) begin
                    $display("XCHECK X %s unknown at %0.3f ns (%s edge %0d)", output_name(index), $realtime,
                             clock_name(index), edge_number);
                end
                unknown[index]++;
            end
        end
    endtask

    // Settle points
    // Checks start at the fourth edge after a release, because the specification gives each domain three cycles
    // of its own clock after its reset ends.
    int core_edge = 0;
    int pclk_edge = 0;
    int core_settle_edge = 0;
    int pclk_settle_edge = 0;
    bit core_released = 1'b0;
    bit apb_released = 1'b0;

    bit core_settled;
    bit pclk_settled;

    // Sampling
    // Both monitors run at the rising edge and read the values of the cycle before it.
    always @(posedge core_clk) begin
        core_edge++;
        core_settled = core_released && core_edge >= core_settle_edge;
        if (TOP) begin
            observe(0, core_edge, 1'b1, $isunknown(host_valid), core_settled);
            observe(1, core_edge, 1'b1, $isunknown(host_first), core_settled);
            observe(2, core_edge, 1'b1, $isunknown(host_last), core_settled);
            observe(3, core_edge, 1'b1, $isunknown(host_port), core_settled);
            observe(4, core_edge, 1'b1, $isunknown(host_bytes), core_settled);
            observe(5, core_edge, 1'b1, $isunknown(host_status), core_settled);
        end else begin
            observe(0, core_edge, 1'b1, $isunknown(cell_valid), core_settled);
            observe(1, core_edge, 1'b1, $isunknown(cell_first), core_settled);
            observe(2, core_edge, 1'b1, $isunknown(cell_last), core_settled);
            observe(3, core_edge, 1'b1, $isunknown(cell_bytes), core_settled);
            observe(4, core_edge, 1'b1, $isunknown(cell_status), core_settled);
            observe(5, core_edge, cell_valid !== 1'b0, $isunknown(cell_ptr), core_settled);
            for (int k = 0; k < 7; k++) begin
                observe(6 + k, core_edge, 1'b1, $isunknown(stat[k]), core_settled);
            end
        end
    end

    always @(posedge pclk) begin
        pclk_edge++;
        pclk_settled = apb_released && pclk_edge >= pclk_settle_edge;
        if (TOP) begin
            observe(6, pclk_edge, 1'b1, $isunknown(apb_pready), pclk_settled);
            observe(7, pclk_edge, 1'b1, $isunknown(apb_pslverr), pclk_settled);
            observe(8, pclk_edge, apb_psel === 1'b1 && apb_pready !== 1'b0, $isunknown(apb_prdata), pclk_settled);
        end
    end

    // Frame data
    // Payload bytes follow a counting pattern, and the FCS makes the CRC residue come out right.
    logic [7:0] frame_bytes [2048];

    function automatic logic [31:0] crc32(int count);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ {24'd0, frame_bytes[i]};
            for (int step = 0; step < 8; step++) begin
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
            end
        end
        return crc;
    endfunction

    task automatic build_frame(input int length, input int seed);
        logic [31:0] fcs;
        for (int i = 0; i < length - 4; i++) begin
            frame_bytes[i] = 8'(i * 7 + seed * 29);
        end
        fcs = ~crc32(length - 4);
        for (int i = 0; i < 4; i++) begin
            frame_bytes[length - 4 + i] = fcs[8*i +: 8];
        end
    endtask

    // Fields that the specification ignores
    // With +ignored_x they are driven unknown instead of 0: MAC fields while valid is low and the bytes past the
    // end of a frame, APB address, write and write data while psel is low, and fp_ptr while fp_valid is low.
    bit ignored_x;
    logic [255:0] ignored;

    initial begin
        ignored_x = $test$plusargs("ignored_x");
        ignored = ignored_x ? 'x : '0;
    end

    // MAC stream of port 0, driven at the falling edge of its rx clock
    task automatic mac_idle(input int k);
        mac_valid[k] = 1'b0;
        mac_start[k] = ignored[0];
        mac_end[k] = ignored[0];
        mac_bytes[k] = ignored[5:0];
        mac_error[k] = ignored[0];
        mac_data[k] = ignored;
    endtask

    task automatic send_frame(input int length, input int seed);
        int beats;
        beats = (length + 31) / 32;
        build_frame(length, seed);
        for (int beat = 0; beat < beats; beat++) begin
            @(negedge rx_clk[0]);
            mac_valid[0] = 1'b1;
            mac_start[0] = beat == 0;
            mac_end[0] = beat == beats - 1;
            mac_bytes[0] = (beat == beats - 1) ? 6'(length - 32 * beat) : 6'd32;
            mac_error[0] = (beat == beats - 1) ? 1'b0 : ignored[0];
            for (int i = 0; i < 32; i++) begin
                mac_data[0][8*i +: 8] = (32 * beat + i < length) ? frame_bytes[32 * beat + i] : ignored[7:0];
            end
        end
        @(negedge rx_clk[0]);
        mac_idle(0);
    endtask

    // APB reads, driven at the falling edge of pclk
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = address;
        apb_pwdata = ignored[31:0];
        @(negedge pclk);
        apb_penable = 1'b1;
        done = 1'b0;
        data = 'x;
        for (int cycle = 0; cycle < 20 && !done; cycle++) begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                data = apb_prdata;
                done = 1'b1;
            end
        end
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = ignored[0];
        apb_paddr = ignored[11:0];
    endtask

    // Partition side of the top, driven at the falling edge of core_clk
    // Each cell gives its staging credit back two cycles later and each last cell its descriptor eight cycles
    // later. The cache is kept full with fresh pointers, one a cycle, as the top does.
    logic [1:0] stage_delay;
    logic [7:0] desc_delay;
    int         cache_level;
    int         next_pointer;
    bit         core_side_up = 1'b0;

    always @(negedge core_clk) begin
        if (!TOP && core_side_up) begin
            cache_level = cache_level - (cell_valid === 1'b1 ? 1 : 0);
            stage_delay = {stage_delay[0], cell_valid === 1'b1};
            desc_delay = {desc_delay[6:0], cell_valid === 1'b1 && cell_last === 1'b1};
            cell_stage_free = stage_delay[1];
            cell_desc_free = desc_delay[7];
            fp_valid = cache_level < 8;
            fp_ptr = fp_valid ? 10'(next_pointer) : ignored[9:0];
            if (fp_valid) begin
                cache_level++;
                next_pointer++;
            end
        end
    end

    // Traffic counts
    int frames_out = 0;
    int stored_pulses = 0;

    always @(posedge core_clk) begin
        if (TOP && host_valid === 1'b1 && host_ready === 1'b1 && host_last === 1'b1) begin
            frames_out++;
        end
        if (!TOP && cell_valid === 1'b1 && cell_last === 1'b1) begin
            frames_out++;
        end
        if (!TOP && stat[0] === 1'b1) begin
            stored_pulses++;
        end
    end

    // Stimulus
    logic [31:0] id_read;
    logic [31:0] stored_read;
    bit          id_done = 1'b0;
    bit          stored_done = 1'b0;
    realtime     core_release_time;

    initial begin
        core_rst_n = 1'b0;
        rx_rst_n = 4'b0000;
        presetn = 1'b0;

        // Core and rx resets at their minimum length, with every input unknown
        #(CORE_RESET);
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        for (int k = 0; k < 4; k++) begin
            mac_idle(k);
        end
        host_ready = 1'b1;
        if (!TOP) begin
            cfg_enable = 1'b1;
            cfg_max_len = 14'd1518;
            cell_stage_free = 1'b0;
            cell_desc_free = 1'b0;
            fp_valid = 1'b0;
            fp_ptr = ignored[9:0];
            stage_delay = '0;
            desc_delay = '0;
            cache_level = 0;
            next_pointer = 0;
            // The partition's core reset comes from a flop at the top, so it is released just after an edge
            @(posedge core_clk);
            #0.1;
        end
        core_rst_n = 1'b1;
        rx_rst_n = 4'b1111;
        core_release_time = $realtime;
        core_settle_edge = core_edge + 1 + SETTLE_EDGES;
        core_released = 1'b1;
        if (!TOP) begin
            @(negedge core_clk);
            core_side_up = 1'b1;
        end

        // APB reset, held to its own longer minimum
        #(APB_RESET - $realtime);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = ignored[0];
        apb_paddr = ignored[11:0];
        apb_pwdata = ignored[31:0];
        presetn = 1'b1;
        pclk_settle_edge = pclk_edge + 1 + SETTLE_EDGES;
        apb_released = 1'b1;
    end

    initial begin
        // Frames start 50 ns after the core reset, past the 40 ns after which every port must take them
        wait (core_released);
        #(50.0);
        send_frame(64, 1);
        send_frame(65, 2);
        repeat (3) @(negedge rx_clk[0]);
        send_frame(200, 3);
    end

    initial begin
        if (TOP) begin
            wait (apb_released);
            #(60.0);
            apb_read(12'h000, id_read, id_done);
            #(200.0);
            apb_read(12'h100, stored_read, stored_done);
        end
    end

    // Report
    initial begin
        string level;
        string view;
        string settle;
        int failures;
        level = TOP ? "rxb_top" : "rxb_port";
        if (!$value$plusargs("view=%s", view)) begin
            view = "rtl";
        end
        if (ignored_x) begin
            view = {view, " ignored_x"};
        end
        wait (core_released);
        repeat (RUN_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);

        settle = $sformatf("core checks from edge %0d", core_settle_edge);
        if (TOP) begin
            settle = {settle, $sformatf(", pclk checks from edge %0d", pclk_settle_edge)};
        end
        $display("XCHECK %s %s: core reset released at %0.3f ns, %s", level, view, core_release_time, settle);
        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (known_since[index] < 0) begin
                $display("  %-16s unknown at the end, %0d of %0d checked edges unknown%s", output_name(index),
                         unknown[index], checked[index], condition(index));
            end else begin
                $display("  %-16s known from %s edge %0d (%0.3f ns), %0d of %0d checked edges unknown%s",
                         output_name(index), clock_name(index), known_since[index], known_time[index], unknown[index],
                         checked[index], condition(index));
            end
            if (unknown[index] > 0) begin
                failures++;
            end
            if (checked[index] == 0) begin
                $display("XCHECK NOT CHECKED %s: no sampled edge after the settle point", output_name(index));
                failures++;
            end
        end

        $display("  not checked: %s (data, undefined when not valid), scan_out (scan chains, free in functional mode)",
                 TOP ? "host_data" : "cell_data");

        // The traffic must have reached the outputs, or the conditional checks saw nothing
        if (TOP) begin
            $display("  frames delivered %0d of %0d, ID read %h, STORED of port 0 read %0d", frames_out, FRAMES,
                     id_read, stored_read);
            if (frames_out != FRAMES || !id_done || id_read !== ID_VALUE || !stored_done
                || stored_read !== 32'(FRAMES)) begin
                $display("XCHECK TRAFFIC the frames or the APB reads did not complete as sent");
                failures++;
            end
        end else begin
            $display("  last cells %0d of %0d, stat_stored pulses %0d", frames_out, FRAMES, stored_pulses);
            if (frames_out != FRAMES || stored_pulses != FRAMES) begin
                $display("XCHECK TRAFFIC the frames did not leave the partition as sent");
                failures++;
            end
        end

        if (failures > 0) begin
            $display("XCHECK FAIL %s %s: %0d failed items", level, view, failures);
            $fatal(1, "unknown control output after reset");
        end
        $display("XCHECK PASS %s %s: %0d control outputs known at every checked edge", level, view, OUTPUTS);
        $finish;
    end

endmodule
