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

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro/fakeregfile_32x46.sv"]
