include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"
patience = 2

[files]
synth = "build/rxb_port/1_synth.v"
odb = "build/rxb_port/6_final.odb"
gds = "build/rxb_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_port.shift.sdc"]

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

# Port budgets of the partition, derived from the top's in the design plan (Partition port budgets)
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["core_rst_n", "cell_stage_free", "cell_desc_free", "fp_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["cell_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports in functional mode: half of the core period, the shortest chain clock's half, as the SDC gives them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4444]
