# Filigree-RXB

Filigree-RXB is the cut-through receive store of a 4x100GbE NIC, built on ASAP7 for a 1.125 GHz core clock. Four
MAC ports each stream 256-bit beats on their own 390.625 MHz rx clock. The block checks each frame's length and
CRC, moves the beats into the core clock, packs them into 64-byte cells in a shared 64 KB buffer of 16 SRAM
macros, keeps each frame as a linked chain of cells, and delivers the frames to the host as a 512-bit stream, one
cell a beat, tagged with the port and closed by the frame's status. It has two levels: the port partition
`rxb_port`, hardened once and placed four times, and the top `rxb_top` with 24 SRAM macros.

![rxb_top after routing](runs/rxb_top_final.png)

*The last finished top, `rel7_final` (release run 7, commit `ef785ec`), which is of the RTL of `a34e514` and not of
the current RTL: the four partitions (hatched) in a row on the south edge, the staging band above them, the eight
bank tiles and the west column of register files (hatched), and the host band at the north edge; fill covers the
standard cells. The placement picture `runs/rxb_top_place.png` and the route-guide demand
`runs/rxb_top_congestion.png` are of `top_grt_14`, an earlier RTL.*

## Status

**The partition is signed off.** `signoff run signoff/rxb_port.toml` gives SIGNOFF PASS on `port_final_7` (27
checks passed). The partition's RTL has not changed since.

**The top is not signed off, and the top of the current RTL has no finished layout.** The last finished top,
`rel7_final` (release run 7, commit `ef785ec`), is of the RTL of `a34e514`, and that RTL loses frames at eight
banks: after 9,600-byte frames on three ports, four ports of back-to-back 85 or 94-byte frames lost a frame or cut
one to a single beat in 50 of seeds 1 to 100 of the bench run `lossless_g` (`runs/lossless_2.rst`). The current RTL
(from `750e9b9`) changes the start bank and passes every lossless run at 8, 9 and 10 banks. On `rel7_final` the
sign-off command gave SIGNOFF FAIL with 25 checks passed, and its final netlist is not that of the current RTL, so
`rtl` and `equiv` stand in `signoff/pending` with the other misses.

Release run 10 lays out the current RTL from a clean build on this commit's flow, at 12 threads, with the
partition built again as `port_final_7` was. It began at 00:23 UTC on 2026-12-30 and was running when these
figures were taken (`runs/release_10.rst`).

Layout figures in the table are those of `rel7_final` (RTL of `a34e514`, flow of `c2bc36b`) and bench figures those
of `750e9b9`, unless a row names another run.

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| sign-off, `rxb_port` | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) | `port_signoff_7` on `port_final_7` (RTL `a34e514`, unchanged since; flow `c46e718`), `runs/release_7.rst` |
| sign-off, `rxb_top`, whole run | SIGNOFF PASS | SIGNOFF FAIL on the RTL of `a34e514`: 25 checks pass (DRC, LVS, routing, equivalence to that RTL, gate simulation, IR, crossings, mutants, coverage and the rest); `slack`, `clocks` and `electrical` miss | `rel7_final` (`ef785ec`), `runs/release_7.rst` |
| throughput, four ports of back-to-back 64-byte frames | at least 399 Gb/s | 400.0 Gb/s | bench `workload`, seed 1 (`750e9b9`) |
| frames lost in that workload | 0 | 0 | bench `workload` (`750e9b9`) |
| frames lost after earlier traffic, four ports back to back (`lossless_a` to `_d` at 8 banks; `lossless_e` to `_g` at 8, 9 and 10 banks) | 0 | 0 in all 162 runs of `scripts/lossless.sh` and in seeds 17 to 100 of `lossless_g` at 8 banks; the RTL of `rel7_final` loses frames in `lossless_g` at 8 banks | bench (`750e9b9`), `runs/lossless_2.rst` |
| cut-through latency, first beat in to first beat out | at most 18.35 ns | 18.197 ns | bench `latency`, seed 1 (`750e9b9`) |
| counter read against a core reset | 0 or the value served, never a mix | proved on `top_apb` (abc pdr); bench run `apb_reset_read` passes | `make formal` (`96c811c`) |
| lossless frame sizes at 8 to 10 banks, whatever traffic ran before | every length | 64 to 200 bytes and 1,518 at 8, 9 and 10 banks with `W` = 7, from reset and after 9,600-byte frames on any set of ports (13,924 runs); rx FIFO peak 12 of 16 at eight banks | cycle model (`99691ed`), `runs/cycle_model.rst` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | `port_signoff_7`, `rel7_final` |
| partition setup at SS / hold at FF | met | +16.5 ps / +7.8 ps, both modes | `port_signoff_7` |
| top setup at SS / hold at FF, routed and extracted | met | -31.9 ps on 393 endpoints (write picks into the bank macros) / -1.3 ps on 3 (scan links and `u_port1/cell_ptr[6]`); hold at SS -9.3 ps on 2 scan links | `rel7_final` |
| flat setup and hold at SS and FF, both modes, every partition inside | met | setup at SS -31.9 ps on 370 endpoints (func; shift met); hold at SS -9.3 ps on 2 scan links; hold at FF -16.1 ps on 22, `u_port1`'s `cell_ptr` outputs into the top's `entry_ptr` (-0.7 ps through the partition's view); setup at FF met | `scripts/flat_sta.tcl` on `rel7_final` and `port_final_7` |
| `core_clk` insertion, every sink, flat | at most 600 ps | 327.2 to 560.8 ps over 12,384 sinks, mean 484.7 ps | `metrics/clocks` on `rel7_final` |
| `core_clk` skew apart from the schedule | at most 100 ps | 106.3 ps at the top and 118.3 ps flat at SS (74.0 and 96.0 ps at FF); partition 10.5 ps | `metrics/clocks` on `rel7_final` |
| `rx_clk` insertion and skew, flat | 350 ps, 80 ps | 260.9 ps, 25.7 ps | `metrics/clocks` on `rel7_final` |
| scheduled offsets, within 15 ps of plan at SS, routed | 15 ps | 0 of 14 groups: 41.8 to 58.8 ps ahead of plan | `metrics/schedule_table` on `rel7_final` |
| partition flops from the port, flat | 550 ps (the partition's share with 50 ps in hand) | 453.1 to 457.6 ps; pins 354.2 to 357.5 ps | `metrics/clocks` on `rel7_final` |
| port-register skew of the top | the command's figure (44.4 ps) | 45.9 ps at SS on 5 of 553 (`host_data[126]` at 541.9 ps); passes at TT | `rel7_final` |
| clock slew at TT | at most 60 ps | 35.0 ps | `rel7_final` |
| data slew at SS | at most 320 ps | 175 pins over, worst 383.4 ps (a `cfg_max_len` buffer; staging load selects of 88 loads at 374 ps) | `rel7_final` |
| global route overflow of the top | 0 | 0 | `top_grt_14`; release run 9 (`f042c40`) |
| staging band, busiest cut, route guides over tracks | about 80% a row | 2,004 of 2,731 (73%) | `top_grt_14`, `runs/grt_top_4.rst` |
| top detailed route, DRC and antenna violations | 0 | 0 and 0; the command's DRC, LVS and routing checks pass | `rel7_final` |
| hold-buffer area | under 8% partition, 10% top | 2.33% partition; 6.75% top (9,347 buffers, 681.4 um2) | `doc/hold_buffers_table.rst` (`rel7_final`, `port_final_7`) |
| SLVT share | at most 28% | 12.7% partition, 14.4% top | `port_final_7`, `rel7_final` |
| static IR drop, partition | 1% (its share of 3%) | passes | `port_signoff_7` |
| static IR drop, top | 2% (its share) | 1.02% at worst (7.2 mV) | `rel7_final` |
| cells at synthesis | the size corrected from the first count | 57,367 at the top (limit 147,000), 18,577 a partition | RTL of `750e9b9`, release run 10 |
| scan chains, shifted through | every chain of both levels | the partition's 2 and the top's 12 on their final netlists | `scan_shift.sh` on `port_final_7`, `rel7_final` |
| untimed clock pins in shift mode | 0 | 0 at both levels and flat | `metrics/clocks` |
| control outputs known after reset, four-state | all | all, on RTL and synthesized netlists | `make xcheck` |
| link protocol models | pass, and fail without each hazard rule | see `doc/protocol.rst` | `make model` |

### Release runs

Release 1.0 needs one `make THREADS=12 signoff` from a clean clone. Each run so far found faults of the flow or
the design that were fixed after it, so none has given the figures of the table above. A whole run takes longer
than a session, so most were resumed in their folders; each record says at which commits.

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
| 10 | this commit | running | | `runs/release_10.rst` |

Figures marked as estimates rest on placement parasitics or on the typical-only SRAM timing views. The run table
is `runs/runs.csv` and the sign-off figures `runs/signoff.csv`. The top is built without the routed ECO rounds
(`TOP_ECO_ROUNDS=0`, the default), as `rel7_final` was. The rounds (`flow/eco_route.tcl`, `flow/eco_reroute.tcl`
and `flow/clock_eco.tcl`) stay in the tree outside the default build and CI; `make TOP_ECO_ROUNDS=3` runs them, and
they last ran to their end in release run 5 at `f1dd7c9` (`runs/eco_top_1.rst`).

Closed: the trial netlist, the plan's reviews, the first full pass of both levels, the partition's sign-off, the
project's own sign-off scripts and `make signoff`, the hand-off views and their read-back check, the RTL freeze,
and on the top the clock slew.

Open (the rows of `signoff/pending` are named first):

- `rxb_top:rtl`, `rxb_top:equiv`: no finished top is of the current RTL (see Status).
- `rxb_top:slack`, `rxb_top:clocks`, `rxb_top:electrical`, `metrics/clocks`, `metrics/schedule_table`,
  `metrics/flat`: the misses of `rel7_final` in the table above. Its scheduled groups stand 41.8 to 58.8 ps ahead
  of plan, which is the write picks' setup miss and the core clock skew, because its tuning aimed at plan plus
  50 ps. The tuning now aims at the plan itself.
- Flat hold at FF reads partition outputs about 15 ps worse than the partition's timing view, so the top's
  repair holds the flops behind partition outputs to the partition hold uncertainty.
- The chain follow into the read request carries the eight-bank start bank's XOR (design review L6); it read
  -30.7 ps on release run 9's global route. Carrying the next cell's start bank in the link entry would take it off
  that path, which changes the plan's link entry and needs its review.
- Detailed route of the top takes 2 to 5 hours at 12 threads, with about 52,000 violations after its first
  iteration; the cause has not been found.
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
