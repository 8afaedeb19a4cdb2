# Filigree-RXB

Filigree-RXB is the cut-through receive store of a 4x100GbE NIC, built on ASAP7 for a 1.125 GHz core clock. Four
MAC ports each stream 256-bit beats on their own 390.625 MHz rx clock. The block checks each frame's length and
CRC, moves the beats into the core clock, packs them into 64-byte cells in a shared 64 KB buffer of 16 SRAM
macros, keeps each frame as a linked chain of cells, and delivers the frames to the host as a 512-bit stream, one
cell a beat, tagged with the port and closed by the frame's status. It has two levels: the port partition
`rxb_port`, hardened once and placed four times, and the top `rxb_top` with 24 SRAM macros.

![rxb_top after routing](runs/rxb_top_final.png)

*The final top of the current RTL, release run 7 (`rel7_final`): the four partitions (hatched) in a row on the
south edge, the staging band above them, the eight bank tiles and the west column of register files (hatched), and
the host band at the north edge; fill covers the standard cells. The placement picture `runs/rxb_top_place.png`
and the route-guide demand `runs/rxb_top_congestion.png` are of `top_grt_14`, on the RTL before `6ad39be`.*

## Status

The RTL changed in `750e9b9`: the start bank scrambles the pointer's row group at every bank count, because the
earlier forms put a port's cells on the same banks after long frames on two or three ports, and the bench runs
`lossless_e` to `lossless_g` then lost frames at 8, 9 and 10 banks (`runs/lossless_2.rst`). The change reaches the
eight-bank logic of the top, so **the laid-out top is of the RTL before it**, and its final netlist no longer matches
the RTL. The new top is being laid out in release run 9, which was in detailed routing when these figures were
taken; on the flow of `f042c40` it came out of global route at -33.5 ps with its scheduled groups within 8.1 ps of
plan (`runs/release_9.rst`). The partition's RTL did not change.

**The partition is signed off**: `signoff run signoff/rxb_port.toml` gives SIGNOFF PASS on `port_final_7` (27
checks passed, again on `ef785ec`). **The top is not signed off**: its last layout, release run 7's route with the
Vt swaps and the final stage on `ef785ec` and without the three ECO rounds (`rel7_final`), gave SIGNOFF FAIL with 25
checks passed. Setup at SS missed by 31.9 ps on 393 endpoints (write picks into the bank macros), hold by 9.3 ps at
SS on two scan links and by 1.3 ps at FF on three endpoints, 175 pins were over the slew limit, 5 host port
registers over the port-register skew, and every scheduled group was 41.8 to 58.8 ps ahead of plan, because the
round that moves them did not run. Each miss stands in `signoff/pending`. The `record` check failed in that run only
because `runs/signoff.csv` still held the figures of `top_final_5`; a second whole run with `--record` wrote this
top's figures there. Both runs read `signoff/pending` before the rows for `clocks` and `electrical` were written, so
both gave FAIL rather than OPEN; neither was repeated.

The layout figures of this table are those of `ef785ec` (flow of `c2bc36b`, RTL before `750e9b9`) and the bench
figures those of `750e9b9`, unless a row names another run or commit.
The best routed top of the RTL before `6ad39be` was `top_final_5` (flow of `f3e11ff`, SIGNOFF OPEN at -35.2 ps on
259 endpoints, `host_ready` into the host data registers); its figures are kept in the rows that name it.

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| sign-off, `rxb_port` | SIGNOFF PASS | SIGNOFF PASS on the current RTL (27 checks passed) | `port_signoff_7` on `port_final_7` (RTL `a34e514`, flow `c46e718`), `runs/release_7.rst` |
| sign-off, `rxb_top`, whole run | SIGNOFF PASS | SIGNOFF FAIL on the RTL before `750e9b9`: 25 checks pass (DRC, LVS, routing, equivalence, gate simulation, IR, crossings, mutants, coverage and the rest); `slack` open, `clocks` and `electrical` failed and listed in `signoff/pending`, `record` failed on the figures of `top_final_5` | `rel7_final` (`ef785ec`), `runs/release_7.rst` |
| throughput, four ports of back-to-back 64-byte frames | at least 399 Gb/s | 400.0 Gb/s | bench `workload`, seed 1, on the RTL of `750e9b9` |
| frames lost in that workload | 0 | 0 | bench `workload` (`750e9b9`) |
| frames lost after earlier traffic, four ports back to back: 93 bytes from reset; 64 then 93; 9,600 then 65; 9,600 then 64 (`lossless_a` to `_d`, 8 banks); 9,600-byte frames on two or three ports then 81 to 96 or 64 bytes (`lossless_e` to `_g`, 8, 9 and 10 banks) | 0 | 0 in all 162 runs of `scripts/lossless.sh`, and in seeds 17 to 100 of `lossless_g` at 8 banks; the RTL of `2aa56ef` lost frames in `lossless_g` at 8 and 10 banks and in `lossless_e` and `_f` at 9 | bench (`750e9b9`), `runs/lossless_2.rst`, `runs/lossless_1.rst` |
| cut-through latency, first beat in to first beat out | at most 18.35 ns | 18.197 ns | bench `latency`, seed 1 (`750e9b9`) |
| counter read against a core reset | 0 or the value served, never a mix | proved on `top_apb` (abc pdr), fails on the frozen RTL; bench run `apb_reset_read` passes | `make formal` (`96c811c`) |
| lossless frame sizes at 8 to 10 banks, whatever traffic ran before | every length | 64 to 200 bytes and 1,518 lossless at 8, 9 and 10 banks with `W` = 7, from reset and after 9,600-byte frames on any set of ports (13,924 runs); rx FIFO peak 12 of 16 at eight banks (8 at nine, 7 at ten), at most 8 frames held a port; lossless for `W` of 6 and up at eight banks | cycle model of `99691ed`, `runs/cycle_model.rst` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | `port_signoff_7`, `rel7_final` |
| partition setup at SS / hold at FF | met | +16.5 ps / +7.8 ps, both modes | `port_signoff_7` |
| top setup at SS / hold at FF, routed and extracted | met | -31.9 ps on 393 endpoints (write picks into the bank macros) / -1.3 ps on 3 (scan links and `u_port1/cell_ptr[6]`); hold at SS -9.3 ps on 2 scan links | `rel7_final` |
| flat setup and hold at SS and FF, both modes, every partition inside | met | setup at SS -31.9 ps on 370 endpoints (func; shift met); hold at SS -9.3 ps on 2 scan links, both modes; hold at FF -16.1 ps on 22, both modes, `u_port1`'s `cell_ptr` outputs into the top's `entry_ptr` (-0.7 ps through the partition's view); setup at FF met | `scripts/flat_sta.tcl` (`metrics/flat`) on `rel7_final` and `port_final_7` |
| `core_clk` insertion, every sink, flat | at most 600 ps | 327.2 to 560.8 ps over 12,384 sinks, mean 484.7 ps | `metrics/clocks` on `rel7_final` |
| `core_clk` skew apart from the schedule | at most 100 ps | 106.3 ps at the top and 118.3 ps flat at SS (74.0 and 96.0 ps at FF), because the groups stand ahead of plan; partition 10.5 ps | `metrics/clocks` on `rel7_final` |
| `rx_clk` insertion and skew, flat | 350 ps, 80 ps | 260.9 ps, 25.7 ps | `metrics/clocks` on `rel7_final` |
| scheduled offsets, within 15 ps of plan at SS, routed | 15 ps | 0 of 14 groups: 41.8 to 58.8 ps ahead of plan, since the first ECO round did not run (`top_final_5`: 14 of 14, 8.7 ps at worst) | `metrics/schedule_table` on `rel7_final` |
| partition flops from the port, flat | 550 ps (the partition's share with 50 ps in hand) | 453.1 to 457.6 ps; pins 354.2 to 357.5 ps | `metrics/clocks` on `rel7_final` |
| port-register skew of the top | the command's figure (44.4 ps) | 45.9 ps at SS on 5 of 553 (`host_data[126]` at 541.9 ps); passes at TT | `rel7_final` |
| clock slew at TT | at most 60 ps | 35.0 ps | `rel7_final` |
| data slew at SS | at most 320 ps | 175 pins over, worst 383.4 ps (a `cfg_max_len` buffer; staging load selects of 88 loads at 374 ps); the slew repair of ECO rounds 2 and 3 did not run | `rel7_final` |
| global route overflow of the top | 0 | 0, with no overflow iterations (1 min 11 s) | `top_grt_14` |
| staging band, busiest cut, route guides over tracks | about 80% a row | 2,004 of 2,731 (73%); 23 of 91 rows at x = 160 um fill their M4 tracks | `top_grt_14`, `runs/grt_top_4.rst` |
| top detailed route, DRC and antenna violations | 0 | 0 and 0 (5 h 29 min at 10 threads); the command's DRC, LVS and routing checks pass | release run 7 (`fad408c`), `rel7_final` |
| hold-buffer area | under 8% partition, 10% top | 2.33% partition; 6.75% top (9,347 buffers, 681.4 um2) | `doc/hold_buffers_table.rst` (`rel7_final`, `port_final_7`) |
| SLVT share | at most 28% | 12.7% partition, 14.4% top | `port_final_7`, `rel7_final` |
| static IR drop, partition | 1% (its share of 3%) | passes | `port_signoff_7` |
| static IR drop, top | 2% (its share) | 1.02% at worst (7.2 mV) | `rel7_final` |
| cells at synthesis | the size corrected from the first count | 57,272 at the top (limit 147,000), 18,577 a partition | release run 7 (`a34e514`), `port_signoff_7` |
| scan chains, shifted through | every chain of both levels | the partition's 2 and the top's 12 on their final netlists | `scan_shift.sh` on `port_final_7`, `rel7_final` |
| untimed clock pins in shift mode | 0 | 0 at both levels and flat (4,304, 4,096 and 21,312 before) | `metrics/clocks` |
| control outputs known after reset, four-state | all | all, on RTL and synthesized netlists | `make xcheck` |
| link protocol models | pass, and fail without each hazard rule | see `doc/protocol.rst` | `make model` |

### Release runs

Release 1.0 needs one `make THREADS=12 signoff` from a clean clone. Each run so far found faults of the flow or
the design, fixed after it, so none has given the figures of the table above. A run takes about nine hours, more
than a session, so most were resumed in their folders and some moved across commits; each record says which.

| run | commit | reached | top at its last stage | record |
| --- | --- | --- | --- | --- |
| 1 | `3e54cf9` | ECO round 3, stopped | -127.6 ps after round 2, hold -8.8 ps | `runs/release_1.rst` |
| 2 | `d7cbf3d` | detailed route, stopped | -95.8 ps after repair at global route | `runs/release_2.rst` |
| 3 | `a286062` | ECO round 3, stopped | -136.1 ps after round 2, hold +1.9 ps | `runs/release_2.rst` |
| 4 | `d1bd410`, resumed up to `21fcdce` | final stage, stopped | -83.8 ps after the Vt swaps, hold -43.2 ps | `runs/release_4.rst` |
| 5 | `0031c21`, resumed up to `f1dd7c9` | sign-off | -121.0 ps on 19 endpoints, hold +0.7 ps; SIGNOFF FAIL | `runs/release_5.rst` |
| 6 | `db9ed20`, resumed up to `317087a` | ECO round 3's reroute, stopped; its folder was lost with the machine | -101.1 ps after round 2 (write picks into bank 1), hold -2.0 ps, every group within 6.6 ps of plan | `runs/release_6.rst` |
| 7 | `f1492e3`, resumed at `cbc5152`, `01e1894`, `5f0d41c`, `c46e718` (partition), `fad408c` (top to its route) and `ef785ec` (Vt swaps, final, sign-off) | partition SIGNOFF PASS; top SIGNOFF FAIL, its first ECO round stopped and rounds 2 and 3 not run | -31.9 ps on 393 endpoints (write picks into the bank macros), hold -1.3 ps at FF and -9.3 ps at SS | `runs/release_7.rst` |
| 8 | `c2bc36b` (top; partition of run 7) | top's global route, detailed route not started | -52.6 ps after repair at global route (write picks into bank 2), hold -0.8 ps | `runs/release_8.rst` |
| 9 | RTL of `750e9b9` on the flow of `2aa56ef` to the clock tree, then `f042c40` (top; partition of run 7) | top's detailed route, running | -33.5 ps after repair at global route (write picks into bank 5), hold met, groups within 8.1 ps of plan | `runs/release_9.rst` |

What each run led to, with the commits that fixed it:

- Run 1: the scan entry flops were fed through placement's repeaters (`3306204`); leaf moves overshot onto the
  tree's root (`06806e8`); the branch tuning misread the clock after its own incremental routes (`d7cbf3d`).
- Run 2: an incremental global route moves every clock arrival by up to 33 ps, so the tuning became a stage of its
  own on one fresh route, and the start-bank adders are held with their staging registers (`a286062`).
- Run 3: a fresh global route reads each group's lead about 50 ps longer than extraction, so the tuning aims at
  plan plus 50 ps; the repair rounds route every net from a fresh global route (`d1bd410`).
- Run 4: the repaired global-route database is routed afresh in a session of its own (`c144de5`); late leaves on
  failing paths are corrected (`b0bb5f8`); tap buffers on the trunk (`f12e66d`); resistance-aware layer assignment
  for the most critical tenth of nets (`0031c21`); a full reroute keeps the wires of unchanged clock nets
  (`21fcdce`).
- Run 5: leaf moves are predicted with their wire and added load (`89519d1`); the last round measures the clock
  and edits none of it (`f1dd7c9`), and estimates its repair's new nets from placement (`76282d7`). Its sign-off
  run failed the equivalence checks on the partitions' `scan_in[0]`, which the stitch's entry flops drove, and
  setup on the staging clock-gate enables behind `u_port3/cell_valid`, whose wire ran to the slot logic in the
  middle of the die and back; the entry flops are now in the RTL, and each gate takes its enable from a kept cell
  beside it (`d0f59a2`). Banks 4 and 5 came out 18.1 and 15.9 ps from plan on kept clock wires, because the
  coupling of their tap net changed with the signal wires around it, so the clock nets above the register leaves
  are routed at twice the minimum spacing (`db9ed20`).
- Run 6, so far: its partition equals run 5's byte for byte; its top placed at -13.5 ps (run 5 -17.4 ps) with
  every new enable cell within 1 um of its clock gate, came out of global route at -49.4 ps after repair (run 5
  -88.7 ps) with no overflow, and read -101.1 ps after its second ECO round (run 5 -83.4 ps), on write picks into
  bank 1 that launch about 19 ps after the mean. Each of its full routes took
  about twice the time of run 5's (141 min for round 2), which we put down to the clock spacing rule without having
  separated it from the host. Round 2 wrote its database under a pin handle's name, because the spacing rule's
  loop overwrote `eco_reroute.tcl`'s `output` variable (`e23c9c5`); the files were renamed and the run resumed at
  round 3. Its setup repair then stopped with GRT-0703 inside an incremental global route that the full-reroute
  rounds never use (`317087a`); resumed again, the round's repair ended at +7.0 ps in its own view, and its reroute
  was running at the end of the session. Probes of a register tree split by side of the bank
  band (`runs/clock_split_1.rst`) brought the south leaves to the mean at the tree stage but left a late east end;
  the flow is unchanged. The run's folder did not survive the move to a new machine, so it ends there.
- Run 7 lays out the RTL that keeps the lossless sizes after earlier traffic (`6ad39be`, `f1492e3`), with the flat
  timing that checks hold at SS (`694dcbb`) and the lossless runs among the own checks (`1df2828`). Its first
  partition missed hold by 3.5 ps after the route, so the partition repairs hold with a 10 ps margin before the
  route (`01e1894`), again after the global-route stage's own incremental route, which had moved rx FIFO scan links
  6.3 ps under zero (`5f0d41c`), and repairs slew and hold on its routed database (`cbc5152`, `c46e718`), where one
  104-load net came out 8.4 ps over the slew limit; that partition is signed off. Its top placed at -69.9 ps on
  1,253 endpoints, because the four-term start-bank sum lay on the chain follow, the order-queue reads and the
  staging load, so the start bank became the XOR of the octal digits (`a34e514`); on that RTL the tree stage read
  -166.8 ps on a scan output that the reorder had left behind the old last flop's buffers, which the top's reorder
  now removes (`fad408c`). On `ef785ec` the first ECO round's route of its changed nets was stopped after
  2 h 45 min (two stops on pins without access, then about 40 min an iteration), and the Vt swaps ran on the
  detailed route itself: `make TOP_ECO_ROUNDS=0` builds the top that way, and `rel7_final` was made so.
- Run 9 lays out the start bank of `750e9b9`. Its first global route read every scheduled group 41.5 to 61.8 ps
  ahead of plan, as `rel7_final` read after extraction, so the tuning now aims at the plan itself; the repair at
  global route keeps a slew margin and holds the flops behind partition outputs to the partition hold uncertainty
  (`f042c40`).

Figures marked as estimates rest on placement parasitics or on the typical-only SRAM timing views. The run table
is `runs/runs.csv`, the sign-off figures `runs/signoff.csv`, the record of the floorplan `runs/grt_top_4.rst`
and the record of the routed ECO `runs/eco_top_1.rst`. The ECO rounds of `top_final_5` were run stage by stage at
12 threads from the committed scripts; a whole `make signoff` from a clean checkout has not been run with them.

Closed: the trial netlist, the plan's reviews, the first full pass of both levels, the partition's sign-off, the
project's own sign-off scripts and `make signoff`, the hand-off views and their read-back check, the RTL freeze,
and on the top the clock slew.

Open (the rows of `signoff/pending` are named first):

- `rxb_top:rtl`, `rxb_top:equiv`: the top of the current RTL (`750e9b9`) is not yet laid out to its end. Release
  run 9 started from it and placed at -75.7 ps on 817 endpoints (release run 8, on the RTL before: -39.7 ps on 38),
  because the new eight-bank start bank lies on the chain follow into the read request; carrying the next cell's
  start bank in the link entry's four spare bits would take it off that path, which changes the plan's link entry
  and was not done. Its first global route showed every scheduled group 41.5 to 61.8 ps ahead of plan, as
  `rel7_final` was after extraction: the tuning's 50 ps bias no longer matches the route. The run was restarted
  from the tuning on `f042c40` (bias 0, a 30% slew margin in the repair at global route, flops behind partition
  outputs held to the partition hold uncertainty there) and came out of global route at -33.5 ps on 1,580
  endpoints (release run 7: -55.1 ps), hold met, groups within -7.1 to +8.1 ps of plan, 4 pins over the slew
  limit. Its detailed route began at 05:41 UTC on 2026-12-29 at 12 threads and was in its fourth iteration at
  09:40 (12,401 violations after the third, as in release run 7); the Vt swaps, the final stage and sign-off
  follow it, and none had run when these figures were taken.
- `rxb_top:slack`, `rxb_top:clocks`, `rxb_top:electrical`, `metrics/clocks`, `metrics/schedule_table`: the final
  top of the RTL before `750e9b9` (`rel7_final`) is release run 7's route with the Vt swaps and no ECO round. Setup at SS
  misses by 31.9 ps on 393 endpoints, write picks into bank macros whose clocks stand 41.8 to 58.8 ps ahead of
  plan; hold misses by 9.3 ps at SS on two scan links into the staging registers and by 1.3 ps at FF on three
  endpoints; 175 pins are over
  the slew limit; 5 host port registers are 1.5 ps over the port-register skew; the core clock skew is 106.3 ps
  at the top and 118.3 ps flat. The first ECO round, which moves the groups to plan, added its 63 delay buffers
  but its route of the 90 changed nets stopped twice on scan-enable pins without access (DRT-1231) and then took
  about 40 min an iteration over the whole die, so it was stopped; rounds 2 and 3 repair slew, setup and hold.
  The next step is that round's route, then rounds 2 and 3, from `5_2_route`. Best routed top on the RTL before
  `6ad39be`: `top_final_5` at -35.2 ps on 259 endpoints, `host_ready` into the host data registers, since changed
  at the cause in `3e54cf9`.
- Flat hold at FF misses by 16.1 ps on 22 endpoints where the partition's view reads -0.7 ps: the view is about
  15 ps optimistic for hold on partition outputs, as on `top_final_5`, so the top's hold repair, which reads the
  views, leaves these paths short. The staging credit into `cell_stage_free`, which read -97.6 ps flat at the
  tree stage of release run 7, is not among the worst setup paths of the final top (its views have transition
  tables since `c2bc36b`).
- The register leaves of the write picks and bank rows come 10 to 23 ps after the mean on routed wires: some are
  fed from level-5 buffers inside or north of the bank band, others from a loaded level-5 buffer south of it, and
  the ECO's leaf move finds no tree buffer within its limits. A tree split by side of the band was probed at the
  tree stage only (`runs/clock_split_1.rst`).
- Detailed route of the top has taken about twice as long since the clock spacing rule (`db9ed20`): 124 and 141
  min against 70 and 66 min in release run 5, and 5 h 29 min at 10 threads in release run 7 (25 iterations, beside
  another run). The rule was not separated from the host's speed. An ECO round's route of 90 changed nets took about 40 min an iteration over the
  whole die on release run 7 (`ef785ec`).
- The scan reorder splits one walk over all leaves into equal chains, so a chain may end far from its scan output
  and begin far from its scan input; the top now drops the old branch before the output (`fad408c`), but the input
  side keeps the buffers placed for the old first flop, and that was not examined. The partition leaves the tail
  change off, since its signed-off layout was made without it (its chain 0 would lose one buffer).
- A CI run on `5f0d41c` failed `formal_selftest` by its 300 s time-out, at `nice 19` beside a partition route and a
  top flow (5 s of CPU in 301 s); alone it passed in 13 s, and the next CI run, on `ff8cdb6` at `nice 10`, passed
  14 of 14, as did the runs on `a69916b`, `9135795` and `f042c40`. The run on `ba74102` failed `signoff_top_function`,
  because the bench then overrode the design's `NUM_BANKS`, which `9135795` removed. A time-out counts as a failure, and the limit was left as it is.
- At 9 and 10 banks the start bank's division and reduction by N take 1.5 to 1.8 ns at SS mapped alone (design
  review, L5), so only eight banks can meet the core clock; the bench and the model cover 9
  and 10 banks in function only.
- The lossless sizes after traffic other than 9,600-byte frames on some ports rest on the cycle model, and the
  bench changes length only after a quiet host stream. A free list whose order is built skewed by hand still loses
  frames in the model (`runs/cycle_model.rst`). Even with the new start bank, pointers N - 1 or N + 1 apart share
  a start bank in up to 27% of pairs at 9 and 10 banks (11% for an even spread), with no loss seen.
- `make lossless` takes about 20 minutes with its three bench builds, so it runs in `make signoff` and not in CI.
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
routed afresh), `5_2_route.odb` and its SPEF, at the top the three routed ECO rounds `5_2_1_clock`, `5_2_2_repair` and `5_2_3_repair` with their SPEF
(the last two each from its edited database without wires, `5_2_2_repair_edit` and `5_2_3_repair_edit`),
`5_3_eco.odb` (Vt swaps, from the detailed route itself with `TOP_ECO_ROUNDS=0`), in the partition `5_4_hold.odb` (hold repair on the extracted wires, with the changed
nets routed again), and `6_final.odb` with its DEF, netlist, SPEF and GDS. The per-mode SDC is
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
