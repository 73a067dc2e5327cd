# Olathe-SAE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK ?= sae_tile
BUILD ?= build
OUT := $(BUILD)/$(BLOCK)

# Sources and constraints by block
RTL_sae_tile := rtl/sae_tile.sv rtl/sae_lane.sv rtl/sae_regfile.sv rtl/sae_clock_gate.sv
SDC_sae_tile := constraints/sae_tile.sdc

# Derive these from the block every time, since a sub-make for another block
# would otherwise take the parent's exported lists from its environment.
RTL_FILES = $(RTL_$(BLOCK))
SDC_FILE = $(SDC_$(BLOCK))
MACRO_LIBS = $(MACRO_LIBS_$(BLOCK))
BLACKBOXES = $(BLACKBOXES_$(BLOCK))

export BLOCK RTL_FILES SDC_FILE MACRO_LIBS BLACKBOXES
export RESULTS_DIR := $(abspath $(OUT))
export FLOW_HOME ?= /opt/orfs/flow
export SCAN_EN_FREE := 1

# Sign-off runs hold scan_en by case analysis, so the flow's free scan_en
# must not reach them from make's environment. The includes below name the
# run folders in their rules, so these come first.
SIGNOFF ?= env -u SCAN_EN_FREE signoff
SIGNOFF_OUT := $(BUILD)/signoff

include tools/tools.mk

# Name the hooks by their path in the project, so that no stage key holds the
# checkout's own path and a build moves between checkouts
LAYOUT_HOOKS_FILE := $(patsubst $(CURDIR)/%,%,$(LAYOUT_HOOKS))

FLOW_SETUP := flow/common/platform.tcl flow/common/setup.tcl flow/common/scan_swap.tcl \
    flow/common/scan_stitch.tcl flow/common/report_cells.tcl flow/$(BLOCK)/setup.tcl $(LAYOUT_HOOKS_FILE)

include flow/sae_engine/engine.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/views.mk

.PHONY: model synth floorplan pdn place cts route eco views final gds check-floorplan ci-flow equivalence clean-block FORCE

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
views: $(OUT)/views/$(BLOCK).lef
final: $(OUT)/final.def
gds: $(OUT)/final.gds

# A stage key holds the hash of the stage's inputs and is rewritten only when
# that changes, so a stage runs again on new content, never on a new date.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Synthesis
$(OUT)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) $(SDC_FILE) $(MACRO_LIBS) tools/synth.tcl flow/common/platform.tcl,$(BLOCK) $(BLACKBOXES))

$(OUT)/synth.v: $(OUT)/synth.key
	$(run_synthesis)

# Layout stages, each from the database of the one before
$(OUT)/floorplan.key: $(OUT)/synth.v FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/floorplan.tcl)

$(OUT)/floorplan.odb: $(OUT)/floorplan.key
	$(call run_layout,flow/$(BLOCK)/floorplan.tcl,floorplan)

$(OUT)/pdn.key: $(OUT)/floorplan.odb FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/pdn.tcl)

$(OUT)/pdn.odb: $(OUT)/pdn.key
	$(call run_layout,flow/$(BLOCK)/pdn.tcl,pdn)

$(OUT)/place.key: $(OUT)/pdn.odb FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/place.tcl)

$(OUT)/place.odb: $(OUT)/place.key
	$(call run_layout,flow/$(BLOCK)/place.tcl,place)

$(OUT)/cts.key: $(OUT)/place.odb FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/clock.tcl)

$(OUT)/cts.odb: $(OUT)/cts.key
	$(call run_layout,flow/$(BLOCK)/clock.tcl,cts)

$(OUT)/route.key: $(OUT)/cts.odb FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/route.tcl)

$(OUT)/route.odb: $(OUT)/route.key
	$(call run_layout,flow/$(BLOCK)/route.tcl,route)

# A block that sets ECO_WIRES starts its ECO stage on sign-off's extraction
# of the routed DEF, with the macro abstracts in ECO_WIRES_LEFS. A block that
# sets ECO_PORT_WINDOW has the stage's skew buffers measured afterwards, and
# the stage redone without those that leave their register outside the
# window (eco-skew in flow/sae_engine/engine.mk).
ECO_SCRIPTS = $(if $(ECO_WIRES),scripts/export_layout.tcl) $(if $(ECO_PORT_WINDOW),scripts/port_skew.tcl)

$(OUT)/eco.key: $(OUT)/route.odb FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/eco.tcl $(ECO_SCRIPTS),$(strip $(ECO_WIRES) $(ECO_PORT_WINDOW) $(ECO_SKEW_CORNERS)))

$(OUT)/eco.odb: export STAGE_SPEF = $(if $(ECO_WIRES),$(abspath $(OUT)/eco_parasitics/parasitics.spef))
$(OUT)/eco.odb: $(OUT)/eco.key
	$(if $(ECO_WIRES),$(call run_extraction,$(OUT)/route.def,eco_parasitics,$(OUT)/eco_parasitics,$(ECO_WIRES_LEFS)))
	$(if $(ECO_PORT_WINDOW),rm -rf $(ECO_SKEW) && mkdir -p $(ECO_SKEW) && touch $(ECO_SKEW)/barred.txt)
	$(call run_layout,flow/$(BLOCK)/eco.tcl,eco)
	$(if $(ECO_PORT_WINDOW),$(SUBMAKE) eco-skew)

# Abstract and timing views, from the placed block unless VIEW_STAGE names
# another. With VIEW_STAGE=final they come from the final DEF on sign-off's
# extraction (scripts/views.mk). The engine's views always do
# (flow/sae_engine/engine.mk).
VIEW_STAGE ?= place
export VIEW_STAGE

ifneq ($(BLOCK),sae_engine)
ifeq ($(VIEW_STAGE),final)
$(OUT)/views.key: $(OUT)/final.def FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) $(VIEW_SCRIPTS),$(VIEW_STAGE) $(VIEW_MACRO_LEFS_$(BLOCK)))

$(OUT)/views/$(BLOCK).lef: $(OUT)/views.key
	$(call write_signoff_views,$(BLOCK),$(OUT),$(VIEW_MACRO_LEFS_$(BLOCK)),final)
else
$(OUT)/views.key: $(OUT)/$(VIEW_STAGE).odb FORCE
	$(call stage_key,$< $(SDC_FILE) $(FLOW_SETUP) flow/$(BLOCK)/views.tcl,$(VIEW_STAGE))

$(OUT)/views/$(BLOCK).lef: $(OUT)/views.key
	$(run_views)
endif
endif

# Final database, DEF and netlist, from the ECO stage unless FINAL_STAGE names another
FINAL_STAGE ?= eco
export FINAL_STAGE

$(OUT)/final.key: $(OUT)/$(FINAL_STAGE).odb FORCE
	$(call stage_key,$< flow/common/setup.tcl flow/common/platform.tcl flow/common/final.tcl,$(FINAL_STAGE))

$(OUT)/final.def: $(OUT)/final.key
	$(call run_layout,flow/common/final.tcl,final)

# GDS: the kit's cells and each hardened block's own GDS, merged into the final DEF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The SRAM model has no layout and stays an empty cell, as a black box
GDS_LEFS_sae_engine := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD)/sae_tile/views/sae_tile.lef
GDS_MACROS_sae_engine := $(BUILD)/sae_tile/final.gds
GDS_ALLOW_EMPTY_sae_engine := fakeregfile_.*

GDS_INPUTS := $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS) $(GDS_LEFS_$(BLOCK)) $(GDS_MACROS_$(BLOCK))

# The engine takes the tile's GDS as it stands, like its views. A tile rebuilt
# from here would leave the engine's layout on the older views.
ifeq ($(BLOCK),sae_engine)
$(BUILD)/sae_tile/final.gds:
	@echo "gds: no $@, build the tile first (make BLOCK=sae_tile gds views VIEW_STAGE=final)"
	@exit 1
endif

$(OUT)/gds.key: $(OUT)/final.def $(GDS_MACROS_$(BLOCK)) FORCE
	$(call stage_key,$(OUT)/final.def $(GDS_INPUTS) scripts/merge_gds.py,$(GDS_ALLOW_EMPTY_$(BLOCK)))

$(OUT)/final.gds: $(OUT)/gds.key
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(OUT)/final.def --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(GDS_LEFS_$(BLOCK))) $(addprefix --cells ,$(GDS_CELLS)) \
	    $(addprefix --macro ,$(GDS_MACROS_$(BLOCK))) \
	    $(if $(GDS_ALLOW_EMPTY_$(BLOCK)),--allow-empty '$(GDS_ALLOW_EMPTY_$(BLOCK))') \
	    --out $@ 2>&1 | tee $(OUT)/logs/gds.log

# Floorplan and scan targets of the placed tile
check-floorplan: $(OUT)/place.odb
	$(call run_layout,scripts/check_tile_floorplan.tcl,check_floorplan)

# CI: the flow through placement, its checks, then equivalence with the RTL
ci-flow: $(OUT)/place.odb
	$(call run_layout,flow/common/ci_checks.tcl,ci_checks)
	$(MAKE) check-floorplan
	$(MAKE) equivalence

equivalence: $(OUT)/place.odb
	$(run_equivalence)

# Continuous integration: function at both levels, the throughput runs that
# stay listed misses, the tile through placement with its checks and
# equivalence, the early constraint checks of both levels, and the engine's
# floorplan check
# Extra options of the whole sign-off runs (--record, --release)
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-early

ci: ci-function
	$(MAKE) check-throughput checks-test-throughput
	$(MAKE) BLOCK=sae_tile ci-flow
	$(MAKE) ci-early
	$(MAKE) engine-check-test
	$(MAKE) BLOCK=sae_engine place
	$(MAKE) engine-check
	@echo "ci: all steps passed"

ci-function:
	$(SIGNOFF) run signoff/sae_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci-engine-function
	$(SIGNOFF) run signoff/sae_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci-tile-function

ci-early:
	$(MAKE) BLOCK=sae_tile views
	$(MAKE) BLOCK=sae_engine synth
	$(SIGNOFF) run signoff/sae_tile.toml --early $(BUILD)/sae_tile/place.def -j 8 --out $(SIGNOFF_OUT)/ci-tile-early
	$(SIGNOFF) run signoff/sae_engine.toml --early $(BUILD)/sae_engine/synth.v -j 8 --out $(SIGNOFF_OUT)/ci-engine-early

# Whole sign-off: both levels from RTL to GDS and their views, the sign-off
# command on each, the hand-off folder, the models' constraints against the
# engine's sign-off run, then the project's own checks. A failure of one step
# doesn't stop the next, and the target fails at the end if any step failed.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) BLOCK=sae_tile gds && $(MAKE) BLOCK=sae_tile views VIEW_STAGE=final || failed="$$failed tile-layout"; \
	$(SIGNOFF) run signoff/sae_tile.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sae_tile || failed="$$failed sae_tile"; \
	$(MAKE) BLOCK=sae_engine gds engine-views VIEW_STAGE=eco || failed="$$failed engine-layout"; \
	$(SIGNOFF) run signoff/sae_engine.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sae_engine || failed="$$failed sae_engine"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) handoff-model-check && $(MAKE) handoff-model-check-test || failed="$$failed model-constraints"; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(MAKE) model-report && $(MAKE) model-test || failed="$$failed models"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Protocol model runs, outside CI
model:
	model/murphi/run.sh

clean-block:
	rm -rf $(OUT)

FORCE:
