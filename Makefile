# Filigree-RXB build

THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME THREADS

.PHONY: all port-synth port-floorplan port-pdn port-gplace port-place port-cts port-grt port-route port-eco port-final \
        port-abstract top-synth top-floorplan top-pdn top-gplace top-place top-cts top-grt top-route top-eco top-final top-abstract ci-flow check-floorplan check-floorplan-selftest clean-flow
.DELETE_ON_ERROR:

all: port-final port-abstract top-final top-abstract

# ---------------------------------------------------------------------------
# Cell libraries
# ---------------------------------------------------------------------------
# The SS, FF and TT views of the three Vt flavours, unpacked once for Yosys and abc.

LIB_DIR := $(BUILD)/flow/lib
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
    asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
    asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
    asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
    asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@; fi

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The file lists in designs/*.json are the one source of truth; the globs serve until they exist.

design_files = $(shell if [ -f designs/$(1).json ]; then \
    python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json; \
    else ls $(2) 2>/dev/null; fi)
PORT_FILES := $(call design_files,rxb_port,rtl/lib/*.sv rtl/port/*.sv)
TOP_FILES := $(call design_files,rxb_top,rtl/lib/*.sv rtl/macro/*.sv rtl/port/*.sv rtl/top/*.sv)

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
# Each stage reads the previous database and writes its own under build/<level>/.

PORT := $(BUILD)/rxb_port
TOP := $(BUILD)/rxb_top
PORT_ENV = LEVEL=rxb_port BUILD_DIR=$(PORT) LIB_DIR=$(LIB_DIR)
TOP_ENV = LEVEL=rxb_top BUILD_DIR=$(TOP) LIB_DIR=$(LIB_DIR) PORT_DIR=$(PORT)
RUN_OPENROAD = $(OPENROAD) -threads $(THREADS) -no_init -exit
KLAYOUT ?= klayout
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

port-synth: $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_floorplan.odb
port-pdn: $(PORT)/3_pdn.odb
port-gplace: $(PORT)/4_1_gplace.odb
port-place: $(PORT)/4_place.odb
port-cts: $(PORT)/5_cts.odb
port-grt: $(PORT)/5_1_grt.odb
port-route: $(PORT)/5_2_route.odb
port-eco: $(PORT)/5_3_eco.odb
port-final: $(PORT)/6_final.odb $(PORT)/6_final.gds
port-abstract: $(PORT)/rxb_port.lef $(PORT)/rxb_port_ss.lib $(PORT)/rxb_port_ff.lib $(PORT)/rxb_port_tt.lib

$(PORT)/1_synth.v: $(PORT_FILES) flow/synth.tcl $(wildcard flow/cells/*.v) flow/rxb_port.settings.tcl $(wildcard designs/rxb_port.json) | $(LIBS)
	@mkdir -p $(PORT)/logs
	$(PORT_ENV) FILES="$(PORT_FILES)" $(YOSYS) -q -l $(PORT)/logs/1_synth.log -c flow/synth.tcl

$(PORT)/2_floorplan.odb: $(PORT)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/rxb_port.settings.tcl constraints/rxb_port.sdc constraints/rxb_port.func.sdc flow/scan_swap.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/2_floorplan.log flow/floorplan.tcl

$(PORT)/3_pdn.odb: $(PORT)/2_floorplan.odb flow/pdn.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/3_pdn.log flow/pdn.tcl

$(PORT)/4_1_gplace.odb: $(PORT)/3_pdn.odb flow/global_place.tcl flow/rxb_port.settings.tcl flow/clock_schedule.tcl flow/scan_stitch.tcl \
        flow/scan_chains.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/4_1_gplace.log flow/global_place.tcl

$(PORT)/4_place.odb: $(PORT)/4_1_gplace.odb flow/place.tcl flow/report.tcl flow/rxb_port.settings.tcl flow/clock_schedule.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/4_place.log flow/place.tcl

$(PORT)/5_1_tree.odb: $(PORT)/4_place.odb flow/cts.tcl flow/clock_branches.tcl flow/clock_leaves.tcl flow/scan_reorder.tcl flow/scan_chains.tcl \
        flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/5_1_tree.log flow/cts.tcl

$(PORT)/5_cts.odb: $(PORT)/5_1_tree.odb flow/cts_repair.tcl flow/clock_branches.tcl flow/report.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/5_cts.log flow/cts_repair.tcl

$(PORT)/5_1_grt.odb: $(PORT)/5_cts.odb flow/global_route.tcl flow/partition_hold.tcl flow/route_setup.tcl flow/clock_branches.tcl flow/report.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/5_1_grt.log flow/global_route.tcl

$(PORT)/5_2_route.odb: $(PORT)/5_1_grt.odb flow/detail_route.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/5_2_route.log flow/detail_route.tcl

$(PORT)/5_2_route.spef: $(PORT)/5_2_route.odb

$(PORT)/5_3_eco.odb: $(PORT)/5_2_route.odb $(PORT)/5_2_route.spef flow/eco.tcl flow/report.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/5_3_eco.log flow/eco.tcl

$(PORT)/5_4_hold.odb: $(PORT)/5_3_eco.odb $(PORT)/5_2_route.spef flow/hold_eco.tcl flow/eco_finish.tcl flow/report.tcl \
        flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/5_4_hold.log flow/hold_eco.tcl

$(PORT)/5_4_hold.spef: $(PORT)/5_4_hold.odb

$(PORT)/6_final.odb: $(PORT)/5_4_hold.odb flow/final.tcl flow/report.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) FINAL_INPUT=5_4_hold $(RUN_OPENROAD) -log $(PORT)/logs/6_final.log flow/final.tcl

$(PORT)/6_final.def $(PORT)/6_final.v $(PORT)/6_final.spef: $(PORT)/6_final.odb

$(PORT)/6_final.gds: $(PORT)/6_final.def flow/gds.py
	$(KLAYOUT) -b -r flow/gds.py -rd def=$< -rd top=rxb_port -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(PORT)/logs/6_gds.log 2>&1 || (tail $(PORT)/logs/6_gds.log; exit 1)

# One session a corner, because with both corners loaded the fast view gets the slow clock-to-output.
$(PORT)/rxb_port_%.lib: $(PORT)/6_final.odb $(PORT)/6_final.spef flow/abstract.tcl
	$(PORT_ENV) CORNER=$* $(RUN_OPENROAD) -log $(PORT)/logs/6_abstract_$*.log flow/abstract.tcl

$(PORT)/rxb_port.lef $(PORT)/rxb_port_clock_latency.tcl: $(PORT)/rxb_port_ss.lib

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gplace: $(TOP)/4_1_gplace.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(TOP)/1_synth.v: $(TOP_FILES) flow/synth.tcl $(wildcard flow/cells/*.v) flow/rxb_top.settings.tcl $(wildcard designs/rxb_top.json) | $(LIBS)
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) FILES="$(TOP_FILES)" $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(PORT)/rxb_port.lef $(PORT)/rxb_port_ss.lib $(PORT)/rxb_port_ff.lib \
        flow/scan_swap.tcl flow/floorplan.tcl flow/load.tcl flow/rxb_top.settings.tcl constraints/rxb_top.sdc constraints/rxb_top.func.sdc
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/3_pdn.log flow/pdn.tcl

$(TOP)/4_1_gplace.odb: $(TOP)/3_pdn.odb flow/global_place.tcl flow/rxb_top.settings.tcl flow/clock_schedule.tcl flow/scan_stitch.tcl \
        flow/scan_chains.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/4_1_gplace.log flow/global_place.tcl

$(TOP)/4_place.odb: $(TOP)/4_1_gplace.odb flow/place.tcl flow/report.tcl flow/rxb_top.settings.tcl flow/clock_schedule.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/4_place.log flow/place.tcl

$(TOP)/5_1_tree.odb: $(TOP)/4_place.odb $(PORT)/rxb_port_clock_latency.tcl flow/cts.tcl flow/clock_branches.tcl flow/clock_leaves.tcl \
        flow/scan_reorder.tcl flow/scan_chains.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/5_1_tree.log flow/cts.tcl

$(TOP)/5_cts.odb: $(TOP)/5_1_tree.odb flow/cts_repair.tcl flow/clock_branches.tcl flow/report.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/5_cts.log flow/cts_repair.tcl

# The branches are tuned on one global route and routed afresh in the next session.
$(TOP)/5_1_tune.odb: $(TOP)/5_cts.odb flow/clock_tune.tcl flow/route_setup.tcl flow/clock_branches.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/5_1_tune.log flow/clock_tune.tcl

# The repair at global route is routed afresh in the next session.
$(TOP)/5_1_grt_repaired.odb: $(TOP)/5_1_tune.odb flow/global_route.tcl flow/partition_hold.tcl flow/route_setup.tcl flow/clock_branches.tcl flow/report.tcl \
    flow/rxb_top.settings.tcl
	$(TOP_ENV) GRT_REROUTE=1 $(RUN_OPENROAD) -log $(TOP)/logs/5_1_grt_repaired.log flow/global_route.tcl

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt_repaired.odb flow/global_reroute.tcl flow/route_setup.tcl flow/clock_branches.tcl flow/report.tcl \
    flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/5_1_grt.log flow/global_reroute.tcl

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/detail_route.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/5_2_route.log flow/detail_route.tcl

$(TOP)/5_2_route.spef: $(TOP)/5_2_route.odb

# Three rerouted ECO rounds on extracted wires: the clock alone, then the clock again with slew, setup and hold
# repair, then the repair alone on the clock as the round before left it, so that the last repair reads every clock
# net extracted. The Vt swaps then need no new wire.
ECO_ROUTE_FILES := flow/eco_route.tcl flow/partition_hold.tcl flow/eco_finish.tcl flow/clock_eco.tcl flow/clock_branches.tcl flow/report.tcl \
    flow/rxb_top.settings.tcl
# The repair rounds route every signal net again, from a fresh global route in a session of their own.
ECO_REROUTE_FILES := flow/eco_reroute.tcl flow/eco_finish.tcl flow/route_setup.tcl flow/clock_branches.tcl flow/report.tcl \
    flow/rxb_top.settings.tcl

$(TOP)/5_2_1_clock.odb: $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef $(ECO_ROUTE_FILES)
	$(TOP_ENV) ECO_INPUT=5_2_route ECO_OUTPUT=5_2_1_clock ECO_TAG=e1 ECO_REPAIR=0 ECO_REROUTE=changed \
	    $(RUN_OPENROAD) -log $(TOP)/logs/5_2_1_clock.log flow/eco_route.tcl

$(TOP)/5_2_1_clock.spef: $(TOP)/5_2_1_clock.odb

$(TOP)/5_2_2_repair_edit.odb: $(TOP)/5_2_1_clock.odb $(TOP)/5_2_1_clock.spef $(ECO_ROUTE_FILES)
	$(TOP_ENV) ECO_INPUT=5_2_1_clock ECO_OUTPUT=5_2_2_repair ECO_TAG=e2 ECO_REPAIR=1 ECO_REROUTE=all \
	    $(RUN_OPENROAD) -log $(TOP)/logs/5_2_2_repair_edit.log flow/eco_route.tcl

$(TOP)/5_2_2_repair.odb: $(TOP)/5_2_2_repair_edit.odb $(ECO_REROUTE_FILES)
	$(TOP_ENV) ECO_OUTPUT=5_2_2_repair $(RUN_OPENROAD) -log $(TOP)/logs/5_2_2_repair.log flow/eco_reroute.tcl

$(TOP)/5_2_2_repair.spef: $(TOP)/5_2_2_repair.odb

$(TOP)/5_2_3_repair_edit.odb: $(TOP)/5_2_2_repair.odb $(TOP)/5_2_2_repair.spef $(ECO_ROUTE_FILES)
	$(TOP_ENV) ECO_INPUT=5_2_2_repair ECO_OUTPUT=5_2_3_repair ECO_TAG=e3 ECO_REPAIR=1 ECO_REROUTE=all \
	    ECO_CLOCK=0 ECO_SETUP_MARGIN=25 ECO_SLEW_MARGIN=40 $(RUN_OPENROAD) -log $(TOP)/logs/5_2_3_repair_edit.log \
	    flow/eco_route.tcl

$(TOP)/5_2_3_repair.odb: $(TOP)/5_2_3_repair_edit.odb $(ECO_REROUTE_FILES)
	$(TOP_ENV) ECO_OUTPUT=5_2_3_repair $(RUN_OPENROAD) -log $(TOP)/logs/5_2_3_repair.log flow/eco_reroute.tcl

$(TOP)/5_2_3_repair.spef: $(TOP)/5_2_3_repair.odb

# Vt trim of the scheduled branches on the extracted route, with every wire kept
$(TOP)/5_2_4_trim.odb: $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef flow/clock_trim.tcl flow/clock_branches.tcl \
    flow/rxb_top.settings.tcl
	$(TOP_ENV) ECO_INPUT=5_2_route $(RUN_OPENROAD) -log $(TOP)/logs/5_2_4_trim.log flow/clock_trim.tcl

$(TOP)/5_2_4_trim.spef: $(TOP)/5_2_4_trim.odb

# The Vt swaps come after the trim of the detailed route. TOP_ECO_ROUNDS=3 puts the three rounds above before them.
TOP_ECO_ROUNDS ?= 0
ifeq ($(TOP_ECO_ROUNDS),0)
TOP_ECO_INPUT := 5_2_4_trim
else
TOP_ECO_INPUT := 5_2_3_repair
endif

$(TOP)/5_3_eco.odb: $(TOP)/$(TOP_ECO_INPUT).odb $(TOP)/$(TOP_ECO_INPUT).spef flow/eco.tcl flow/report.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) ECO_INPUT=$(TOP_ECO_INPUT) $(RUN_OPENROAD) -log $(TOP)/logs/5_3_eco.log flow/eco.tcl

$(TOP)/6_final.odb: $(TOP)/5_3_eco.odb flow/final.tcl flow/report.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/6_final.log flow/final.tcl

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# The top's own views for chip integration, one corner a session as for the partition
top-abstract: $(TOP)/rxb_top.lef $(TOP)/rxb_top_ss.lib $(TOP)/rxb_top_ff.lib $(TOP)/rxb_top_tt.lib

$(TOP)/rxb_top_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/abstract.tcl
	$(TOP_ENV) CORNER=$* $(RUN_OPENROAD) -log $(TOP)/logs/6_abstract_$*.log flow/abstract.tcl

$(TOP)/rxb_top.lef: $(TOP)/rxb_top_ss.lib

# The partition's layout goes in whole; the kit ships the SRAM macros without one.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(PORT)/6_final.gds flow/gds.py
	$(KLAYOUT) -b -r flow/gds.py -rd def=$< -rd top=rxb_top -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(LEFS) $(MACRO_LEFS) $(PORT)/rxb_port.lef" -rd gds="$(CELL_GDS) $(PORT)/6_final.gds" -rd empty='fake.*' \
	    > $(TOP)/logs/6_gds.log 2>&1 || (tail $(TOP)/logs/6_gds.log; exit 1)

# ---------------------------------------------------------------------------
# Flow checks
# ---------------------------------------------------------------------------

# The partition through global placement, failing on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply pin.
ci-flow: $(PORT)/4_1_gplace.odb

check-floorplan: $(PORT)/4_place.odb $(TOP)/4_place.odb
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/check_floorplan.log scripts/check_floorplan.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The checker must fail on a hand-made partition with every floorplan fault, and name each one.
check-floorplan-selftest:
	@mkdir -p $(BUILD)/flow
	LEVEL=rxb_port BUILD_DIR=$(BUILD)/flow LAYOUT=tests/cases/floorplan_bad_port.def \
	    SETTINGS=tests/cases/floorplan_bad_settings.tcl $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/flow/floorplan_selftest.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_floorplan exited $$status on the bad case, not 1"; exit 1; fi; \
	while read -r line; do \
	    grep -qF "$$line" $(BUILD)/flow/floorplan_selftest.log || { echo "missing: $$line"; exit 1; }; \
	done < tests/cases/floorplan_bad_port.expect; \
	echo "check_floorplan failed the bad case on all $$(wc -l < tests/cases/floorplan_bad_port.expect) expected items"

clean-flow:
	rm -rf $(PORT) $(TOP)

# ---------------------------------------------------------------------------
# Sign-off metrics
# ---------------------------------------------------------------------------
# Clock trees, hold buffers, Vt share and flat timing, which the signoff command does not measure.

.PHONY: flat-sta clock-check level-metrics metrics metrics-selftest
STA ?= sta
METRICS := $(BUILD)/metrics
METRICS_THREADS ?= 2
METRICS_ENV = OUT=$(METRICS) THREADS=$(METRICS_THREADS)
# The stage the metrics read. Before 6_final, flat runs use netlists and placement parasitics written from the
# databases of that stage into $(METRICS)/<stage>/.
METRICS_STAGE ?= 6_final
ifeq ($(METRICS_STAGE),6_final)
FLAT_INPUTS := $(TOP)/6_final.v $(PORT)/6_final.v $(TOP)/6_final.spef $(PORT)/6_final.spef
FLAT_FILES = TOP_NETLIST=$(TOP)/6_final.v PORT_NETLIST=$(PORT)/6_final.v TOP_SPEF=$(TOP)/6_final.spef \
    PORT_SPEF=$(PORT)/6_final.spef
STAGE_SPEF = 6_final.spef
else
FLAT_INPUTS := $(METRICS)/$(METRICS_STAGE)/rxb_top.v $(METRICS)/$(METRICS_STAGE)/rxb_port.v
FLAT_FILES = TOP_NETLIST=$(METRICS)/$(METRICS_STAGE)/rxb_top.v PORT_NETLIST=$(METRICS)/$(METRICS_STAGE)/rxb_port.v \
    TOP_SPEF='$(METRICS)/$(METRICS_STAGE)/rxb_top_{corner}.spef' PORT_SPEF='$(METRICS)/$(METRICS_STAGE)/rxb_port_{corner}.spef'
STAGE_SPEF =
endif
# The partitions' own clock crossings, which the top's SDC cannot see, for the flat runs
FLAT_SDC ?= $(wildcard constraints/rxb_top.flat.sdc)

$(METRICS)/%/rxb_port.v: $(PORT)/%.odb scripts/flat_sta.tcl | $(LIBS)
	@mkdir -p $(@D)
	LIB_DIR=$(LIB_DIR) $(METRICS_ENV) EXPORT_DB=$< EXPORT_TO=$(@D)/rxb_port $(OPENROAD) -threads $(METRICS_THREADS) -no_init -exit \
	    scripts/flat_sta.tcl > $(@D)/rxb_port_export.log 2>&1

$(METRICS)/%/rxb_top.v: $(TOP)/%.odb scripts/flat_sta.tcl | $(LIBS)
	@mkdir -p $(@D)
	LIB_DIR=$(LIB_DIR) $(METRICS_ENV) EXPORT_DB=$< EXPORT_TO=$(@D)/rxb_top $(OPENROAD) -threads $(METRICS_THREADS) -no_init -exit \
	    scripts/flat_sta.tcl > $(@D)/rxb_top_export.log 2>&1

# Flat setup and hold at SS and FF in both modes, one session a mode and corner
flat-sta: $(FLAT_INPUTS) | $(LIBS)
	$(TOP_ENV) $(METRICS_ENV) $(FLAT_FILES) EXTRA_SDC="$(FLAT_SDC)" $(STA) -no_init -exit scripts/flat_sta.tcl

# Insertion, skew, scheduled offsets and clock slew of each level, and of the top flat, in both modes
clock-check: $(FLAT_INPUTS) | $(LIBS)
	@status=0; for mode in func shift; do \
	    $(PORT_ENV) $(METRICS_ENV) MODE=$$mode DB=$(PORT)/$(METRICS_STAGE).odb SPEF=$(if $(STAGE_SPEF),$(PORT)/$(STAGE_SPEF)) \
	        $(STA) -no_init -exit scripts/clock_check.tcl || status=1; \
	    $(TOP_ENV) $(METRICS_ENV) MODE=$$mode DB=$(TOP)/$(METRICS_STAGE).odb SPEF=$(if $(STAGE_SPEF),$(TOP)/$(STAGE_SPEF)) \
	        $(STA) -no_init -exit scripts/clock_check.tcl || status=1; \
	    $(TOP_ENV) $(METRICS_ENV) MODE=$$mode FLAT=1 $(FLAT_FILES) EXTRA_SDC="$(FLAT_SDC)" \
	        $(STA) -no_init -exit scripts/clock_check.tcl || status=1; \
	done; exit $$status

# The clock schedule document's table, from the final routed and extracted top; fails while a group is off plan.
# It has no database prerequisite, so it reads the final top as it is and cannot start a rebuild.
.PHONY: clock-schedule-table
clock-schedule-table: | $(LIBS)
	$(TOP_ENV) $(METRICS_ENV) MODE=func DB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef \
	    SCHEDULE_RST=doc/clock_schedule_table.rst $(STA) -no_init -exit scripts/clock_check.tcl

# Hold-buffer area and SLVT share of each level
level-metrics:
	@status=0; \
	$(PORT_ENV) LAYOUT=$(PORT)/$(METRICS_STAGE).odb $(OPENROAD) -threads $(METRICS_THREADS) -no_init -exit \
	    scripts/level_metrics.tcl || status=1; \
	$(TOP_ENV) LAYOUT=$(TOP)/$(METRICS_STAGE).odb $(OPENROAD) -threads $(METRICS_THREADS) -no_init -exit \
	    scripts/level_metrics.tcl || status=1; \
	exit $$status

metrics: level-metrics clock-check flat-sta

# Each metrics script must fail its hand-made bad case and name every expected item.
SELFTEST := $(METRICS)/selftest
FLAT_CASE = TOP_NETLIST=tests/cases/metrics_flat_top.v PORT_NETLIST=tests/cases/metrics_flat_port.v \
    TOP_SPEF=tests/cases/metrics_flat_top.spef PORT_SPEF=tests/cases/metrics_flat_port.spef PORT_DIR=tests/cases
expect_failure = status=$$?; if [ $$status -ne 1 ]; then echo "$(1) exited $$status on the bad case, not 1"; exit 1; fi; \
    while read -r line; do grep -qF "$$line" $(2) || { echo "$(1) missing: $$line"; exit 1; }; done < $(3); \
    echo "$(1) failed the bad case on all $$(wc -l < $(3)) expected items"

metrics-selftest: | $(LIBS)
	@mkdir -p $(SELFTEST)
	@LIB_DIR=$(LIB_DIR) OUT=$(SELFTEST) THREADS=$(METRICS_THREADS) $(FLAT_CASE) SDC=tests/cases/metrics_flat_bad.sdc \
	    $(STA) -no_init -exit scripts/flat_sta.tcl > $(SELFTEST)/flat_sta.log 2>&1; \
	$(call expect_failure,flat_sta,$(SELFTEST)/flat_sta.log,tests/cases/metrics_flat_bad.expect)
	@LIB_DIR=$(LIB_DIR) OUT=$(SELFTEST)/flat_hold_ss THREADS=$(METRICS_THREADS) $(FLAT_CASE) \
	    SDC=tests/cases/metrics_flat_hold_ss.sdc $(STA) -no_init -exit scripts/flat_sta.tcl > $(SELFTEST)/flat_sta_hold_ss.log 2>&1; \
	$(call expect_failure,flat_sta_hold_ss,$(SELFTEST)/flat_sta_hold_ss.log,tests/cases/metrics_flat_hold_ss.expect)
	@LEVEL=rxb_top FLAT=1 MODE=func LIB_DIR=$(LIB_DIR) OUT=$(SELFTEST) THREADS=$(METRICS_THREADS) $(FLAT_CASE) \
	    SDC=tests/cases/metrics_clock_bad.sdc $(STA) -no_init -exit scripts/clock_check.tcl > $(SELFTEST)/clock_check.log 2>&1; \
	$(call expect_failure,clock_check,$(SELFTEST)/clock_check.log,tests/cases/metrics_clock_bad.expect)
	@LEVEL=rxb_port LAYOUT=tests/cases/metrics_levels_port.def SETTINGS=tests/cases/metrics_levels_settings.tcl \
	    $(OPENROAD) -no_init -exit scripts/level_metrics.tcl > $(SELFTEST)/level_metrics.log 2>&1; \
	$(call expect_failure,level_metrics,$(SELFTEST)/level_metrics.log,tests/cases/metrics_levels_port.expect)
	@TABLE=$(SELFTEST)/hold_buffers_table.rst PORT_LAYOUT=tests/cases/metrics_levels_port.def \
	    TOP_LAYOUT=tests/cases/metrics_levels_absent.def SETTINGS=tests/cases/metrics_levels_settings.tcl \
	    $(OPENROAD) -no_init -exit scripts/level_metrics.tcl > $(SELFTEST)/level_table.log 2>&1; \
	$(call expect_failure,level_metrics_table,$(SELFTEST)/level_table.log,tests/cases/metrics_levels_table.expect)

# Hold-buffer count, area and share of each level, as the table that the integration notes include
.PHONY: hold-table
hold-table:
	TABLE=doc/hold_buffers_table.rst PORT_LAYOUT=$(PORT)/$(METRICS_STAGE).odb TOP_LAYOUT=$(TOP)/$(METRICS_STAGE).odb \
	    PORT_DIR=$(PORT) THREADS=$(METRICS_THREADS) $(OPENROAD) -no_init -exit scripts/level_metrics.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-selftest
HANDOFF ?= $(BUILD)/handoff
HANDOFF_VIEWS := $(foreach level,rxb_port rxb_top,$(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v \
    $(BUILD)/$(level)/6_final.spef $(BUILD)/$(level)/$(level).lef $(foreach c,ss tt ff,$(BUILD)/$(level)/$(level)_$(c).lib))
# The views of both levels with their manifest, read back, once the final stages and abstracts exist
handoff: | $(HANDOFF_VIEWS) $(LIBS)
	BUILD=$(BUILD) LIB_DIR=$(LIB_DIR) THREADS=$(METRICS_THREADS) OPENROAD=$(OPENROAD) scripts/handoff.sh $(HANDOFF)
	$(MAKE) handoff-check

handoff-check:
	LIB_DIR=$(LIB_DIR) THREADS=$(METRICS_THREADS) STA=$(STA) OPENROAD=$(OPENROAD) scripts/handoff_check.sh $(HANDOFF)

# The read-back check must fail, naming each file, on a copy of the hand-off with one view removed and one cut short
handoff-selftest:
	LIB_DIR=$(LIB_DIR) THREADS=$(METRICS_THREADS) scripts/handoff_check.sh --selftest $(HANDOFF)

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

.PHONY: formal formal-selftest
# The held counter response of top_apb stays steady from its serve to its capture on pclk
formal:
	BUILD=$(BUILD) tests/formal/check.sh

# The proof must fail on a copy of top_apb that clears the response in reset
formal-selftest:
	BUILD=$(BUILD) tests/formal/check.sh --selftest

# ---------------------------------------------------------------------------
# Own sign-off checks
# ---------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest lossless signoff

# Every chain of both levels shifted through the final netlists
scan-sim: $(PORT)/6_final.v $(TOP)/6_final.v
	THREADS=$(THREADS) scripts/scan_shift.sh rxb_port $(PORT)/6_final.v
	THREADS=$(THREADS) scripts/scan_shift.sh rxb_top $(TOP)/6_final.v $(PORT)/6_final.v

# The shift check must pass a small good netlist and fail each broken copy of it
scan-sim-selftest:
	THREADS=$(THREADS) scripts/scan_shift.sh --selftest

# Four-state check after reset, on the RTL and the synthesized netlists of both levels
xcheck: $(PORT)/1_synth.v $(TOP)/1_synth.v | $(LIBS)
	BUILD=$(BUILD) scripts/xcheck.sh

# The check must fail, naming the output, on a copy of the RTL with one register's reset removed
xcheck-selftest:
	BUILD=$(BUILD) scripts/xcheck.sh --selftest

# The lossless-size runs of the bench after earlier traffic, too long for the sign-off command's list
lossless:
	THREADS=$(THREADS) scripts/lossless.sh $(BUILD)/lossless

# Every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks
signoff: all
	THREADS=$(THREADS) scripts/signoff.sh

# ---------------------------------------------------------------------------
# Models and continuous integration
# ---------------------------------------------------------------------------

.PHONY: model ci
# Both Murphi models and their negative variants, then the cycle model of the bank schedule (outside CI).
model:
	$(MAKE) -C model/murphi all negative
	$(MAKE) -C model/bank_sched run

# The test command of the README.
ci:
	THREADS=$(THREADS) scripts/ci.sh
