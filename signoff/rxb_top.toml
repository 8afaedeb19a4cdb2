include = "signoff/rxb_top.limits.toml"
design = "designs/rxb_top.json"
patience = 4

[files]
synth = "build/rxb_top/1_synth.v"
odb = "build/rxb_top/6_final.odb"
gds = "build/rxb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the chains after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro/fakeregfile_32x46.sv"]

[[macro]]
name = "rxb_port"
lef = "build/rxb_port/rxb_port.lef"
gds = "build/rxb_port/6_final.gds"
lib = { slow = "build/rxb_port/rxb_port_ss.lib", fast = "build/rxb_port/rxb_port_ff.lib", typical = "build/rxb_port/rxb_port_tt.lib" }
report = "build/signoff/rxb_port/report.json"

# Scan ports in functional mode: half of the core period, the shortest chain clock's half, as the SDC gives them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4444]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req_reg", "u_apb.counter_req_reg"]
to = ["u_apb.u_cfg_req_sync.stage_reg", "u_apb.u_counter_req_sync.stage_reg"]
reason = "Two-flop synchronizers on the settings and counter request toggles from pclk into core_clk. The APB side toggles again only after the acknowledge has returned."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_seen_reg", "u_apb.counter_seen_reg"]
to = ["u_apb.u_cfg_ack_sync.stage_reg", "u_apb.u_counter_ack_sync.stage_reg"]
reason = "Two-flop synchronizers on the acknowledges back into pclk. Each is the core side's seen copy of its request toggle."

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_enable[*]_reg", "u_apb.hold_max_len[*]_reg"]
to = ["cfg_enable[*]_reg", "cfg_max_len[*]_reg"]
reason = "Qualified by the synchronized settings toggle. The hold registers are loaded on pclk with the toggle and stay steady until it is acknowledged, and core_clk loads them only in the cycle in which the synchronized toggle differs from its seen copy."

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_index[*]_reg", "u_apb.hold_clear_reg", "u_apb.hold_free_reg"]
to = ["u_apb.counts[*]_reg", "u_apb.response[*]_reg"]
reason = "Qualified by the synchronized counter toggle. The held index, clear and FREE_CELLS select are loaded on pclk with the toggle and stay steady until it is acknowledged, and core_clk uses them only in the serve cycle."

[[crossing]]
scheme = "qualified"
from = ["u_apb.response[*]_reg"]
to = ["u_apb.counter_data[*]_reg"]
reason = "Qualified by the synchronized acknowledge. The core side loads the response in the serve cycle and holds it until the next request, and pclk captures it only once the acknowledge has returned."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage_n_reg", "u_reset.u_core_sync.sync_n_reg"]
modes = ["func"]
reason = "Reset synchronizer. core_rst_n is asserted asynchronously and released on core_clk two edges later, then pipelined to the partitions and the top's units."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_pclk_sync.stage_n_reg", "u_reset.u_core_pclk_sync.sync_n_reg"]
modes = ["func"]
reason = "Reset synchronizer on pclk for the core reset, so the APB side stops launching requests as soon as the pin is asserted."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_presetn_sync.stage_n_reg", "u_reset.u_presetn_sync.sync_n_reg"]
modes = ["func"]
reason = "Reset synchronizer. presetn is asserted asynchronously and released on pclk two edges later."

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
modes = ["func"]
reason = "Reset synchronizer inside each partition. Each rx reset goes straight to its partition, whose own reset_sync releases it on that port's rx clock. The partition's run lists and checks that synchronizer, which this level sees only as a hardened block."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn", "rx_rst_n*"]
modes = ["shift"]
reason = "Reset bypass in shift mode. test_mode passes every reset pin around its synchronizer, and the pins still clear the synchronizers' own flops. The tester holds them inactive while the chains shift, so they are static in that mode."
