// Frame-level reference model of Filigree-RXB, used by the testbench scoreboard
`timescale 1ns/1ps
package rxb_ref_pkg;

  // frame status codes
  localparam int ST_OK = 0;
  localparam int ST_CRC = 1;
  localparam int ST_MAC = 2;
  localparam int ST_OVERSIZE = 3;
  localparam int ST_OVERFLOW = 4;
  localparam int ST_RESET = 5;
  localparam int ST_NOBUF = 6;
  localparam int ST_PROTOCOL = 7;

  // event counter index
  localparam int C_STORED = 0;
  localparam int C_ABORTED = 1;
  localparam int C_DROP_SHORT = 2;
  localparam int C_DROP_NOBUF = 3;
  localparam int C_OVERFLOW = 4;
  localparam int C_CRC_ERR = 5;
  localparam int C_HOST_FRAMES = 6;
  localparam int C_OVERSIZE = 7;

  // predicted fate at the builder
  localparam int FATE_STORE = 0;
  localparam int FATE_DROP_SHORT = 1;
  localparam int FATE_DROP_NOBUF = 2;

  localparam logic [31:0] ID_VALUE = 32'h5258_4201;
  localparam int IDLE_FREE_CELLS = 992;
  localparam int QUEUE_DEPTH = 32;

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_CRC: return "CRC";
      ST_MAC: return "MAC";
      ST_OVERSIZE: return "OVERSIZE";
      ST_OVERFLOW: return "OVERFLOW";
      ST_RESET: return "RESET";
      ST_NOBUF: return "NOBUF";
      ST_PROTOCOL: return "PROTOCOL";
      default: return "?";
    endcase
  endfunction

  // CRC-32 of IEEE 802.3, reflected, initial value all ones, no final inversion
  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] value);
    bit [31:0] c;
    c = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return c;
  endfunction

  function automatic bit [31:0] crc32_register(const ref bit [7:0] data[$], input int length);
    bit [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      c = crc32_update(c, data[i]);
    end
    return c;
  endfunction

  // The register over a good frame, FCS included, ends at the residue
  function automatic bit crc_passes(const ref bit [7:0] data[$]);
    return crc32_register(data, data.size()) == 32'hDEBB_20E3;
  endfunction

  function automatic void append_fcs(ref bit [7:0] data[$]);
    bit [31:0] fcs;
    fcs = ~crc32_register(data, data.size());
    for (int i = 0; i < 4; i++) begin
      data.push_back(fcs[8*i +: 8]);
    end
  endfunction

  // Lower and upper bound of each event counter of one port
  class rxb_counts;
    longint lo[8];
    longint hi[8];
    longint drops_lo;
    longint drops_hi;

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 8; c++) begin
        lo[c] = 0;
        hi[c] = 0;
      end
      drops_lo = 0;
      drops_hi = 0;
    endfunction

    function void add(int c);
      lo[c]++;
      hi[c]++;
      if (c == C_DROP_SHORT || c == C_DROP_NOBUF) begin
        drops_lo++;
        drops_hi++;
      end
    endfunction

    function void maybe(int c);
      hi[c]++;
    endfunction
  endclass

  // One MAC frame: what is driven, what the specification predicts, and which timing-dependent
  // outcomes the test allows for it.
  class rxb_frame;
    int id;
    int port;
    bit [7:0] data[$];
    bit mac_error;
    bit open_end;
    bit stray;
    bit ghost;
    bit bypass_block;
    int gap_before;
    longint start_cycle;
    int mid_gap_at;
    int mid_gap;
    bit junk_fields;
    int end_code;

    int status;
    int fate;
    int stored_len;
    bit crc_bad;
    bit predicted;

    bit may_nobuf_drop;
    bit may_nobuf_cut;
    bit may_overflow;
    bit may_reset;
    bit optional;
    bit void_frame;

    bit started;
    bit ended;
    realtime start_launch;
    realtime end_launch;

    function new(int id_value, int port_value);
      id = id_value;
      port = port_value;
      end_code = -1;
      start_cycle = -1;
      mid_gap_at = -1;
    endfunction

    function int wire_length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + 31) / 32;
    endfunction

    function bit may_vanish();
      return may_nobuf_drop || may_overflow || may_reset || optional || ghost;
    endfunction

    function string describe();
      return $sformatf("frame %0d port %0d len %0d predicted %s%s", id, port, data.size(),
                       fate == FATE_STORE ? status_name(status) :
                       fate == FATE_DROP_SHORT ? "DROP_SHORT" : "DROP_NOBUF",
                       !started ? " (never started)" : !ended ? " (not ended)" :
                       $sformatf(" (sent %0.1f to %0.1f ns)", start_launch, end_launch));
    endfunction

    // Fate of the frame at the builder from its bytes and the settings sampled at its start
    function void predict(bit enable, int max_len);
      int length;
      length = data.size();
      crc_bad = open_end ? 1'b0 : !crc_passes(data);
      predicted = 1'b1;
      if (!enable) begin
        fate = FATE_DROP_NOBUF;
        status = ST_OK;
        stored_len = 0;
        return;
      end
      if (length > max_len) begin
        status = ST_OVERSIZE;
        stored_len = max_len;
      end else if (open_end) begin
        status = ST_PROTOCOL;
        stored_len = length;
      end else if (mac_error) begin
        status = ST_MAC;
        stored_len = length;
      end else if (crc_bad) begin
        status = ST_CRC;
        stored_len = length;
      end else begin
        status = ST_OK;
        stored_len = length;
      end
      if (length <= 64 && (status != ST_OK || length < 64)) begin
        fate = FATE_DROP_SHORT;
      end else begin
        fate = FATE_STORE;
      end
    endfunction

    // Counters of a frame that never reached the host
    function void count_drop(rxb_counts counts);
      bit counted;
      if (ghost || void_frame) begin
        return;
      end
      counted = !(may_overflow || may_reset || optional);
      if (fate == FATE_DROP_NOBUF) begin
        if (counted && !may_nobuf_drop) begin
          counts.add(C_DROP_NOBUF);
        end else begin
          counts.maybe(C_DROP_NOBUF);
          counts.drops_hi++;
          if (counted) begin
            counts.drops_lo++;
          end
        end
      end else if (fate == FATE_DROP_SHORT && counted && !may_nobuf_drop) begin
        counts.add(C_DROP_SHORT);
        if (status == ST_CRC && data.size() >= 64) begin
          counts.add(C_CRC_ERR);
        end
      end else begin
        counts.maybe(C_DROP_SHORT);
        counts.maybe(C_DROP_NOBUF);
        counts.drops_hi++;
        if (counted) begin
          counts.drops_lo++;
        end
        if (crc_bad) begin
          counts.maybe(C_CRC_ERR);
        end
      end
      if (may_overflow) begin
        counts.maybe(C_OVERFLOW);
      end
    endfunction

    // Checks one delivered frame against this one; returns an empty string when it is allowed
    function string match(const ref bit [7:0] got[$], input int beat_count, input int last_bytes,
                          input int got_status);
      int length;
      int limit;
      length = got.size();
      if (fate != FATE_STORE) begin
        return "a dropped frame was delivered";
      end

      if (got_status == status) begin
        if (status != ST_OK && beat_count == 1 && last_bytes == 64) begin
          return compare(got, 64);
        end
        if (length != stored_len) begin
          return $sformatf("%0d bytes delivered, %0d expected", length, stored_len);
        end
        // A frame cut or closed right after a full cell may end with a beat of 0 bytes
        if (beat_count != (stored_len + 63) / 64 &&
            !(status != ST_OK && stored_len % 64 == 0 && last_bytes == 0 && beat_count == stored_len / 64 + 1)) begin
          return $sformatf("%0d beats delivered, %0d expected", beat_count, (stored_len + 63) / 64);
        end
        return compare(got, length);
      end

      if (got_status == ST_NOBUF && may_nobuf_cut) begin
        if (length % 64 != 0 || length < 64 || length >= stored_len) begin
          return $sformatf("NOBUF cut after %0d bytes of %0d", length, stored_len);
        end
        if (last_bytes != 64) begin
          return $sformatf("NOBUF last beat holds %0d bytes", last_bytes);
        end
        return compare(got, length);
      end

      if ((got_status == ST_OVERFLOW && may_overflow) || (got_status == ST_RESET && may_reset)) begin
        limit = stored_len < data.size() ? stored_len : data.size() - 1;
        if (length % 32 != 0 || length < 64 || length > limit) begin
          return $sformatf("%s close after %0d bytes of %0d", status_name(got_status), length,
                           data.size());
        end
        return compare(got, length);
      end

      return $sformatf("status %s delivered, %s expected", status_name(got_status), status_name(status));
    endfunction

    function string compare(const ref bit [7:0] got[$], input int length);
      if (got.size() < length) begin
        return $sformatf("%0d bytes delivered, %0d compared", got.size(), length);
      end
      for (int i = 0; i < length; i++) begin
        if (got[i] !== data[i]) begin
          return $sformatf("byte %0d is %02h, expected %02h", i, got[i], data[i]);
        end
      end
      return "";
    endfunction

    // Counters of a frame that reached the host with this status
    function void count_delivered(rxb_counts counts, int got_status);
      counts.add(C_STORED);
      counts.add(C_HOST_FRAMES);
      if (got_status != ST_OK) begin
        counts.add(C_ABORTED);
      end
      if (got_status == ST_CRC) begin
        counts.add(C_CRC_ERR);
      end
      if (got_status == ST_OVERSIZE) begin
        counts.add(C_OVERSIZE);
      end
      if (got_status == ST_OVERFLOW) begin
        counts.add(C_OVERFLOW);
      end
    endfunction
  endclass

endpackage
