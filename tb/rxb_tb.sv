// Self-checking top-level testbench of rxb_top
`timescale 1ns/1ps

// NUM_BANKS must equal the design's own default, because the bench never overrides a design parameter;
// scripts/lossless.sh builds other bank counts from a copy of rxb_top with that default changed.
module rxb_tb #(
  parameter int NUM_BANKS = 8
);
  import rxb_ref_pkg::*;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DROPS = 3;
  localparam int READY_BURSTS = 4;

  localparam int K_OK = 0;
  localparam int K_CRC = 1;
  localparam int K_MAC = 2;
  localparam int K_PROTOCOL = 3;
  localparam int K_STRAY = 4;

  localparam realtime RX_PERIOD = 2.56;
  localparam realtime LATENCY_LIMIT = 18.35;
  localparam realtime RESET_MARGIN = 40.0;
  localparam realtime CFG_SETTLE = 110.0;
  localparam int APB_LIMIT = 16;
  localparam int QUIET_CYCLES = 200;
  localparam realtime LOSSLESS_LIMIT = 5000.0;

  // Buffer sizes at this bank count. The idle free count leaves out the four pointer caches, and one busy port
  // can fill the buffer up to the three idle ports' caches.
  localparam int CACHE_CELLS = 8;
  localparam int BUFFER_CELLS = (128 * NUM_BANKS < 1024) ? 128 * NUM_BANKS : 1024;
  localparam int IDLE_FREE = BUFFER_CELLS - 4 * CACHE_CELLS;
  localparam int PORT_CELLS = BUFFER_CELLS - 3 * CACHE_CELLS;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic rx_clk [4];
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n [4];
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  realtime core_period = 0.8888;
  realtime pclk_period = 10.0;
  realtime rx_period [4];
  realtime rx_phase [4];
  realtime rx_realign [4];
  realtime core_phase;
  realtime pclk_phase;
  realtime last_rx_rise [4];
  bit setup_done = 1'b0;
  longint core_cycle = 0;
  longint rx_cycle [4];

  // MAC streams
  logic mac_valid [4];
  logic mac_start [4];
  logic mac_end [4];
  logic [5:0] mac_bytes [4];
  logic mac_error [4];
  logic [255:0] mac_data [4];

  // Host stream
  wire host_valid;
  logic host_ready = 1'b0;
  wire [511:0] host_data;
  wire [1:0] host_port;
  wire host_first;
  wire host_last;
  wire [6:0] host_bytes;
  wire [2:0] host_status;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rxb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mac0_valid(mac_valid[0]),
    .mac0_start(mac_start[0]),
    .mac0_end(mac_end[0]),
    .mac0_bytes(mac_bytes[0]),
    .mac0_error(mac_error[0]),
    .mac0_data(mac_data[0]),
    .mac1_valid(mac_valid[1]),
    .mac1_start(mac_start[1]),
    .mac1_end(mac_end[1]),
    .mac1_bytes(mac_bytes[1]),
    .mac1_error(mac_error[1]),
    .mac1_data(mac_data[1]),
    .mac2_valid(mac_valid[2]),
    .mac2_start(mac_start[2]),
    .mac2_end(mac_end[2]),
    .mac2_bytes(mac_bytes[2]),
    .mac2_error(mac_error[2]),
    .mac2_data(mac_data[2]),
    .mac3_valid(mac_valid[3]),
    .mac3_start(mac_start[3]),
    .mac3_end(mac_end[3]),
    .mac3_bytes(mac_bytes[3]),
    .mac3_error(mac_error[3]),
    .mac3_data(mac_data[3]),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_data(host_data),
    .host_port(host_port),
    .host_first(host_first),
    .host_last(host_last),
    .host_bytes(host_bytes),
    .host_status(host_status),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Test state
  string test_name = "smoke";
  int seed = 1;
  int next_id = 0;
  bit failed = 1'b0;
  bit trace = 1'b0;

  rxb_frame tx_q [4][$];
  rxb_frame exp_q [4][$];
  rxb_frame current [4];
  int beat_index [4];
  int idle_count [4];
  int hole_left [4];
  int start_block [4];
  rxb_counts counts [4];

  bit cfg_enable [4];
  int cfg_max_len = 1518;

  int ready_mode = READY_ON;
  int ready_percent = 70;
  int ready_run = 0;

  // Host monitor state
  bit open_frame [4];
  bit [7:0] got_bytes [4][$];
  int got_beats [4];
  realtime got_first_time [4];
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  logic [511:0] prev_data;
  logic [1:0] prev_port;
  logic prev_first;
  logic prev_last;
  logic [6:0] prev_bytes;
  logic [2:0] prev_status;
  int reset_cycles = 0;
  int since_release = 1000;
  bit core_was_reset = 1'b0;
  int quiet_cycles = 0;
  bit snap_valid;
  bit snap_ready;
  logic [511:0] snap_data;
  logic [1:0] snap_port;
  logic snap_first;
  logic snap_last;
  logic [6:0] snap_bytes;
  logic [2:0] snap_status;

  // Figures
  longint frames_sent = 0;
  longint frames_delivered = 0;
  longint port_delivered [4];
  longint frames_aborted_seen = 0;
  longint nobuf_cuts_seen = 0;
  longint beats_taken = 0;
  realtime window_start = -1.0;
  realtime window_end = -1.0;
  longint window_bytes = 0;
  bit measure_latency = 1'b0;
  realtime worst_latency = 0.0;
  realtime best_latency = 1.0e9;
  int latency_samples = 0;
  realtime delivery_limit = 0.0;

  // ------------------------------------------------------------------
  // Failures and random numbers

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clock generators. Edges are placed at absolute times, so a period such as 0.8888 ns does not
  // drift with the 1 ps rounding of each delay.

  initial begin : core_clock_gen
    realtime t;
    wait (setup_done);
    t = $realtime + core_phase;
    forever begin
      if (t - 0.02 > $realtime) begin
        #(t - 0.02 - $realtime);
      end
      core_snapshot();
      if (t > $realtime) begin
        #(t - $realtime);
      end
      core_clk = 1'b1;
      core_cycle++;
      core_edge();
      t = t + core_period / 2.0;
      #(t - $realtime);
      core_clk = 1'b0;
      drive_ready();
      t = t + core_period / 2.0;
    end
  end

  event pclk_pre;

  initial begin : pclk_gen
    realtime t;
    wait (setup_done);
    t = $realtime + pclk_phase;
    forever begin
      // A phase under 50 ps makes the first wait negative, which stops the clock
      if (t - 0.05 > $realtime) begin
        #(t - 0.05 - $realtime);
      end
      apb_monitor();
      ->pclk_pre;
      #(t - $realtime);
      pclk = 1'b1;
      t = t + pclk_period / 2.0;
      #(t - $realtime);
      pclk = 1'b0;
      t = t + pclk_period / 2.0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : rx_clock_gen
    initial begin
      realtime t;
      rx_clk[k] = 1'b0;
      wait (setup_done);
      t = $realtime + rx_phase[k];
      forever begin
        if (rx_realign[k] >= 0.0) begin
          if (rx_realign[k] < t) begin
            fail($sformatf("rx clock %0d realigned to %0.3f ns, before its next edge", k, rx_realign[k]));
          end
          t = rx_realign[k];
          rx_realign[k] = -1.0;
        end
        if (t > $realtime) begin
          #(t - $realtime);
        end
        rx_clk[k] = 1'b1;
        last_rx_rise[k] = $realtime;
        rx_cycle[k]++;
        t = t + rx_period[k] / 2.0;
        #(t - $realtime);
        rx_clk[k] = 1'b0;
        mac_drive(k);
        t = t + rx_period[k] / 2.0;
      end
    end
  end

  // ------------------------------------------------------------------
  // MAC drivers, one beat a falling edge; the beat is launched by the rising edge before it

  function automatic bit start_allowed(int k, rxb_frame frame);
    if (rx_rst_n[k] !== 1'b1) begin
      return 1'b0;
    end
    if (frame.bypass_block) begin
      return 1'b1;
    end
    return start_block[k] == 0;
  endfunction

  function automatic void drive_idle(int k);
    mac_valid[k] = 1'b0;
    mac_start[k] = 1'($urandom);
    mac_end[k] = 1'($urandom);
    mac_error[k] = 1'($urandom);
    mac_bytes[k] = 6'($urandom);
    for (int w = 0; w < 8; w++) begin
      mac_data[k][32*w +: 32] = $urandom;
    end
  endfunction

  function automatic void mac_drive(int k);
    rxb_frame frame;
    int count;
    int remain;
    bit last;

    if (current[k] == null) begin
      if (tx_q[k].size() == 0) begin
        idle_count[k]++;
        drive_idle(k);
        return;
      end
      frame = tx_q[k][0];
      if (idle_count[k] < frame.gap_before || !start_allowed(k, frame) || rx_cycle[k] < frame.start_cycle) begin
        idle_count[k]++;
        drive_idle(k);
        return;
      end
      if (frame.start_cycle >= 0 && rx_cycle[k] != frame.start_cycle) begin
        fail($sformatf("port %0d: start beat due after rx cycle %0d, driven after %0d", k, frame.start_cycle,
                       rx_cycle[k]));
      end
      void'(tx_q[k].pop_front());
      current[k] = frame;
      beat_index[k] = 0;
      hole_left[k] = frame.mid_gap;
    end

    frame = current[k];
    if (beat_index[k] == frame.mid_gap_at && hole_left[k] > 0) begin
      hole_left[k]--;
      drive_idle(k);
      return;
    end

    count = frame.beats();
    last = beat_index[k] == count - 1;
    remain = frame.data.size() - 32 * beat_index[k];
    mac_valid[k] = 1'b1;
    mac_start[k] = beat_index[k] == 0 && !frame.stray;
    mac_end[k] = last && !frame.open_end && !frame.stray;
    for (int i = 0; i < 32; i++) begin
      if (i < remain) begin
        mac_data[k][8*i +: 8] = frame.data[32 * beat_index[k] + i];
      end else begin
        mac_data[k][8*i +: 8] = 8'($urandom);
      end
    end
    if (mac_end[k]) begin
      if (remain >= 32 && frame.end_code >= 0) begin
        mac_bytes[k] = 6'(frame.end_code);
      end else begin
        mac_bytes[k] = 6'(remain > 32 ? 32 : remain);
      end
      mac_error[k] = frame.mac_error;
    end else if (frame.junk_fields) begin
      mac_bytes[k] = 6'($urandom);
      mac_error[k] = 1'($urandom);
    end else begin
      mac_bytes[k] = 6'd32;
      mac_error[k] = 1'b0;
    end

    if (beat_index[k] == 0) begin
      frame.started = 1'b1;
      frame.start_launch = last_rx_rise[k];
      if (!frame.stray && !frame.predicted) begin
        frame.predict(cfg_enable[k], cfg_max_len);
      end
    end
    if (last) begin
      frame.ended = 1'b1;
      frame.end_launch = last_rx_rise[k];
      current[k] = null;
      idle_count[k] = 0;
    end else begin
      beat_index[k]++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Host side: host_ready and the monitor

  function automatic void drive_ready();
    case (ready_mode)
      READY_ON: host_ready = 1'b1;
      READY_OFF: host_ready = 1'b0;
      READY_RANDOM: host_ready = random_range(1, 100) <= ready_percent;
      READY_DROPS: begin
        if (ready_run > 0) begin
          ready_run--;
          host_ready = 1'b1;
        end else begin
          host_ready = 1'b0;
          ready_run = random_range(1, 6);
        end
      end
      READY_BURSTS: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          host_ready = !host_ready;
          ready_run = random_range(2, 24);
        end
      end
      default: host_ready = 1'b1;
    endcase
  endfunction

  function automatic void core_snapshot();
    snap_valid = host_valid;
    snap_ready = host_ready;
    snap_data = host_data;
    snap_port = host_port;
    snap_first = host_first;
    snap_last = host_last;
    snap_bytes = host_bytes;
    snap_status = host_status;
    if (core_rst_n === 1'b1 && since_release > 3 && core_was_reset) begin
      if ($isunknown({host_valid, host_port, host_first, host_last, host_bytes, host_status})) begin
        fail("unknown value on a host control output");
      end
    end
  endfunction

  function automatic void core_edge();
    if (core_rst_n !== 1'b1) begin
      reset_cycles++;
      since_release = 0;
      if (reset_cycles > 6 && snap_valid) begin
        fail("host_valid high during core reset");
      end
      prev_valid = 1'b0;
      for (int p = 0; p < 4; p++) begin
        open_frame[p] = 1'b0;
      end
      return;
    end
    reset_cycles = 0;
    since_release++;
    if (since_release <= 3 && core_was_reset && snap_valid) begin
      fail($sformatf("host_valid high %0d core cycles after core reset", since_release));
    end

    if (prev_valid && !prev_ready) begin
      if (!snap_valid) begin
        fail("host_valid fell before the beat was taken");
      end else if (snap_data !== prev_data || snap_port !== prev_port || snap_first !== prev_first ||
                   snap_last !== prev_last || snap_bytes !== prev_bytes || snap_status !== prev_status) begin
        fail("host outputs changed while a beat was offered");
      end
    end

    if (snap_valid) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (snap_valid && snap_ready) begin
      take_beat();
    end

    prev_valid = snap_valid;
    prev_ready = snap_ready;
    prev_data = snap_data;
    prev_port = snap_port;
    prev_first = snap_first;
    prev_last = snap_last;
    prev_bytes = snap_bytes;
    prev_status = snap_status;
  endfunction

  function automatic void take_beat();
    int p;
    int count;
    p = int'(snap_port);
    count = int'(snap_bytes);
    beats_taken++;
    if (snap_first) begin
      if (open_frame[p]) begin
        fail($sformatf("port %0d: first beat inside an open frame, expecting %s", p, expected_text(p)));
      end
      open_frame[p] = 1'b1;
      got_bytes[p].delete();
      got_beats[p] = 0;
      got_first_time[p] = $realtime;
    end else if (!open_frame[p]) begin
      fail($sformatf("port %0d: beat without a first beat, expecting %s", p, expected_text(p)));
    end
    got_beats[p]++;
    if (!snap_last) begin
      if (count != 64) begin
        fail($sformatf("port %0d: %0d bytes on a beat that is not last, expecting %s", p, count, expected_text(p)));
      end
      if (snap_status != 3'd0) begin
        fail($sformatf("port %0d: status %0d on a beat that is not last, expecting %s", p, snap_status,
                       expected_text(p)));
      end
    end else begin
      if (count > 64) begin
        fail($sformatf("port %0d: %0d bytes on a last beat, expecting %s", p, count, expected_text(p)));
      end
      if (count == 0 && snap_status == 3'd0) begin
        fail($sformatf("port %0d: 0 bytes on the last beat of an OK frame after %0d beats, expecting %s", p,
                       got_beats[p], expected_text(p)));
      end
    end
    for (int i = 0; i < count && i < 64; i++) begin
      got_bytes[p].push_back(snap_data[8*i +: 8]);
    end
    if ($realtime >= window_start && $realtime < window_end) begin
      window_bytes += count;
    end
    if (snap_last) begin
      finish_frame(p, int'(snap_status), count);
      open_frame[p] = 1'b0;
    end
  endfunction

  function automatic string count_text(int n, string noun);
    if (n == 1) begin
      return {"1 ", noun};
    end
    return $sformatf("%0d %ss", n, noun);
  endfunction

  function automatic string expected_text(int p);
    if (exp_q[p].size() == 0) begin
      return "no frame";
    end
    return exp_q[p][0].describe();
  endfunction

  // A delivered frame that matches one further back in the queue shows that the frames ahead of it
  // were lost
  function automatic string lost_text(int p, int status, int last_bytes);
    int missing;
    missing = 1;
    for (int i = 1; i < exp_q[p].size(); i++) begin
      if (!exp_q[p][i].started) begin
        break;
      end
      if (exp_q[p][i].fate != FATE_STORE) begin
        continue;
      end
      if (exp_q[p][i].match(got_bytes[p], got_beats[p], last_bytes, status) == "") begin
        return $sformatf("port %0d: %s lost, %s missing before frame %0d arrived", p, exp_q[p][0].describe(),
                         count_text(missing, "frame"), exp_q[p][i].id);
      end
      missing++;
    end
    return "";
  endfunction

  function automatic void finish_frame(int p, int status, int last_bytes);
    rxb_frame frame;
    string message;
    string first_message;
    realtime latency;
    first_message = "";
    if (trace) begin
      $display("%0.3f ns: port %0d frame of %0d bytes in %0d beats, status %s", $realtime, p, got_bytes[p].size(),
               got_beats[p], status_name(status));
    end
    forever begin
      frame = null;
      if (exp_q[p].size() != 0) begin
        frame = exp_q[p][0];
      end
      if (frame != null && !frame.started) begin
        frame = null;
      end
      if (frame == null) begin
        if (first_message != "") begin
          fail(first_message);
        end
        fail($sformatf("port %0d: unexpected frame of %0d bytes, status %s", p, got_bytes[p].size(),
                       status_name(status)));
        return;
      end
      if (frame.fate != FATE_STORE || frame.ghost) begin
        frame.count_drop(counts[p]);
        void'(exp_q[p].pop_front());
        continue;
      end
      message = frame.match(got_bytes[p], got_beats[p], last_bytes, status);
      if (message == "") begin
        frame.count_delivered(counts[p], status);
        void'(exp_q[p].pop_front());
        frames_delivered++;
        port_delivered[p]++;
        if (status != ST_OK) begin
          frames_aborted_seen++;
        end
        if (status == ST_NOBUF) begin
          nobuf_cuts_seen++;
        end
        if (measure_latency) begin
          latency = got_first_time[p] - frame.start_launch;
          latency_samples++;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          if (latency < best_latency) begin
            best_latency = latency;
          end
        end
        return;
      end
      if (first_message == "") begin
        first_message = $sformatf("port %0d: %s: %s (%0d bytes in %s, status %s)", p, frame.describe(), message,
                                  got_bytes[p].size(), count_text(got_beats[p], "beat"), status_name(status));
      end
      if (!frame.may_vanish()) begin
        message = lost_text(p, status, last_bytes);
        fail(message != "" ? message : first_message);
        return;
      end
      frame.count_drop(counts[p]);
      void'(exp_q[p].pop_front());
    end
  endfunction

  // ------------------------------------------------------------------
  // APB master and monitor

  function automatic void apb_monitor();
    bit completing;
    if (presetn !== 1'b1) begin
      return;
    end
    completing = apb_psel && apb_penable && apb_pready && !apb_pwrite;
    if (!completing && apb_prdata !== 32'd0) begin
      fail($sformatf("prdata %08h outside a read's completing cycle", apb_prdata));
    end
    if (apb_psel && apb_penable && $isunknown({apb_pready, apb_pslverr})) begin
      fail("unknown value on pready or pslverr");
    end
  endfunction

  function automatic bit core_side_address(logic [11:0] addr);
    return addr == 12'h00C || (addr >= 12'h100 && addr < 12'h180 && addr[1:0] == 2'b00);
  endfunction

  function automatic bit pclk_register(logic [11:0] addr);
    return addr == 12'h000 || addr == 12'h004 || addr == 12'h008;
  endfunction

  // An access cut short by presetn returns pslverr high and no data
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit hold_allowed = 1'b0);
    int waited;
    bit aborted;
    aborted = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(pclk_pre);
      if (presetn !== 1'b1 && !hold_allowed) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 4 * APB_LIMIT) begin
        fail($sformatf("APB access to %03h never completed", addr));
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!aborted && !hold_allowed) begin
      if (pclk_register(addr) && waited != 0) begin
        fail($sformatf("APB access to %03h took %0d wait states", addr, waited));
      end
      if (core_side_address(addr) && waited + 2 > APB_LIMIT) begin
        fail($sformatf("APB access to %03h took %0d pclk cycles", addr, waited + 2));
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if (aborted) begin
      error = 1'b1;
      rdata = 32'hDEAD_0000;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    apb_access(1'b0, addr, 32'd0, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, addr, wdata, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input bit error_expected = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_read(addr, rdata, error);
    if (error != error_expected) begin
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", addr, error, error_expected));
    end
    if (rdata !== value) begin
      fail($sformatf("read of %03h returned %08h, expected %08h", addr, rdata, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input bit error_expected = 1'b0);
    bit error;
    apb_write(addr, value, error);
    if (error != error_expected) begin
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", value, addr, error, error_expected));
    end
  endtask

  function automatic logic [11:0] counter_address(int k, int c);
    return 12'(12'h100 + 12'h20 * k + 4 * c);
  endfunction

  task automatic read_free_cells(output int value);
    logic [31:0] rdata;
    bit error;
    apb_read(12'h00C, rdata, error);
    if (error) begin
      fail("FREE_CELLS read completed with pslverr");
    end
    if (rdata[31:11] != 0) begin
      fail($sformatf("FREE_CELLS read %08h with bits above 10 set", rdata));
    end
    value = int'(rdata);
  endtask

  // The caches refill after the last frame is freed, so allow a short settling time
  task automatic expect_free_cells(input int value);
    int got;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_free_cells(got);
      if (got == value) begin
        return;
      end
      #50;
    end
    fail($sformatf("FREE_CELLS reads %0d, expected %0d", got, value));
  endtask

  task automatic check_counters(input bit [3:0] ports);
    logic [31:0] value [8];
    bit error;
    longint drops;
    for (int k = 0; k < 4; k++) begin
      if (!ports[k]) begin
        continue;
      end
      for (int c = 0; c < 8; c++) begin
        apb_read(counter_address(k, c), value[c], error);
        if (error) begin
          fail($sformatf("COUNT[%0d][%0d] read completed with pslverr", k, c));
        end
        if (value[c] < counts[k].lo[c] || value[c] > counts[k].hi[c]) begin
          fail($sformatf("COUNT[%0d][%0d] reads %0d, expected %0d to %0d", k, c, value[c],
                         counts[k].lo[c], counts[k].hi[c]));
        end
      end
      drops = longint'(value[C_DROP_SHORT]) + longint'(value[C_DROP_NOBUF]);
      if (drops < counts[k].drops_lo || drops > counts[k].drops_hi) begin
        fail($sformatf("port %0d drops DROP_SHORT + DROP_NOBUF = %0d, expected %0d to %0d", k, drops,
                       counts[k].drops_lo, counts[k].drops_hi));
      end
    end
  endtask

  task automatic read_counter(input int k, input int c, output longint value);
    logic [31:0] rdata;
    bit error;
    apb_read(counter_address(k, c), rdata, error);
    if (error) begin
      fail($sformatf("COUNT[%0d][%0d] read completed with pslverr", k, c));
    end
    value = longint'(rdata);
  endtask

  task automatic clear_counters(input bit [3:0] ports);
    for (int k = 0; k < 4; k++) begin
      if (ports[k]) begin
        for (int c = 0; c < 8; c++) begin
          expect_write(counter_address(k, c), $urandom);
        end
        counts[k].clear();
      end
    end
  endtask

  // Settings are sampled at frame starts, so no frame may start while one is on its way
  task automatic set_config(input logic [3:0] enable, input int max_len);
    for (int k = 0; k < 4; k++) begin
      start_block[k]++;
    end
    #30;
    expect_write(12'h004, {28'd0, enable});
    expect_write(12'h008, max_len);
    #(CFG_SETTLE);
    for (int k = 0; k < 4; k++) begin
      cfg_enable[k] = enable[k];
      start_block[k]--;
    end
    cfg_max_len = max_len;
  endtask

  // ------------------------------------------------------------------
  // Frames

  function automatic rxb_frame make_frame(int port, int length, int kind = K_OK, int gap = 0);
    rxb_frame frame;
    frame = new(next_id, port);
    next_id++;
    frame.gap_before = gap;
    if (kind == K_PROTOCOL || kind == K_STRAY) begin
      for (int i = 0; i < length; i++) begin
        frame.data.push_back(8'($urandom));
      end
      frame.open_end = kind == K_PROTOCOL;
      frame.stray = kind == K_STRAY;
      return frame;
    end
    if (length < 5) begin
      for (int i = 0; i < length; i++) begin
        frame.data.push_back(8'($urandom));
      end
    end else begin
      for (int i = 0; i < length - 4; i++) begin
        frame.data.push_back(8'($urandom));
      end
      append_fcs(frame.data);
    end
    if (kind == K_CRC) begin
      int position;
      position = random_range(0, length - 1);
      frame.data[position] = frame.data[position] ^ (8'd1 << random_range(0, 7));
    end
    frame.mac_error = kind == K_MAC;
    return frame;
  endfunction

  function automatic void send(rxb_frame frame);
    tx_q[frame.port].push_back(frame);
    if (!frame.stray) begin
      exp_q[frame.port].push_back(frame);
      frames_sent++;
    end
  endfunction

  function automatic rxb_frame send_new(int port, int length, int kind = K_OK, int gap = 0);
    rxb_frame frame;
    frame = make_frame(port, length, kind, gap);
    send(frame);
    return frame;
  endfunction

  function automatic void mark_stress(rxb_frame frame, bit nobuf, bit overflow);
    frame.may_nobuf_drop = nobuf;
    frame.may_nobuf_cut = nobuf;
    frame.may_overflow = overflow;
  endfunction

  // 9,600-byte frames and one shorter frame that together take the given number of cells
  function automatic rxb_frame send_cells(int port, int cells);
    while (cells > 150) begin
      void'(send_new(port, 9600));
      cells -= 150;
    end
    return send_new(port, 64 * cells);
  endfunction

  function automatic bit tx_idle();
    for (int k = 0; k < 4; k++) begin
      if (tx_q[k].size() != 0 || current[k] != null) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int definite_outstanding();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++) begin
      foreach (exp_q[k][i]) begin
        if (exp_q[k][i].fate == FATE_STORE && !exp_q[k][i].may_vanish()) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  task automatic wait_tx_idle(input realtime limit = 30000.0);
    realtime start;
    start = $realtime;
    while (!tx_idle()) begin
      #10;
      if ($realtime - start > limit) begin
        fail("the MAC drivers never finished");
      end
    end
  endtask

  task automatic wait_rx_cycles(input int k, input int n);
    repeat (n) @(posedge rx_clk[k]);
  endtask

  // Waits until every frame sent is delivered and the host stream has been quiet for a while, then
  // settles the frames that the test allowed to vanish.
  task automatic drain(input realtime limit = 30000.0);
    realtime start;
    wait_tx_idle(limit);
    start = $realtime;
    while (definite_outstanding() != 0 || quiet_cycles < QUIET_CYCLES) begin
      #20;
      if ($realtime - start > limit) begin
        for (int k = 0; k < 4; k++) begin
          foreach (exp_q[k][i]) begin
            if (exp_q[k][i].fate == FATE_STORE && !exp_q[k][i].may_vanish()) begin
              fail($sformatf("port %0d: %s never delivered", k, exp_q[k][i].describe()));
              return;
            end
          end
        end
        fail("host stream never went quiet");
        return;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (open_frame[k]) begin
        fail($sformatf("port %0d: frame left open on the host stream", k));
      end
      while (exp_q[k].size() != 0) begin
        if (exp_q[k][0].fate == FATE_STORE && !exp_q[k][0].may_vanish()) begin
          fail($sformatf("port %0d: %s never delivered", k, exp_q[k][0].describe()));
        end
        exp_q[k][0].count_drop(counts[k]);
        void'(exp_q[k].pop_front());
      end
    end
  endtask

  // One plain frame on every port after a stress phase, so a port left stuck is found
  task automatic check_alive();
    drain();
    for (int k = 0; k < 4; k++) begin
      void'(send_new(k, 200));
    end
    drain();
  endtask

  task automatic drain_and_check(input bit [3:0] ports = 4'hF);
    drain();
    check_counters(ports);
    expect_free_cells(IDLE_FREE);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // A core reset loses every frame already started; counters restart from zero
  task automatic core_reset(input realtime length);
    for (int k = 0; k < 4; k++) begin
      start_block[k]++;
    end
    core_rst_n = 1'b0;
    core_was_reset = 1'b1;
    for (int k = 0; k < 4; k++) begin
      int i;
      i = 0;
      while (i < exp_q[k].size()) begin
        if (exp_q[k][i].started) begin
          exp_q[k][i].void_frame = 1'b1;
          exp_q[k].delete(i);
        end else begin
          i++;
        end
      end
      counts[k].clear();
    end
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_recover();
    #(RESET_MARGIN);
    for (int k = 0; k < 4; k++) begin
      start_block[k]--;
    end
  endtask

  // The open frame, and any frame that may still sit in the FIFO, may be closed by the reset
  task automatic rx_reset(input int k, input realtime length);
    start_block[k]++;
    rx_rst_n[k] = 1'b0;
    if (trace) begin
      $display("%0.3f ns: rx_rst_n%0d asserted", $realtime, k);
    end
    foreach (exp_q[k][i]) begin
      if (exp_q[k][i].started && (!exp_q[k][i].ended || $realtime - exp_q[k][i].end_launch < 60.0)) begin
        exp_q[k][i].may_reset = 1'b1;
      end
    end
    #(length);
    rx_rst_n[k] = 1'b1;
    if (trace) begin
      $display("%0.3f ns: rx_rst_n%0d released", $realtime, k);
    end
  endtask

  task automatic rx_reset_recover(input int k);
    wait_rx_cycles(k, 6);
    start_block[k]--;
  endtask

  // A start beat in the first rx cycle after the release is ignored and counts nowhere
  task automatic send_ghost(input int k);
    rxb_frame frame;
    frame = make_frame(k, 128);
    frame.ghost = 1'b1;
    frame.bypass_block = 1'b1;
    current[k] = null;
    tx_q[k].push_front(frame);
    exp_q[k].push_back(frame);
  endtask

  task automatic apb_reset(input realtime length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
    for (int k = 0; k < 4; k++) begin
      cfg_enable[k] = 1'b1;
    end
    cfg_max_len = 1518;
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rx_rst_n[k] = 1'b0;
    end
    #(25.0 + random_range(0, 2000) / 1000.0);
    presetn = 1'b1;
    for (int k = 0; k < 4; k++) begin
      #(random_range(0, 3000) / 1000.0);
      rx_rst_n[k] = 1'b1;
    end
    #(random_range(0, 3000) / 1000.0);
    core_rst_n = 1'b1;
    core_was_reset = 1'b1;
    #100;
    expect_free_cells(IDLE_FREE);
  endtask

  // ------------------------------------------------------------------
  // Traffic generators

  // Back-to-back frames of one length on the given ports for about the given time
  function automatic void stream(bit [3:0] ports, int length, realtime duration, int kind = K_OK);
    int count;
    count = int'(duration / (RX_PERIOD * ((length + 31) / 32)));
    for (int k = 0; k < 4; k++) begin
      if (ports[k]) begin
        for (int i = 0; i < count; i++) begin
          void'(send_new(k, length, kind));
        end
      end
    end
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 30) begin
      return 64;
    end else if (pick < 45) begin
      return 65;
    end else if (pick < 60) begin
      return 128;
    end else if (pick < 92) begin
      return random_range(66, 400);
    end else begin
      return random_range(1000, 1518);
    end
  endfunction

  function automatic void random_traffic(bit [3:0] ports, int per_port, int max_gap);
    for (int k = 0; k < 4; k++) begin
      if (ports[k]) begin
        for (int i = 0; i < per_port; i++) begin
          void'(send_new(k, random_length(), K_OK, random_range(0, max_gap)));
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Tests

  task automatic test_smoke();
    int lengths [4] = '{64, 65, 128, 1518};
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, 32'h0000_000F);
    expect_read(12'h008, 32'd1518);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        void'(send_new(k, lengths[(i + k) % 4], K_OK, random_range(0, 3)));
      end
    end
    drain_and_check();
  endtask

  task automatic test_workload();
    realtime window = 5120.0;
    realtime gbps;
    longint lost;
    stream(4'hF, 64, 800.0 + window + 200.0);
    wait (rx_cycle[0] > 0);
    window_start = $realtime + 800.0;
    window_end = window_start + window;
    drain();
    lost = frames_sent - frames_delivered;
    gbps = window_bytes * 8.0 / window;
    $display("FIGURE workload_gbps %0.2f", gbps);
    $display("FIGURE workload_lost_frames %0d", lost);
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);
    if (lost != 0) begin
      fail($sformatf("%0d frames lost", lost));
    end
  endtask

  task automatic test_latency();
    int lengths [8] = '{64, 65, 128, 1518, 64, 200, 96, 1000};
    rxb_frame frame;
    measure_latency = 1'b1;
    for (int i = 0; i < 32; i++) begin
      frame = send_new(i % 4, lengths[i % 8], K_OK, 0);
      while (exp_q[i % 4].size() != 0) begin
        #5;
      end
      wait_rx_cycles(i % 4, random_range(8, 40));
      #(random_range(0, 2560) / 1000.0);
    end
    drain_and_check();
    $display("latency over %0d frames: %0.3f to %0.3f ns", latency_samples, best_latency, worst_latency);
    $display("FIGURE latency_ns %0.3f", worst_latency);
    if (latency_samples < 16) begin
      fail("too few latency samples");
    end
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0.3f ns above %0.2f ns", worst_latency, LATENCY_LIMIT));
    end
  endtask

  function automatic void split_words(string line, ref string words[$]);
    string word;
    word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
  endfunction

  // Frame list of the mixed run: port, length, kind, gap and an option on each line
  task automatic load_frame_list(input string path);
    int fd;
    string line;
    string words[$];
    rxb_frame frame;
    int kind;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words[0][0] == "#") begin
        continue;
      end
      if (words.size() < 4) begin
        fail($sformatf("bad line in %s: %s", path, line));
        return;
      end
      case (words[2])
        "ok": kind = K_OK;
        "crc": kind = K_CRC;
        "mac": kind = K_MAC;
        "protocol": kind = K_PROTOCOL;
        "stray": kind = K_STRAY;
        default: begin
          fail($sformatf("unknown kind %s in %s", words[2], path));
          return;
        end
      endcase
      frame = make_frame(words[0].atoi(), words[1].atoi(), kind, words[3].atoi());
      if (words.size() > 4) begin
        case (words[4])
          "junk": frame.junk_fields = 1'b1;
          "end0": frame.end_code = 0;
          "end45": frame.end_code = 45;
          "hole": begin
            frame.mid_gap_at = 2;
            frame.mid_gap = 3;
          end
          default: fail($sformatf("unknown option %s in %s", words[4], path));
        endcase
      end
      send(frame);
    end
    $fclose(fd);
  endtask

  task automatic test_mixed();
    rxb_frame frame;
    load_frame_list("tests/cases/mixed_frames.txt");

    // An rx reset of port 3 in the middle of a long frame while the others run
    wait_tx_idle();
    random_traffic(4'b0111, 12, 3);
    frame = send_new(3, 1518);
    void'(send_new(3, 300));
    while (!frame.started) begin
      #5;
    end
    wait_rx_cycles(3, 20);
    rx_reset(3, 15.0);
    rx_reset_recover(3);
    void'(send_new(3, 200));
    drain_and_check();

    // Oversize cuts at a short and at the jumbo MAX_LEN
    set_config(4'hF, 100);
    for (int k = 0; k < 4; k++) begin
      void'(send_new(k, 128));
      void'(send_new(k, 100));
      void'(send_new(k, 101 + k));
      void'(send_new(k, 1518, K_CRC));
    end
    drain_and_check();
    set_config(4'hF, 9600);
    for (int k = 0; k < 4; k++) begin
      void'(send_new(k, 9600));
      void'(send_new(k, 9601 + 31 * k));
    end
    drain_and_check();
    set_config(4'hF, 1518);

    // Lossless 65-byte frames on four ports
    clear_counters(4'hF);
    stream(4'hF, 65, 2000.0);
    drain_and_check();
  endtask

  task automatic test_exhaust();
    rxb_frame frame;
    int free_cells;
    set_config(4'hF, 9600);

    // Core reset in mid-traffic
    random_traffic(4'hF, 6, 2);
    #400;
    core_reset(20.0);
    core_reset_recover();
    drain();

    // Each port in turn fills exactly the cells one port can hold (1,000 at 8 to 10 banks) and its next
    // frame is dropped. The last cell takes the last pointer of the cache, and the frame holding it is
    // delivered whole, so a pointer handed out twice shows as wrong data.
    for (int k = 0; k < 4; k++) begin
      ready_mode = READY_OFF;
      void'(send_cells(k, PORT_CELLS));
      frame = send_new(k, 128);
      frame.predicted = 1'b1;
      frame.fate = FATE_DROP_NOBUF;
      wait_tx_idle();
      #200;
      read_free_cells(free_cells);
      if (free_cells != 0) begin
        fail($sformatf("FREE_CELLS reads %0d with port %0d holding %0d cells", free_cells, k, PORT_CELLS));
      end
      ready_mode = READY_ON;
      drain_and_check(4'b1 << k);
    end

    // Port 0 with a frame that does not fit is cut with NOBUF
    ready_mode = READY_OFF;
    frame = send_cells(0, PORT_CELLS + 1);
    frame.may_nobuf_cut = 1'b1;
    frame = send_new(0, 9600);
    frame.predicted = 1'b1;
    frame.fate = FATE_DROP_NOBUF;
    wait_tx_idle();
    #200;
    ready_mode = READY_ON;
    drain_and_check(4'b0001);
    if (nobuf_cuts_seen != 1) begin
      fail($sformatf("%0d NOBUF cuts seen, expected 1", nobuf_cuts_seen));
    end

    // Four ports of jumbo frames into a stalled host
    ready_mode = READY_OFF;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        frame = send_new(k, 9600);
        mark_stress(frame, 1'b1, 1'b0);
      end
    end
    wait_tx_idle();
    #200;
    read_free_cells(free_cells);
    if (free_cells != 0) begin
      fail($sformatf("FREE_CELLS reads %0d with the buffer exhausted", free_cells));
    end
    ready_mode = READY_ON;
    check_alive();
    drain_and_check();

    // A long frame in cut-through with the host stalled near its tail
    frame = send_new(1, 9600);
    while (!frame.started) begin
      #5;
    end
    #700;
    ready_mode = READY_OFF;
    while (!frame.ended) begin
      #5;
    end
    #300;
    ready_mode = READY_ON;
    drain_and_check(4'b0010);
    set_config(4'hF, 1518);
  endtask

  task automatic test_queue_full();
    rxb_frame frame;
    ready_mode = READY_OFF;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
        frame = send_new(k, random_range(64, 128));
        if (i >= QUEUE_DEPTH) begin
          frame.predicted = 1'b1;
          frame.fate = FATE_DROP_NOBUF;
        end
      end
    end
    wait_tx_idle();
    #300;
    ready_mode = READY_ON;
    drain_and_check();
    for (int k = 0; k < 4; k++) begin
      void'(send_new(k, 200));
    end
    drain_and_check();
  endtask

  task automatic test_ready();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    random_traffic(4'hF, 30, 12);
    wait_tx_idle();
    ready_mode = READY_DROPS;
    random_traffic(4'hF, 30, 12);
    wait_tx_idle();
    ready_mode = READY_BURSTS;
    random_traffic(4'hF, 30, 12);
    wait_tx_idle();
    #200;
    ready_mode = READY_ON;
    drain_and_check();
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    bit error;
    longint delivered_at_start;
    longint delivered_at_end;
    logic [11:0] bad_addresses [11] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h009, 12'h00E, 12'h010,
                                         12'h0FC, 12'h101, 12'h180, 12'hFFC};

    // Reset values and plain registers
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, 32'h0000_000F);
    expect_read(12'h008, 32'd1518);
    expect_read(12'h00C, IDLE_FREE);
    expect_write(12'h000, 32'h1234_5678, 1'b1);
    expect_read(12'h000, ID_VALUE);
    expect_write(12'h00C, 32'd5, 1'b1);
    expect_read(12'h00C, IDLE_FREE);
    expect_write(12'h004, 32'h0000_0005);
    expect_read(12'h004, 32'h0000_0005);
    expect_write(12'h004, 32'hFFFF_FFF0);
    expect_read(12'h004, 32'h0000_0000);
    expect_write(12'h004, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0000_000F);
    expect_write(12'h008, 32'd64);
    expect_read(12'h008, 32'd64);
    expect_write(12'h008, 32'd9600);
    expect_read(12'h008, 32'd9600);
    expect_write(12'h008, 32'd63, 1'b1);
    expect_write(12'h008, 32'd9601, 1'b1);
    expect_write(12'h008, 32'd0, 1'b1);
    expect_write(12'h008, 32'h0000_3FFF, 1'b1);
    expect_read(12'h008, 32'd9600);
    expect_write(12'h008, 32'd1518);
    foreach (bad_addresses[i]) begin
      expect_read(bad_addresses[i], 32'd0, 1'b1);
      expect_write(bad_addresses[i], 32'h0000_00C8, 1'b1);
    end
    expect_read(12'h004, 32'h0000_000F);
    expect_read(12'h008, 32'd1518);

    // Every counter of every port after known traffic, then cleared
    for (int k = 0; k < 4; k++) begin
      void'(send_new(k, 64 + k));
      void'(send_new(k, 300, K_CRC));
      void'(send_new(k, 64, K_CRC));
      void'(send_new(k, 40));
      void'(send_new(k, 200, K_MAC));
      void'(send_new(k, 1600 + k));
      void'(send_new(k, 160, K_PROTOCOL));
      void'(send_new(k, 128));
    end
    drain_and_check();
    for (int offset = 1; offset < 4; offset++) begin
      expect_write(12'(12'h100 + offset), 32'd0, 1'b1);
      expect_write(12'(12'h160 + offset), 32'd0, 1'b1);
    end
    check_counters(4'b1001);
    clear_counters(4'hF);
    check_counters(4'hF);

    // A disabled port drops every frame at its start
    set_config(4'b1011, 1518);
    void'(send_new(2, 200));
    void'(send_new(2, 64));
    void'(send_new(0, 200));
    drain();
    set_config(4'hF, 200);
    void'(send_new(2, 300));
    void'(send_new(1, 201));
    drain();
    set_config(4'hF, 1518);
    check_counters(4'b0111);

    // A clear in the same core cycle as an event. A backlog is released into the host while the
    // ports keep sending, so port 0 takes a last beat every few cycles around the clear, and the
    // counter must hold exactly the frames taken after the clear took effect.
    ready_mode = READY_OFF;
    stream(4'hF, 64, 150.0);
    wait_tx_idle();
    #100;
    ready_mode = READY_ON;
    stream(4'hF, 64, 600.0);
    #50;
    delivered_at_start = port_delivered[0];
    expect_write(counter_address(0, C_HOST_FRAMES), 32'd0);
    delivered_at_end = port_delivered[0];
    if (delivered_at_end == delivered_at_start) begin
      fail("no frame was taken during the counter clear");
    end
    drain();
    counts[0].lo[C_HOST_FRAMES] = port_delivered[0] - delivered_at_end;
    counts[0].hi[C_HOST_FRAMES] = port_delivered[0] - delivered_at_start;
    check_counters(4'hF);
    clear_counters(4'hF);

    // Accesses while the core side is in reset
    for (int k = 0; k < 4; k++) begin
      start_block[k]++;
    end
    core_rst_n = 1'b0;
    core_was_reset = 1'b1;
    #40;
    expect_read(counter_address(1, C_STORED), 32'd0);
    expect_read(12'h00C, 32'd0);
    expect_write(counter_address(1, C_STORED), 32'd0);
    expect_write(12'h004, 32'h0000_0007);
    expect_read(12'h004, 32'h0000_0007);
    core_rst_n = 1'b1;
    #(RESET_MARGIN);
    for (int k = 0; k < 4; k++) begin
      counts[k].clear();
      start_block[k]--;
    end
    set_config(4'h7, 1518);
    void'(send_new(3, 128));
    void'(send_new(0, 128));
    drain();
    set_config(4'hF, 1518);
    expect_free_cells(IDLE_FREE);
    check_counters(4'hF);

    // A presetn pulse returns the settings and leaves the counters
    expect_write(12'h004, 32'h0000_0003);
    expect_write(12'h008, 32'd3000);
    apb_reset(20.0);
    #60;
    expect_read(12'h004, 32'h0000_000F);
    expect_read(12'h008, 32'd1518);
    #(CFG_SETTLE);
    void'(send_new(3, 1600));
    drain();
    check_counters(4'hF);
  endtask

  // One counter or FREE_CELLS read met by a core reset at an offset from its launch edge, the first pclk edge of
  // its access phase. The value before the reset is made known first: runts on port k fill DROP_SHORT, and
  // FREE_CELLS rests at its idle count.
  task automatic reset_read(input bit free, input int k, input realtime offset, input realtime length);
    logic [11:0] addr;
    logic [31:0] held;
    logic [31:0] rdata;
    bit error;

    // Known value
    if (free) begin
      addr = 12'h00C;
      held = IDLE_FREE;
      expect_free_cells(IDLE_FREE);
    end else begin
      addr = counter_address(k, C_DROP_SHORT);
      for (int i = 0; i < 11; i++) begin
        void'(send_new(k, random_range(1, 32)));
      end
      wait_tx_idle();
      #30;
      drain();
      held = 32'(counts[k].lo[C_DROP_SHORT]);
      expect_read(addr, held);
    end

    // Read and reset
    fork
      apb_read(addr, rdata, error);
      begin
        @(negedge pclk);
        #(1.5 * pclk_period + offset);
        core_reset(length);
      end
    join
    if (trace) begin
      $display("%0.3f ns: read of %03h, core reset of %0.1f ns at %0.3f ns from launch, returned %0d", $realtime,
               addr, length, offset, rdata);
    end
    if (error) begin
      fail($sformatf("read of %03h met by a core reset at %0.3f ns completed with pslverr", addr, offset));
    end
    if (offset < 0.0 && rdata !== 32'd0) begin
      fail($sformatf("read of %03h launched %0.3f ns after a core reset asserted returned %08h", addr, -offset,
                     rdata));
    end
    if (rdata !== 32'd0 && rdata !== held) begin
      fail($sformatf("read of %03h met by a core reset at %0.3f ns returned %08h, expected 0 or %08h", addr,
                     offset, rdata, held));
    end

    // First access after the release. The counter restarts from 0, and FREE_CELLS reads 0 while the APB side
    // still sees the reset, then falls from the buffer size as the caches fill.
    fork
      core_reset_recover();
      begin
        apb_read(addr, rdata, error);
        if (error) begin
          fail($sformatf("read of %03h right after a core reset completed with pslverr", addr));
        end
        if (free ? rdata !== 32'd0 && (rdata < IDLE_FREE || rdata > BUFFER_CELLS) : rdata !== 32'd0) begin
          fail($sformatf("read of %03h right after a core reset returned %08h", addr, rdata));
        end
      end
    join
  endtask

  // A core reset at every core cycle from before a read's setup phase to past its completion, over the launch,
  // the serve on core_clk, the acknowledge's return and the capture on pclk. Counter and FREE_CELLS reads take
  // turns, and each takes the minimum reset and a longer one on alternate turns.
  task automatic test_apb_reset_read();
    int early;
    int steps;
    realtime length;
    early = int'($ceil(pclk_period / core_period)) + 2;
    steps = early + int'($ceil((4 * pclk_period + 1.0) / core_period));
    for (int step = 0; step < steps; step++) begin
      length = (step % 4 < 2) ? 12.0 : 12.0 + random_range(1, 40);
      reset_read(step % 2 == 1, (step / 2) % 4, (step - early) * core_period, length);
    end
    expect_free_cells(IDLE_FREE);
  endtask

  task automatic test_reset_alone();
    rxb_frame frame;
    logic [31:0] rdata;
    bit error;

    // Core reset in mid-traffic, accesses during it and in the first cycle after it
    random_traffic(4'hF, 6, 2);
    #300;
    fork
      core_reset(30.0);
      begin
        #5;
        expect_read(counter_address(2, C_STORED), 32'd0);
      end
    join
    frame = make_frame(0, 128);
    frame.optional = 1'b1;
    frame.bypass_block = 1'b1;
    tx_q[0].push_front(frame);
    exp_q[0].push_front(frame);
    @(negedge pclk);
    expect_read(counter_address(2, C_STORED), 32'd0);
    core_reset_recover();
    drain();
    random_traffic(4'hF, 4, 3);
    drain_and_check();

    // An rx reset at each beat of an eight-beat frame, with the other ports busy. Two frames of the
    // same port are already stored behind a stalled host and must come through whole.
    for (int beat = 0; beat <= 8; beat++) begin
      int k;
      rxb_frame stored;
      k = beat % 4;
      ready_mode = READY_OFF;
      void'(send_new(k, 300));
      stored = send_new(k, 65);
      while (!stored.ended) begin
        #1;
      end
      #80;
      random_traffic(4'hF & ~(4'b1 << k), 3, 4);
      frame = send_new(k, 256);
      while (!frame.started) begin
        #1;
      end
      wait_rx_cycles(k, beat);
      #(random_range(0, 2560) / 1000.0);
      rx_reset(k, 12.0 + random_range(0, 8000) / 1000.0);
      send_ghost(k);
      rx_reset_recover(k);
      ready_mode = READY_ON;
      void'(send_new(k, 200));
      drain();
    end

    // A start beat in each of the first four rx cycles after an rx reset. The release falls early in
    // an rx cycle, so a beat driven on the falling edge n - 1 cycles later is sampled by the n-th
    // rising edge after it. Starts sampled by edges 1 to 3 are ignored and their frames lost without
    // a count, and the start sampled by edge 4 is taken.
    for (int k = 0; k < 4; k++) begin
      for (int n = 1; n <= 4; n++) begin
        realtime rise_time;
        longint released;
        random_traffic(4'hF & ~(4'b1 << k), 2, 4);
        rise_time = last_rx_rise[k] + $ceil(($realtime + 12.0 - last_rx_rise[k]) / rx_period[k]) * rx_period[k];
        rx_reset(k, rise_time + rx_period[k] * random_range(10, 35) / 100.0 - $realtime);
        released = rx_cycle[k];
        frame = make_frame(k, 160 + n);
        frame.bypass_block = 1'b1;
        frame.start_cycle = released + n - 1;
        if (n < 4) begin
          frame.ghost = 1'b1;
          tx_q[k].push_back(frame);
          exp_q[k].push_back(frame);
        end else begin
          send(frame);
        end
        rx_reset_recover(k);
        void'(send_new(k, 200));
        drain();
      end
    end
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);

    // A presetn pulse in mid-traffic with an access in flight, then an access in its first cycle after
    random_traffic(4'hF, 4, 2);
    expect_write(12'h008, 32'd2000);
    fork
      apb_access(1'b0, counter_address(1, C_STORED), 32'd0, rdata, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2;
        presetn = 1'b0;
        #25;
        @(negedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
    cfg_max_len = 1518;
    apb_access(1'b0, 12'h000, 32'd0, rdata, error, 1'b1);
    if (rdata !== ID_VALUE || error) begin
      fail($sformatf("read of ID right after presetn returned %08h, pslverr %0d", rdata, error));
    end
    expect_read(12'h008, 32'd1518);
    drain_and_check();
  endtask

  task automatic test_reset_min();
    rxb_frame frame;
    logic [31:0] rdata;
    bit error;

    // Each reset alone at its minimum length from a random traffic state
    random_traffic(4'hF, 5, 1);
    #(random_range(100, 300));
    core_reset(12.0);
    core_reset_recover();
    drain();
    for (int k = 0; k < 4; k++) begin
      random_traffic(4'hF, 2, 1);
      #(random_range(20, 120));
      rx_reset(k, 12.0);
      rx_reset_recover(k);
    end
    random_traffic(4'hF, 2, 1);
    #(random_range(20, 80));
    apb_reset(20.0);
    @(negedge pclk);
    apb_access(1'b0, 12'h004, 32'd0, rdata, error, 1'b1);
    if (rdata !== 32'h0000_000F || error) begin
      fail($sformatf("read of CTRL right after presetn returned %08h", rdata));
    end
    drain_and_check();

    // All resets together, asserted and released in random order
    for (int round = 0; round < 3; round++) begin
      random_traffic(4'hF, 3, 1);
      #(random_range(40, 150));
      fork
        begin
          #(random_range(0, 3000) / 1000.0);
          core_reset(12.0);
        end
        begin
          #(random_range(0, 3000) / 1000.0);
          apb_reset(20.0);
        end
        begin
          #(random_range(0, 3000) / 1000.0);
          rx_reset(0, 12.0);
        end
        begin
          #(random_range(0, 3000) / 1000.0);
          rx_reset(1, 12.0);
        end
        begin
          #(random_range(0, 3000) / 1000.0);
          rx_reset(2, 12.0);
        end
        begin
          #(random_range(0, 3000) / 1000.0);
          rx_reset(3, 12.0);
        end
      join
      fork
        core_reset_recover();
        rx_reset_recover(0);
        rx_reset_recover(1);
        rx_reset_recover(2);
        rx_reset_recover(3);
      join
      drain();
    end
    random_traffic(4'hF, 2, 1);
    drain_and_check();

    // Resets swept over the core cycles of a start beat crossing from rx_clk0 to core_clk. The beat
    // is written into the FIFO three rx cycles after its launch. The first sweep asserts the rx
    // reset, the second the core reset, in each cycle of the crossing; the third releases the core
    // reset in each of them, so the frame starts while the core side is in reset and may be lost.
    for (int sweep = 0; sweep < 3; sweep++) begin
      for (int step = 0; step < 8; step++) begin
        rxb_frame ahead;
        realtime launch;
        ahead = send_new(0, 128);
        frame = send_new(0, 130);
        if (sweep == 2) begin
          frame.optional = 1'b1;
          frame.bypass_block = 1'b1;
        end
        while (!ahead.started) begin
          #0.1;
        end
        launch = ahead.start_launch + 4 * rx_period[0];
        if (sweep == 0) begin
          #(launch + 3 * RX_PERIOD + step * core_period - $realtime);
          rx_reset(0, 12.0);
          rx_reset_recover(0);
        end else if (sweep == 1) begin
          #(launch + 3 * RX_PERIOD + step * core_period - $realtime);
          core_reset(12.0);
          core_reset_recover();
        end else begin
          #(launch + 3 * RX_PERIOD + step * core_period - 12.0 - $realtime);
          core_reset(12.0);
          core_reset_recover();
        end
        void'(send_new(0, 130));
        void'(send_new(1, 130));
      end
    end
    drain();

    // Core reset swept over the pclk cycles of a counter read crossing into the core
    for (int step = 0; step < APB_LIMIT; step++) begin
      fork
        begin
          apb_read(counter_address(0, C_STORED), rdata, error);
          if (error) begin
            fail("counter read across a core reset completed with pslverr");
          end
        end
        begin
          @(negedge pclk);
          #(step * pclk_period + random_range(0, 9000) / 1000.0);
          core_reset(12.0);
        end
      join
      core_reset_recover();
    end
    random_traffic(4'hF, 3, 2);
    drain_and_check();

    // Core reset swept over port 1's frame stream while its descriptors queue behind a stalled host,
    // so that some reset meets a first cell retiring
    for (int step = 0; step < 24; step++) begin
      ready_mode = READY_OFF;
      for (int i = 0; i < 16; i++) begin
        void'(send_new(1, (i % 4 == 3) ? random_range(65, 200) : 64));
      end
      #(70.0 + step * 0.45);
      core_reset(12.0);
      ready_mode = READY_ON;
      core_reset_recover();
      drain();
    end
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);

    // Test mode bypasses the reset synchronizers and opens the clock gates, which is not a
    // functional mode. It is raised only while every reset is held, and traffic follows in
    // functional mode.
    test_mode = 1'b1;
    fork
      core_reset(30.0);
      apb_reset(30.0);
      rx_reset(0, 30.0);
      rx_reset(1, 30.0);
      rx_reset(2, 30.0);
      rx_reset(3, 30.0);
      begin
        #12;
        test_mode = 1'b0;
      end
    join
    fork
      core_reset_recover();
      rx_reset_recover(0);
      rx_reset_recover(1);
      rx_reset_recover(2);
      rx_reset_recover(3);
    join
    random_traffic(4'hF, 4, 2);
    drain_and_check();
  endtask

  task automatic test_overflow();
    rxb_frame frame;
    longint overflows;

    // A stalled host fills the buffer under back-to-back frames. The builders then drop and cut
    // frames and keep reading their FIFOs, so this phase alone should not overflow them, but every
    // frame that arrives with status OK must still be whole.
    ready_mode = READY_OFF;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 20; i++) begin
        frame = send_new(k, 1518);
        mark_stress(frame, 1'b1, 1'b1);
      end
    end
    wait_tx_idle();
    ready_mode = READY_ON;
    check_alive();
    drain_and_check();

    // The rx clocks run at 0.5 to 0.65 ns, faster than one beat a core cycle, so every FIFO must
    // overflow.
    for (int k = 0; k < 4; k++) begin
      rx_period[k] = 0.5 + 0.05 * k;
      for (int i = 0; i < 30; i++) begin
        frame = send_new(k, random_range(64, 700));
        mark_stress(frame, 1'b1, 1'b1);
      end
    end
    wait_tx_idle();
    drain();
    check_counters(4'hF);
    for (int k = 0; k < 4; k++) begin
      read_counter(k, C_OVERFLOW, overflows);
      if (overflows == 0) begin
        fail($sformatf("no rx FIFO overflow on port %0d", k));
      end
    end

    // Still on the fast clocks, short frames each followed by 100 stray beats. Stray beats are
    // dropped and count nowhere, so the counters must show only the frames. A stray beat that took
    // room in the FIFO would overflow it at this rate.
    clear_counters(4'hF);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        void'(send_new(k, (i % 2 == 0) ? random_range(1, 32) : random_range(64, 256)));
        void'(send_new(k, 3200, K_STRAY));
      end
      void'(send_new(k, 128));
    end
    wait_tx_idle();
    for (int k = 0; k < 4; k++) begin
      rx_period[k] = RX_PERIOD;
    end
    drain();
    check_counters(4'hF);
    check_alive();
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);

    // Back-to-back runts on four ports are counted and none reaches the host
    clear_counters(4'hF);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 200; i++) begin
        void'(send_new(k, random_range(1, 63), (i % 5 == 0) ? K_CRC : K_OK));
      end
    end
    drain_and_check();
  endtask

  task automatic test_collide();
    rxb_frame frame;
    int free_cells;
    int lengths [6] = '{128, 192, 65, 256, 64, 130};

    // Four ports completing cells in the same cycle (the rx clocks share one phase)
    for (int i = 0; i < 60; i++) begin
      for (int k = 0; k < 4; k++) begin
        void'(send_new(k, lengths[i % 6]));
      end
    end
    drain_and_check();

    // A short frame right behind a two-cell frame on port 0, clocked at the core rate, while ports
    // 1 to 3 complete cells around it
    rx_period[0] = core_period;
    for (int burst = 0; burst < 24; burst++) begin
      for (int k = 1; k < 4; k++) begin
        void'(send_new(k, 128));
        void'(send_new(k, 128));
      end
      void'(send_new(0, (burst % 2 == 0) ? 65 : 128, K_OK, 8 + burst % 8));
      void'(send_new(0, 64));
      void'(send_new(0, 64));
      wait_tx_idle();
      #(random_range(0, 30));
    end
    drain();
    rx_period[0] = RX_PERIOD;
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);

    // Pointer reuse right after a core reset, multi-cell frames in cut-through
    core_reset(20.0);
    core_reset_recover();
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < 4; k++) begin
        void'(send_new(k, (i % 3 == 0) ? 1518 : random_range(129, 400)));
      end
    end
    drain_and_check();

    // The last free cell popped while splices are queued: exhaust the buffer, then release the host
    // while the ports keep refilling, with aborted frames among them
    ready_mode = READY_OFF;
    for (int i = 0; i < 24; i++) begin
      for (int k = 0; k < 4; k++) begin
        frame = send_new(k, (i % 4 == 1) ? 300 : 1518, (i % 3 == 2) ? K_CRC : K_OK);
        mark_stress(frame, 1'b1, 1'b0);
      end
    end
    #1800;
    read_free_cells(free_cells);
    if (free_cells != 0) begin
      fail($sformatf("FREE_CELLS reads %0d with the buffer exhausted", free_cells));
    end
    ready_mode = READY_ON;
    check_alive();
    drain_and_check();

    // One-cell frames at the head of two neighbouring ports when an exhausted buffer is released. Their
    // splices issue a cycle apart, so the second one writes the link of the only free cell while the
    // empty caches of the other two ports ask for that cell. The pair and the release cycle are swept.
    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_OFF;
      for (int i = 0; i < 8; i++) begin
        void'(send_new(round, 64));
        void'(send_new((round + 1) % 4, 64));
      end
      wait_tx_idle();
      for (int i = 0; i < 42; i++) begin
        frame = send_new((round + 2 + i % 2) % 4, 1518);
        mark_stress(frame, 1'b1, 1'b0);
      end
      wait_tx_idle();
      #200;
      read_free_cells(free_cells);
      if (free_cells != 0) begin
        fail($sformatf("FREE_CELLS reads %0d with the buffer exhausted", free_cells));
      end
      @(posedge core_clk);
      #(round * core_period + 0.1);
      ready_mode = READY_ON;
      check_alive();
    end
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);

    // A 128-byte frame with the host released in half-cycle steps over the 40 core cycles after its
    // last beat, so that the chain follow from its first cell meets the append write as issued, as
    // taken by the macros and from the macros. Seven beats of other frames fill the host output and
    // the reader's request queue first, because otherwise the first cell is sent before its append
    // issues. Their shape varies so that the frame's two cells seldom keep a link from their previous
    // frame that happens to be right.
    for (int step = 0; step < 80; step++) begin
      rxb_frame blocker;
      ready_mode = READY_OFF;
      blocker = send_new((step + 1) % 4, 64 * (7 - step % 3));
      while (!blocker.ended) begin
        #1;
      end
      #40;
      for (int i = 0; i < step % 3; i++) begin
        void'(send_new(step % 4, 64));
      end
      frame = send_new(step % 4, 128);
      while (!frame.ended) begin
        #0.1;
      end
      #(step * core_period / 2.0);
      ready_mode = READY_ON;
      drain();
    end
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);

    // Start banks skewed by stalls and drains with uneven frames, then 64-byte frames on four ports
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_OFF;
      for (int i = 0; i < 30; i++) begin
        void'(send_new(0, 64));
        void'(send_new(1, 192));
        void'(send_new(2, 64));
        void'(send_new(3, 320));
      end
      wait_tx_idle();
      ready_mode = READY_ON;
      drain();
    end
    clear_counters(4'hF);
    stream(4'hF, 64, 2500.0);
    drain_and_check();
  endtask

  // ------------------------------------------------------------------
  // Lossless sizes

  function automatic string counter_name(int c);
    case (c)
      C_STORED: return "STORED";
      C_ABORTED: return "ABORTED";
      C_DROP_SHORT: return "DROP_SHORT";
      C_DROP_NOBUF: return "DROP_NOBUF";
      C_OVERFLOW: return "OVERFLOW";
      C_CRC_ERR: return "CRC_ERR";
      C_HOST_FRAMES: return "HOST_FRAMES";
      C_OVERSIZE: return "OVERSIZE";
      default: return "?";
    endcase
  endfunction

  function automatic string phase_text();
    string text;
    text = "";
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" %0.3f", rx_phase[k])};
    end
    return text;
  endfunction

  // Moves the rx clocks to new phases while the MACs are idle. Each clock stretches one low phase to
  // reach its new edge, so no rx cycle is shorter than the stated period.
  task automatic realign_rx(input bit lock_step);
    realtime base;
    realtime common;
    if (!tx_idle()) begin
      fail("rx clocks realigned while a MAC was sending");
    end
    base = ($floor($realtime / RX_PERIOD) + 3) * RX_PERIOD;
    common = random_range(0, 2559) / 1000.0;
    for (int k = 0; k < 4; k++) begin
      rx_phase[k] = lock_step ? common : random_range(0, 2559) / 1000.0;
      rx_realign[k] = base + rx_phase[k];
    end
    for (int k = 0; k < 4; k++) begin
      while (rx_realign[k] >= 0.0) begin
        #1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      wait_rx_cycles(k, 4);
    end
  endtask

  function automatic string port_list(bit [3:0] ports);
    string text;
    int count;
    text = "";
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (ports[k]) begin
        count++;
        if (count == $countones(ports)) begin
          text = {text, count == 1 ? "" : " and ", $sformatf("%0d", k)};
        end else begin
          text = {text, count == 1 ? "" : ", ", $sformatf("%0d", k)};
        end
      end
    end
    return text;
  endfunction

  // Back-to-back frames of one length on the given ports, then every frame delivered and the host
  // stream quiet
  task automatic lossless_frames(input int length, input int count, input bit [3:0] ports = 4'hF);
    realtime duration;
    duration = count * RX_PERIOD * ((length + 31) / 32);
    $display("rxb_tb: %0.3f ns: %0d back-to-back %0d-byte frames a port (%0.3f us)%s, rx phases%s ns", $realtime,
             count, length, duration / 1000.0, ports == 4'hF ? "" : {" on ports ", port_list(ports)}, phase_text());
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (ports[k]) begin
          void'(send_new(k, length));
        end
      end
    end
    wait_tx_idle(2.0 * duration + 1000.0);
    drain(LOSSLESS_LIMIT);
  endtask

  // The same for at least the given time
  task automatic lossless_part(input int length, input realtime duration, input bit [3:0] ports = 4'hF);
    lossless_frames(length, int'($ceil(duration / (RX_PERIOD * ((length + 31) / 32)))), ports);
  endtask

  task automatic lossless_check();
    int lossless_counters [3] = '{C_DROP_NOBUF, C_DROP_SHORT, C_OVERFLOW};
    longint value;
    foreach (lossless_counters[i]) begin
      for (int k = 0; k < 4; k++) begin
        read_counter(k, lossless_counters[i], value);
        if (value != 0) begin
          fail($sformatf("port %0d: %s reads %0d, expected 0", k, counter_name(lossless_counters[i]), value));
        end
      end
    end
    check_counters(4'hF);
    expect_free_cells(IDLE_FREE);
  endtask

  // A port that stops delivering shows no gap in its order, so a frame overdue under lossless traffic
  // fails the run while the traffic still runs
  initial begin : delivery_monitor
    rxb_frame frame;
    wait (setup_done);
    forever begin
      #100;
      if (delivery_limit > 0.0) begin
        for (int k = 0; k < 4; k++) begin
          if (exp_q[k].size() != 0) begin
            frame = exp_q[k][0];
            if (frame.ended && frame.fate == FATE_STORE && !frame.may_vanish() &&
                $realtime - frame.end_launch > delivery_limit) begin
              fail($sformatf("port %0d: %s not delivered within %0.0f ns of its last beat", k, frame.describe(),
                             delivery_limit));
            end
          end
        end
      end
    end
  end

  task automatic test_lossless_a();
    expect_read(12'h004, 32'h0000_000F);
    expect_read(12'h008, 32'd1518);
    delivery_limit = LOSSLESS_LIMIT;
    lossless_part(93, 100000.0);
    lossless_check();
  endtask

  task automatic test_lossless_b();
    delivery_limit = LOSSLESS_LIMIT;
    realign_rx(1'b1);
    lossless_part(64, 10000.0);
    lossless_part(93, 30000.0);
    lossless_check();
  endtask

  task automatic jumbo_part();
    set_config(4'hF, 9600);
    delivery_limit = LOSSLESS_LIMIT;
    lossless_part(9600, 4000.0);
  endtask

  task automatic test_lossless_c();
    jumbo_part();
    lossless_part(65, 25000.0);
    lossless_check();
  endtask

  task automatic test_lossless_d();
    jumbo_part();
    realign_rx(1'b1);
    lossless_part(64, 80000.0);
    lossless_check();
  endtask

  // Jumbo frames on some ports only reorder the free list before the short frames on all four
  function automatic bit [3:0] port_pair(int pick);
    bit [3:0] pairs [6] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
    return pairs[pick];
  endfunction

  task automatic jumbo_then_short(input bit [3:0] ports, input int frames, input int length);
    set_config(4'hF, 9600);
    delivery_limit = LOSSLESS_LIMIT;
    lossless_frames(9600, frames, ports);
    set_config(4'hF, 1518);
    lossless_part(length, 40000.0);
    lossless_check();
  endtask

  task automatic test_lossless_e();
    bit [3:0] ports;
    int frames;
    int length;
    ports = port_pair(random_range(0, 5));
    frames = random_range(7, 14);
    length = random_range(81, 96);
    jumbo_then_short(ports, frames, length);
  endtask

  task automatic test_lossless_f();
    set_config(4'hF, 9600);
    delivery_limit = LOSSLESS_LIMIT;
    realign_rx(1'b1);
    lossless_frames(9600, 10, 4'b1001);
    lossless_part(64, 80000.0);
    lossless_check();
  endtask

  task automatic test_lossless_g();
    bit [3:0] ports;
    int frames;
    int length;
    ports = 4'hF & ~(4'b1 << random_range(0, 3));
    frames = random_range(5, 6);
    length = random_range(0, 1) == 1 ? 94 : 85;
    jumbo_then_short(ports, frames, length);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin : watchdog
    wait (setup_done);
    #200000;
    fail("watchdog: the run did not finish in 200 us of simulated time");
  end

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "latency": test_latency();
      "mixed": test_mixed();
      "exhaust": test_exhaust();
      "queue_full": test_queue_full();
      "ready": test_ready();
      "apb": test_apb();
      "apb_reset_read": test_apb_reset_read();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "overflow": test_overflow();
      "collide": test_collide();
      "lossless_a": test_lossless_a();
      "lossless_b": test_lossless_b();
      "lossless_c": test_lossless_c();
      "lossless_d": test_lossless_d();
      "lossless_e": test_lossless_e();
      "lossless_f": test_lossless_f();
      "lossless_g": test_lossless_g();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin : main
    real period;
    string next_test;
    for (int k = 0; k < 4; k++) begin
      rx_rst_n[k] = 1'b0;
      mac_valid[k] = 1'b0;
      mac_start[k] = 1'b0;
      mac_end[k] = 1'b0;
      mac_bytes[k] = 6'd0;
      mac_error[k] = 1'b0;
      mac_data[k] = '0;
      current[k] = null;
      counts[k] = new();
      cfg_enable[k] = 1'b1;
      rx_period[k] = RX_PERIOD;
      rx_realign[k] = -1.0;
      rx_cycle[k] = 0;
      start_block[k] = 0;
      port_delivered[k] = 0;
      idle_count[k] = 0;
      beat_index[k] = 0;
      hole_left[k] = 0;
      open_frame[k] = 1'b0;
      got_beats[k] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    core_phase = random_range(0, 888) / 1000.0;
    pclk_phase = random_range(0, 9999) / 1000.0;
    for (int k = 0; k < 4; k++) begin
      rx_phase[k] = (test_name == "collide") ? 0.3 : random_range(0, 2559) / 1000.0;
    end
    $display("rxb_tb: test %s, seed %0d, core period %0.4f ns, %0d banks", test_name, seed, core_period, NUM_BANKS);
    setup_done = 1'b1;

    initial_reset();
    run_test();
    if ($value$plusargs("then=%s", next_test)) begin
      test_name = next_test;
      $display("rxb_tb: then test %s", test_name);
      run_test();
    end
    $display("rxb_tb: %0d frames sent, %0d delivered, %0d aborted, %0d host beats, %0.0f ns simulated",
             frames_sent, frames_delivered, frames_aborted_seen, beats_taken, $realtime);
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
