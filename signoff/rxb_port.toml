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
name = ["core_rst_n", "cell_desc_free", "fp_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["cell_stage_free"]
modes = ["func"]
input_ns = [0.0, 0.7]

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_pointer_sync.d[*]_reg"]
to = ["u_fifo.u_write_pointer_sync.stage[*]_reg"]
reason = "Two-flop synchronizer on the Gray-coded write pointer into core_clk. The core side reads an entry only after its write pointer has crossed. Synthesis names the write_gray flops after the synchronizer input that they drive."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray[*]_reg", "u_fifo.read_binary[4]_reg"]
to = ["u_fifo.u_read_pointer_sync.stage[*]_reg"]
reason = "Two-flop synchronizer on the Gray-coded read pointer back into rx_clk for the full flag. Gray bit 4 equals binary bit 4, so synthesis keeps one flop for both."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_value[*]_reg"]
reason = "Qualified FIFO words. An entry is written on rx_clk and read on core_clk through the one-hot read select, and only once the synchronized write pointer shows it written, so it is steady while it is read."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage_n_reg", "u_rx_reset_sync.sync_n_reg"]
modes = ["func"]
reason = "Reset synchronizer. rx_rst_n is asserted asynchronously and released on rx_clk two edges later, and only the synchronizer's own two flops take the raw pin."

[[crossing]]
scheme = "reset"
from = ["core_reset_reg", "rx_reset_reg"]
to = ["u_fifo.u_core_reset_sync.stage_reg", "u_fifo.u_rx_reset_sync.stage_reg"]
modes = ["func"]
reason = "Two-flop synchronizers on each side's registered reset, so each side of the FIFO is flushed while the other is in reset. The core side then stays flushed for eight more cycles, until the zeroed write pointer has crossed."

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "Reset bypass in shift mode. test_mode passes rx_rst_n around its synchronizer, and the pin still clears the synchronizer's own flops. The tester holds it inactive while the chains shift, so it is static in that mode."
