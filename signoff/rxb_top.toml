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
