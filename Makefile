# Filigree-RXB build

THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME THREADS

.PHONY: all port-synth port-floorplan port-pdn port-gplace port-place port-abstract \
        top-synth top-floorplan top-pdn top-gplace top-place ci-flow check-floorplan check-floorplan-selftest clean-flow
.DELETE_ON_ERROR:

all: top-place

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

port-synth: $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_floorplan.odb
port-pdn: $(PORT)/3_pdn.odb
port-gplace: $(PORT)/4_1_gplace.odb
port-place: $(PORT)/4_place.odb
port-abstract: $(PORT)/rxb_port.lef $(PORT)/rxb_port_ss.lib $(PORT)/rxb_port_ff.lib $(PORT)/rxb_port_tt.lib

$(PORT)/1_synth.v: $(PORT_FILES) flow/synth.tcl $(wildcard flow/cells/*.v) flow/rxb_port.settings.tcl $(wildcard designs/rxb_port.json) | $(LIBS)
	@mkdir -p $(PORT)/logs
	$(PORT_ENV) FILES="$(PORT_FILES)" $(YOSYS) -q -l $(PORT)/logs/1_synth.log -c flow/synth.tcl

$(PORT)/2_floorplan.odb: $(PORT)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/rxb_port.settings.tcl constraints/rxb_port.sdc constraints/rxb_port.func.sdc flow/scan_swap.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/2_floorplan.log flow/floorplan.tcl

$(PORT)/3_pdn.odb: $(PORT)/2_floorplan.odb flow/pdn.tcl flow/rxb_port.settings.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/3_pdn.log flow/pdn.tcl

$(PORT)/4_1_gplace.odb: $(PORT)/3_pdn.odb flow/global_place.tcl flow/rxb_port.settings.tcl flow/clock_schedule.tcl flow/scan_stitch.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/4_1_gplace.log flow/global_place.tcl

$(PORT)/4_place.odb: $(PORT)/4_1_gplace.odb flow/place.tcl flow/report.tcl flow/rxb_port.settings.tcl flow/clock_schedule.tcl
	$(PORT_ENV) $(RUN_OPENROAD) -log $(PORT)/logs/4_place.log flow/place.tcl

# One session a corner, because with both corners loaded the fast view gets the slow clock-to-output.
$(PORT)/rxb_port_%.lib: $(PORT)/4_place.odb flow/abstract.tcl
	$(PORT_ENV) CORNER=$* $(RUN_OPENROAD) -log $(PORT)/logs/5_abstract_$*.log flow/abstract.tcl

$(PORT)/rxb_port.lef: $(PORT)/rxb_port_ss.lib

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gplace: $(TOP)/4_1_gplace.odb
top-place: $(TOP)/4_place.odb

$(TOP)/1_synth.v: $(TOP_FILES) flow/synth.tcl $(wildcard flow/cells/*.v) flow/rxb_top.settings.tcl $(wildcard designs/rxb_top.json) | $(LIBS)
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) FILES="$(TOP_FILES)" $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(PORT)/rxb_port.lef $(PORT)/rxb_port_ss.lib $(PORT)/rxb_port_ff.lib \
        flow/scan_swap.tcl flow/floorplan.tcl flow/load.tcl flow/rxb_top.settings.tcl constraints/rxb_top.sdc constraints/rxb_top.func.sdc
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/rxb_top.settings.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/3_pdn.log flow/pdn.tcl

$(TOP)/4_1_gplace.odb: $(TOP)/3_pdn.odb flow/global_place.tcl flow/rxb_top.settings.tcl flow/clock_schedule.tcl flow/scan_stitch.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/4_1_gplace.log flow/global_place.tcl

$(TOP)/4_place.odb: $(TOP)/4_1_gplace.odb flow/place.tcl flow/report.tcl flow/rxb_top.settings.tcl flow/clock_schedule.tcl
	$(TOP_ENV) $(RUN_OPENROAD) -log $(TOP)/logs/4_place.log flow/place.tcl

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
