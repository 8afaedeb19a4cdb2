# Filigree-RXB

Filigree-RXB is the cut-through receive store of a 4x100GbE NIC, built on ASAP7 for a 1.125 GHz core clock. Four
MAC ports each stream 256-bit beats on their own 390.625 MHz rx clock. The block checks each frame's length and
CRC, moves the beats into the core clock, packs them into 64-byte cells in a shared 64 KB buffer of 16 SRAM
macros, keeps each frame as a linked chain of cells, and delivers the frames to the host as a 512-bit stream, one
cell a beat, tagged with the port and closed by the frame's status. It has two levels: the port partition
`rxb_port`, hardened once and placed four times, and the top `rxb_top` with 24 SRAM macros.

![rxb_top after placement](runs/rxb_top_place.png)

*`rxb_top` after placement (run `top_place_7`): the four partitions along the south edge, the link and
order-queue register files in the west column, eight bank tiles across the middle, staging logic below them and
the host registers above.*

## Status

This is the trial netlist: specification, models, RTL, testbench, constraints and a flow through placement at full
size, with both levels placed with their scan chains within 5% of the period at SS. Nothing is signed off. The
figures below come from the runs named in each row, on the RTL of commit `efdcfb7` and the flow of
`5ffee0b`; `runs/runs.csv` lists every run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, four ports of back-to-back 64-byte frames | at least 399 Gb/s | 399.9 Gb/s | bench `workload` (`signoff run --only bench`) |
| frames lost in that workload | 0 | 0 | bench `workload` |
| cut-through latency, first beat in to first beat out | at most 18.35 ns | 18.20 ns | bench `latency` |
| lossless frame sizes at eight banks | every length | 64 to 200 bytes and 1,518 lossless | `runs/cycle_model.rst` |
| bench runs | all pass | 12 of 12 | `signoff run --only bench` |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff run --only mutants` (commit `fdc7660`) |
| partition placed setup WNS at SS, `core_clk`, scan in | no worse than -44 ps | +0.3 ps | `port_place_5` |
| partition `rx_clk` setup | met | +923 ps | `port_place_5` |
| top placed setup WNS at SS, `core_clk`, scan in, SRAM offset applied | no worse than -44 ps | -28.8 ps (7 endpoints below 0) | `top_place_7` |
| top `rx_clk0..3` and `pclk` setup | met | +756 ps or more | `top_place_7` |
| partition utilisation (scan netlist) | 58% | 59.0% | `port_place_5`, floorplan check |
| partition aspect | about 1.2:1 | 1.201 | floorplan check |
| top aspect | about 2:1 | 1.999 | floorplan check |
| partitions in a row, gaps | 12 um or less | 10.7 to 11.0 um | floorplan check |
| cells in all (planned size corrected, see `runs/synthesis.rst`) | about 112,000 planned | 127,730 at synthesis, 152,820 placed | `port_place_5`, `top_place_7` |
| SLVT share | at most 28% | 16.4% partition, 3.2% top | `port_place_5`, `top_place_7` |
| scan chains | per clock domain, none ending on a synchronizer | 2 in the partition, 12 at the top (4 of the top's own) | floorplan check |
| link protocol models | pass, and fail without each hazard rule | see `doc/protocol.rst` | `make model` |

The top's figures rest on the partition's placement abstract and are estimates. The scan flops and chains are in
the placed designs; clock trees, routing, extraction and the sign-off timing are the next stage's work and have not
been run. The placement timing was taken with ideal clocks and the planned 110 ps SRAM clock offset as ideal
latency.

Closed: the trial netlist (specification, review table, models, full-size RTL and bench, constraints, flow through
placement with scan at both levels, CI) and the cases of the plan's second review (each in `doc/design_review.rst`).

Open: the first full pass (clock trees, routing, GDS and hand-off views, whole sign-off runs in both modes, the scan
shift simulation and the project's own sign-off scripts), coverage, and the RTL freeze. Within the trial netlist:

- The top's `core_clk` still has 7 endpoints below 0 ps (worst -28.8 ps) at placement (`runs/place_4.rst`), within
  the -44 ps target.
- The scan shift simulation, clock trees, routing, GDS and the whole sign-off runs are the next stage's work;
  `signoff/pending` is empty because only the lock, design, bench, mutant and early checks have been run.
- A free list whose order is already skewed towards a few start banks keeps losing frames (cycle model: 22% of
  64-byte frames); no traffic tried builds such an order (`runs/start_bank.rst`).
- Some mutants survive because nothing at the pins shows them (`tb/README.rst`).

## Layout of the repository

| folder | holds |
| --- | --- |
| `doc/` | the design plan, the interface specification, the review table, the link protocol models' findings, integration notes |
| `rtl/` | SystemVerilog: `lib/` (synchronizers, reset synchronizer, clock gate), `macro/` (our models of the kit macros), `port/` (the partition), `top/` (the top and the macro wrappers) |
| `tb/`, `model/ref/` | the self-checking testbench and its frame-level reference model |
| `model/murphi/`, `model/bank_sched/` | the Murphi models of the link protocol and the cycle model of the bank schedule |
| `constraints/` | SDC of each level, `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts, one a stage, with a settings file a level |
| `scripts/` | the floorplan check, CI and the layout picture |
| `signoff/`, `designs/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the committed picture |
| `tests/cases/` | inputs the project wrote for its tests |

## Building

Tools: the `signoff` command (required: it is the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus, KLayout's Python module, the ASAP7 platform under `$FLOW_HOME`, and for `make model`
the Debian package rumur.

    make port-place THREADS=4      # partition: synthesis, floorplan, power grid, placement
    make port-abstract             # its LEF and one Liberty view a corner
    make top-place THREADS=8       # top, from the partition's abstract
    make model                     # Murphi models and the cycle model (outside CI)
    make ci                        # the test command: what CI runs

`make ci` checks the documents, runs `signoff run --only lock,design,bench,mutants` on the top, takes the
partition through global placement with its flow checks, runs `signoff --early` on both levels and the floorplan
check with its self-test, and ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.
`build/` holds every result and is never committed.
