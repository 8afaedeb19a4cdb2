# Filigree-RXB

Filigree-RXB is the cut-through receive store of a 4x100GbE NIC, built on ASAP7 for a 1.125 GHz core clock. Four
MAC ports each stream 256-bit beats on their own 390.625 MHz rx clock. The block checks each frame's length and
CRC, moves the beats into the core clock, packs them into 64-byte cells in a shared 64 KB buffer of 16 SRAM
macros, keeps each frame as a linked chain of cells, and delivers the frames to the host as a 512-bit stream, one
cell a beat, tagged with the port and closed by the frame's status. It has two levels: the port partition
`rxb_port`, hardened once and placed four times, and the top `rxb_top` with 24 SRAM macros.

![rxb_top after routing](runs/rxb_top_final.png)

*The final top of the current RTL, release run 10 (`rel10_final`, RTL of `750e9b9`): the four partitions
(hatched) in a row on the south edge, the staging band above them, the eight bank tiles and the west column of
register files (hatched), and the host band at the north edge; fill covers the standard cells. The placement
picture `runs/rxb_top_place.png` and the route-guide demand `runs/rxb_top_congestion.png` are of `top_grt_14`, an
earlier RTL.*

## Status

**The partition is signed off.** `signoff run signoff/rxb_port.toml` gives SIGNOFF PASS on `port_final_7` (28
checks passed), which release run 10 built again from a clean checkout with the same figures.

**The top is laid out on the current RTL and is not signed off.** Release run 10 built it from a clean checkout
on the flow of `9334803` (`rel10_final`). Its final netlist matches the RTL (`rtl` and `equiv` pass), DRC, LVS,
routing, IR, crossings, the bench, mutants and coverage pass, and every scheduled group is within 3 ps of plan.
The sign-off command gives SIGNOFF OPEN with 27 checks passed and `slack` and `electrical` open: setup at SS misses by 32.0 ps on 985 endpoints, hold
by 14.5 ps at SS on two endpoints (first a scan link), and 12 pins are over the slew limit at SS. Among the project's own checks the core clock skew
reads 100.9 ps against 100 ps. Each miss stands in `signoff/pending` and in the table below. No ECO round or
routed hold repair ran on this top.

Figures in the table are those of `rel10_final` and `port_final_7` (release run 10, sign-off on `aed5b18`,
`runs/release_10.rst`) and bench figures those of `750e9b9`, unless a row names another run. CI passed 14 of 14
on `0dfc576`, `9334803`, `aed5b18` and `272613d`.

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| sign-off, `rxb_port` | SIGNOFF PASS | SIGNOFF PASS (28 checks passed) | `port_final_7`, again in release run 10 |
| sign-off, `rxb_top`, whole run | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed: `slack` and `electrical` open, every other check passes (DRC, LVS, routing, RTL and equivalence, gate simulation, IR, crossings, clocks, mutants, coverage and the rest) | `rel10_final` (`9334803`) |
| throughput, four ports of back-to-back 64-byte frames | at least 399 Gb/s | 400.0 Gb/s | bench `workload`, seed 1 (`750e9b9`) |
| frames lost in that workload | 0 | 0 | bench `workload` (`750e9b9`) |
| frames lost after earlier traffic, four ports back to back (`lossless_a` to `_d` at 8 banks; `lossless_e` to `_g` at 8, 9 and 10 banks) | 0 | 0 in all 162 runs of `scripts/lossless.sh` (release run 10) and in seeds 17 to 100 of `lossless_g` at 8 banks | bench (`750e9b9`), `runs/lossless_2.rst` |
| cut-through latency, first beat in to first beat out | at most 18.35 ns | 18.197 ns | bench `latency`, seed 1 (`750e9b9`) |
| counter read against a core reset | 0 or the value served, never a mix | proved on `top_apb` (abc pdr); bench run `apb_reset_read` passes | `make formal` (`96c811c`) |
| lossless frame sizes at 8 to 10 banks, whatever traffic ran before | every length | 64 to 200 bytes and 1,518 at 8, 9 and 10 banks with `W` = 7, from reset and after 9,600-byte frames on any set of ports (13,924 runs); rx FIFO peak 12 of 16 at eight banks | cycle model (`99691ed`), `runs/cycle_model.rst` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | `port_final_7`, `rel10_final` |
| partition setup at SS / hold at FF | met | +16.5 ps / +7.8 ps, both modes | `port_final_7` |
| top setup at SS / hold, routed and extracted | met | setup -32.0 ps on 985 endpoints (`u_port3`'s cell outputs into the staging `entry_data` registers); hold -14.5 ps at SS on 2 and -11.3 ps at FF on 17 (the scan link from `u_cell_stage.status[2][0]` into `entry_data[1007]`, then the order-queue macro's inputs at -6.0 ps) | `rel10_final` |
| flat setup and hold at SS and FF, both modes, every partition inside | met | setup at SS -24.7 ps on 668 endpoints (func; `host_ready` into the host data registers; shift met); hold at SS -14.5 ps on 2 and at FF -11.3 ps on 17, both modes, as through the views; setup at FF met | `scripts/flat_sta.tcl` on `rel10_final` and `port_final_7` |
| `core_clk` insertion, every sink, flat | at most 600 ps | 382.2 to 546.5 ps over 12,384 sinks, mean 495.4 ps | `metrics/clocks` on `rel10_final` |
| `core_clk` skew apart from the schedule | at most 100 ps | 100.9 ps at SS at the top and flat (`lane_select[23]` to `u_bank_sched.write_pick[54]`), 70.4 ps at FF; partition 10.5 ps | `metrics/clocks` on `rel10_final` |
| `rx_clk` insertion and skew, flat | 350 ps, 80 ps | 260.3 ps, 25.7 ps | `metrics/clocks` on `rel10_final` |
| scheduled offsets, within 15 ps of plan at SS, routed | 15 ps | 14 of 14 groups, every pin within 3.0 ps | `metrics/schedule_table` on `rel10_final`, `doc/clock_schedule.rst` |
| partition flops from the port, flat | 550 ps (the partition's share with 50 ps in hand) | 504.6 to 506.0 ps; pins 404.4 to 407.1 ps | `metrics/clocks` on `rel10_final` |
| port-register skew of the top | the command's figure | passes | `rel10_final` |
| data slew at SS | at most 320 ps | 12 pins over, worst 329.8 ps (`_80641_/A1`); 20 at FF, worst 340.8 ps | `rel10_final` |
| global route overflow of the top | 0 | 0 | release run 10 |
| staging band, busiest cut, route guides over tracks | about 80% a row | 2,004 of 2,731 (73%) | `top_grt_14`, `runs/grt_top_4.rst` |
| top detailed route, DRC and antenna violations | 0 | 0 and 0 (1 h 59 min at 12 threads); the command's DRC, LVS and routing checks pass | `rel10_final` |
| hold-buffer area | under 8% partition, 10% top | 2.33% partition; 6.46% top (9,107 buffers, 663.9 um2) | `doc/hold_buffers_table.rst` (`rel10_final`, `port_final_7`) |
| SLVT share | at most 28% | 12.7% partition, 15.7% top | `port_final_7`, `rel10_final` |
| static IR drop, partition | 1% (its share of 3%) | passes | `port_final_7` |
| static IR drop, top | 2% (its share) | passes | `rel10_final` |
| cells at synthesis | the size corrected from the first count | 57,367 at the top (limit 147,000), 18,577 a partition | release run 10 |
| scan chains, shifted through | every chain of both levels | the partition's 2 and the top's 12 on their final netlists | `scan_shift.sh` on `port_final_7`, `rel10_final` |
| untimed clock pins in shift mode | 0 | 0 at both levels and flat | `metrics/clocks` |
| control outputs known after reset, four-state | all | all, on RTL and synthesized netlists | `make xcheck` (release run 10) |
| link protocol models | pass, and fail without each hazard rule | see `doc/protocol.rst` | `make model` |

### Release runs

Release 1.0 needs one `make THREADS=12 signoff` from a clean clone that signs off. Each run so far found faults
of the flow or the design that were fixed after it. Release run 10 built both levels from a clean checkout in one
session and gave the figures of the table above; each record says at which commits a run was resumed.

| run | commit | reached | top at its last stage | record |
| --- | --- | --- | --- | --- |
| 1 | `3e54cf9` | ECO round 3, stopped | -127.6 ps after round 2, hold -8.8 ps | `runs/release_1.rst` |
| 2 | `d7cbf3d` | detailed route, stopped | -95.8 ps after repair at global route | `runs/release_2.rst` |
| 3 | `a286062` | ECO round 3, stopped | -136.1 ps after round 2, hold +1.9 ps | `runs/release_2.rst` |
| 4 | `d1bd410` to `21fcdce` | final stage, stopped | -83.8 ps after the Vt swaps, hold -43.2 ps | `runs/release_4.rst` |
| 5 | `0031c21` to `f1dd7c9` | sign-off | -121.0 ps on 19 endpoints, hold +0.7 ps; SIGNOFF FAIL | `runs/release_5.rst` |
| 6 | `db9ed20` to `317087a` | ECO round 3's reroute; folder lost with the machine | -101.1 ps after round 2, hold -2.0 ps | `runs/release_6.rst` |
| 7 | `f1492e3` to `ef785ec` | partition SIGNOFF PASS; top SIGNOFF FAIL without the ECO rounds (`rel7_final`) | -31.9 ps on 393 endpoints, hold -1.3 ps at FF and -9.3 ps at SS | `runs/release_7.rst` |
| 8 | `c2bc36b` (top; partition of run 7) | top's global route | -52.6 ps after repair at global route, hold -0.8 ps | `runs/release_8.rst` |
| 9 | RTL of `750e9b9`, flow of `2aa56ef` to the clock tree, then `f042c40` (top; partition of run 7) | top's detailed route, fourth iteration; folder lost with the machine | -33.5 ps after repair at global route, hold met, groups within 8.1 ps of plan | `runs/release_9.rst` |
| 10 | `16654ac` (partition), `0dfc576` to `9334803` (top), views and sign-off on `aed5b18` | partition SIGNOFF PASS; top SIGNOFF OPEN (`rel10_final`) | -32.0 ps on 985 endpoints, hold -14.5 ps at SS and -11.3 ps at FF; every group within 3 ps of plan | `runs/release_10.rst` |

Figures marked as estimates rest on placement parasitics or on the typical-only SRAM timing views. The run table
is `runs/runs.csv` and the sign-off figures `runs/signoff.csv`. The top is built without the routed ECO rounds
(`TOP_ECO_ROUNDS=0`, the default). The rounds (`flow/eco_route.tcl`, `flow/eco_reroute.tcl`
and `flow/clock_eco.tcl`) stay in the tree outside the default build and CI; `make TOP_ECO_ROUNDS=3` runs them, and
they last ran to their end in release run 5 at `f1dd7c9` (`runs/eco_top_1.rst`).

Closed: the trial netlist, the plan's reviews, the first full pass of both levels, the partition's sign-off, the
project's own sign-off scripts and `make signoff`, the hand-off views and their read-back check, the RTL freeze,
and on the top of the current RTL its layout, its equivalence to the RTL, the clock slew, the port-register skew
and the clock schedule.

Open (the rows of `signoff/pending` are named first):

- `rxb_top:slack`, `metrics/flat`: setup at SS misses by 32.0 ps on 985 endpoints, `u_port3`'s cell outputs into
  the staging registers (flat timing -24.7 ps on 668, `host_ready` into the host data registers), and hold by
  14.5 ps at SS and 11.3 ps at FF, first on one scan link into `entry_data[1007]`. No repair ran on the
  extracted wires; the hold repair of the partition's routed stage (`flow/hold_eco.tcl`) has no top stage yet.
- `rxb_top:electrical`: 12 pins over the 320 ps slew limit at SS, at most 329.8 ps.
- `metrics/clocks`, `metrics/schedule_table`: the core clock skew over the top's registers reads 100.9 ps at SS
  against 100 ps (`lane_select[23]` to `u_bank_sched.write_pick[54]`); the schedule itself passes.
- The scheduled groups' delays rest on one long trunk net, so a fresh global route moved them by up to 30 ps
  (release run 10); the Vt trim on the routed top brings them back within 3 ps, but only as far as its delay
  buffers reach (about 2.3 ps a buffer). Shorter trunk segments each behind its own buffer were not tried.
- The view writer stopped on the top's APB paths, whose combinational arcs change with the input transition; it
  now joins them into tables over input transition and load (`flow/abstract.tcl`). `make handoff` read them back
  with the rest of the hand-off (109 items passed); no block reads them yet.
- The chain follow into the read request carries the eight-bank start bank's XOR (design review L6); on
  `rel10_final` it reads -21.5 ps at SS into `rd_banks[6]` (flow timing with the SS view alone), and the read
  request `rd_start` meets by 9.3 ps. Carrying the next cell's start bank in the link entry would take the XOR off
  that path, which changes the plan's link entry and needs its review.
- Detailed route of the top takes about 2 hours at 12 threads (31 GB), with about 51,000 violations after its
  first iteration, mostly end-of-line keep-outs on M2.
- The register leaves of the write picks and bank rows come 10 to 23 ps after the mean on routed wires, and the
  ECO's leaf move finds no tree buffer within its limits there.
- The scan reorder splits one walk over all leaves into equal chains, so a chain may begin far from its scan input,
  behind buffers placed for the old first flop.
- At 9 and 10 banks the start bank's division and reduction by N take 1.5 to 1.8 ns at SS mapped alone (design
  review, L5), so only eight banks can meet the core clock; the bench and the model cover 9 and 10 banks in
  function only.
- The lossless sizes after traffic other than 9,600-byte frames on some ports rest on the cycle model, and the
  bench changes length only after a quiet host stream. A free list whose order is built skewed by hand still loses
  frames in the model (`runs/cycle_model.rst`). Pointers N - 1 or N + 1 apart share a start bank in up to 27% of
  pairs at 9 and 10 banks (11% for an even spread), with no loss seen.
- `make lossless` takes about 20 minutes, so it runs in `make signoff` and not in CI.
- A CI run counts a time-out as a failure; `formal_selftest` once failed by its 300 s limit beside a layout run.
- Some mutants survive because nothing at the pins shows them (`tb/README.rst`).

## RTL freeze

The RTL is frozen at commit `120cc38`. From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. Six changes came after it: constant part selects in `top_cell_stage`
(the gate simulation of the synthesized top failed every bench run), the counter response held through a core
reset (`96c811c`, a finding, with a proof that fails on the frozen RTL), the crossbar buses built from taps
(`33dc088`, from the congestion report `runs/grt_top_3.rst`; the logic is unchanged), and the host data register's
select split so that `host_ready` passes one gate (`3e54cf9`, from the setup report of `top_signoff_6`; proved
equal to the old module), and, from release run 5's sign-off report, the scan entry flops and an enable cell beside
each staging register's clock gate. The bench runs `lossless_a` to `lossless_d` (`8df1c46`) then failed, and
`6ad39be`, `f1492e3` and `a34e514` changed the function for them: the staging credit leaves the top without a flop and is
spent on arrival, the start bank at eight banks took the pointer's octal digits, and `W` is 7. The bench runs
`lossless_e` to `lossless_g` then failed at 8, 9 and 10 banks, and `750e9b9` scrambled the row group into the
start bank at every bank count (design plan, Cell placement).

## Layout of the repository

| folder | holds |
| --- | --- |
| `doc/` | the design plan, the interface specification, the review table, the link protocol models' findings, integration notes |
| `rtl/` | SystemVerilog: `lib/` (synchronizers, reset synchronizer, clock gate), `macro/` (our models of the kit macros), `port/` (the partition), `top/` (the top and the macro wrappers) |
| `tb/`, `model/ref/` | the self-checking testbench and its frame-level reference model |
| `model/murphi/`, `model/bank_sched/` | the Murphi models of the link protocol and the cycle model of the bank schedule |
| `constraints/` | SDC of each level, `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts, one a stage, with a settings file a level |
| `scripts/` | the own sign-off checks (scan shift, four-state, clocks and the schedule table, hold buffers and Vt, flat timing, floorplan), the hand-off and its read-back check, CI, `make signoff` and the pictures |
| `signoff/`, `designs/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the committed picture |
| `tests/cases/`, `tests/formal/` | inputs the project wrote for its tests, and the proof of the counter response crossing |

## Building

Tools: the `signoff` command (required: it is the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus, SBY with yosys-abc, KLayout's Python module, the ASAP7 platform under `$FLOW_HOME`,
and for `make model` the Debian package rumur.

    make port-final port-abstract THREADS=8   # partition to GDS, netlist, SPEF and one Liberty view a corner
    make top-final top-abstract THREADS=8     # top, from the partition's views
    make signoff THREADS=8                    # every level, the signoff command on each, the own checks (hours)
    make handoff                              # the hand-off views with their manifest, read back, in build/handoff
    make formal                               # the proof of the counter response crossing (in CI)
    make model                                # Murphi models and the cycle model (outside CI)
    make ci                                   # the test command: what CI runs

The stages write `build/<level>/`: `1_synth.v`, `2_floorplan.odb`, `3_pdn.odb`, `4_1_gplace.odb`, `4_place.odb`,
`5_1_tree.odb` (trees, scheduled branches, chains reordered), `5_cts.odb`, `5_1_tune.odb` (branches tuned on a
global route), `5_1_grt.odb` (at the top from `5_1_grt_repaired.odb`, the repair at global route without wires,
routed afresh), `5_2_route.odb` and its SPEF, at the top `5_2_4_trim.odb` (Vt trim of the scheduled clock
branches on the extracted route), `5_3_eco.odb` (Vt swaps on the routed database), in the partition
`5_4_hold.odb` (hold repair on the extracted wires, with the changed nets routed again), and `6_final.odb` with its DEF, netlist, SPEF and GDS. The per-mode SDC is
`constraints/<level>.func.sdc` and `.shift.sdc`. `make signoff` runs `scripts/signoff.sh`, which runs the signoff
command on each level and the project's own checks (`scan-sim`, `xcheck`, `level-metrics`, `hold-table`,
`clock-check`, `clock-schedule-table`, `flat-sta`, the floorplan check) and fails on any miss without a row in
`signoff/pending`. `hold-table` and `clock-schedule-table` write the tables that `doc/integration.rst` and
`doc/clock_schedule.rst` include.

`make ci` checks the documents, runs `signoff run --only lock,design,bench,mutants,coverage` on the top and
`lock,design,coverage` on the partition, takes the partition through global placement with its flow checks, runs
`signoff --early` on both levels, the floorplan check, the proof and the self-tests of every own check, and ends with a line
`N passed, N failed`. `.ci/run` installs what it needs and calls it.
`build/` holds every result and is never committed.
