# Release 1.2's error-mask ECO

ECO_SRC := $(BUILD)/eco
ECO_OUT := $(BUILD)/sae_engine_eco
# The ECO reads release 1.1's final engine and never writes it
ECO_BASE := $(BUILD)/sae_engine

ECO_RTL_NAMES := $(notdir $(RTL_sae_engine))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/rtl/,$(ECO_RTL_NAMES))
ECO_BENCH := $(ECO_SRC)/tb/sae_engine_tb.sv
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-synth eco-layout eco-views eco-gds eco-engine eco-clean

# Patched copies of the RTL and the bench, made again whenever a source or a
# patch changes. A patch that does not apply cleanly stops make.
define apply_patch
	rm -rf $(ECO_SRC)/$(1) $(ECO_SRC)/$(1).new
	mkdir -p $(ECO_SRC)/$(1).new
	cp -r $(1) $(ECO_SRC)/$(1).new/
	patch --batch --forward -p1 -d $(ECO_SRC)/$(1).new < $(2)
	@if find $(ECO_SRC)/$(1).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "eco: FAIL $(2) left rejects or backups"; exit 1; fi
	mv $(ECO_SRC)/$(1).new/$(1) $(ECO_SRC)/$(1)
	rmdir $(ECO_SRC)/$(1).new
	touch $@
endef

$(ECO_SRC)/rtl.key: FORCE
	$(call stage_key,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch,eco rtl)

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.key
	$(call apply_patch,rtl,eco/rtl.patch)

$(ECO_SRC)/tb.key: FORCE
	$(call stage_key,$(sort $(wildcard tb/*.sv)) eco/tb.patch,eco tb)

$(ECO_SRC)/tb.done: $(ECO_SRC)/tb.key
	$(call apply_patch,tb,eco/tb.patch)

$(ECO_RTL_FILES): $(ECO_SRC)/rtl.done
$(ECO_BENCH): $(ECO_SRC)/tb.done

eco-sources: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done

# Synthesis of the patched RTL, with the release's synthesis script, through
# the synthesis rule of the main Makefile in a folder of its own
eco-synth: $(ECO_SRC)/rtl.done
	$(MAKE) --no-print-directory BLOCK=sae_engine OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL_FILES)" synth

# Cone copy: the commands that patch the layout, and what they add
ECO_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [liberty_files SS]' | tclsh)
ECO_MACRO_LEFS := $(BUILD)/sae_tile/views/sae_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
ECO_CHANGED := err$$_DFF_P_
ECO_FLOP := SDFHx1_ASAP7_75t_L

$(ECO_OUT)/patch.key: FORCE
	$(call stage_key,$(ECO_OUT)/synth.v $(ECO_BASE)/final.v eco/patch_netlist.py $(ECO_MACRO_LEFS),$(ECO_CHANGED) $(ECO_FLOP))

$(ECO_OUT)/patch/patch.tcl: $(ECO_OUT)/patch.key
	@mkdir -p $(@D)
	$(PYTHON) eco/patch_netlist.py --new $(ECO_OUT)/synth.v --old $(ECO_BASE)/final.v \
	    $(addprefix --liberty ,$(ECO_LIBS)) $(addprefix --macro-lef ,$(ECO_MACRO_LEFS)) \
	    --changed '$(ECO_CHANGED)' --flop-cell $(ECO_FLOP) --tcl $@.new --summary $(@D)/summary.json
	mv $@.new $@

# The ECO stage on release 1.1's final database
ECO_STAGE_INPUTS = $(ECO_BASE)/final.odb $(ECO_OUT)/patch/patch.tcl eco/functional_eco.tcl $(SDC_sae_engine) \
    flow/common/platform.tcl flow/common/setup.tcl flow/common/report_cells.tcl flow/sae_engine/setup.tcl \
    $(LAYOUT_HOOKS) $(TILE_VIEWS)/sae_tile.lef $(sort $(wildcard $(TILE_VIEWS)/sae_tile_*.lib))

$(ECO_OUT)/eco.key: $(ECO_OUT)/patch/patch.tcl FORCE
	$(call stage_key,$(ECO_STAGE_INPUTS))

$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.key
	$(call run_layout_at,eco/functional_eco.tcl,eco,$(ECO_OUT),\
	    BLOCK=sae_engine SDC_FILE=$(SDC_sae_engine) ECO_BASE_DB=$(abspath $(ECO_BASE)/final.odb) \
	    ECO_PATCH=$(abspath $(ECO_OUT)/patch/patch.tcl))

eco-layout: $(ECO_OUT)/eco.odb

# Final database, DEF and netlist of the ECO engine
$(ECO_OUT)/final.key: $(ECO_OUT)/eco.odb FORCE
	$(call stage_key,$< flow/common/setup.tcl flow/common/platform.tcl flow/common/final.tcl,eco)

$(ECO_OUT)/final.def: $(ECO_OUT)/final.key
	$(call run_layout_at,flow/common/final.tcl,final,$(ECO_OUT),BLOCK=sae_engine SDC_FILE=$(SDC_sae_engine) FINAL_STAGE=eco)

# GDS, merged as the release's engine is
ECO_GDS_INPUTS = $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS) $(GDS_LEFS_sae_engine) $(GDS_MACROS_sae_engine)

$(ECO_OUT)/gds.key: $(ECO_OUT)/final.def FORCE
	$(call stage_key,$(ECO_OUT)/final.def $(ECO_GDS_INPUTS) scripts/merge_gds.py,$(GDS_ALLOW_EMPTY_sae_engine))

$(ECO_OUT)/final.gds: $(ECO_OUT)/gds.key
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_OUT)/final.def --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(GDS_LEFS_sae_engine)) $(addprefix --cells ,$(GDS_CELLS)) \
	    $(addprefix --macro ,$(GDS_MACROS_sae_engine)) --allow-empty '$(GDS_ALLOW_EMPTY_sae_engine)' \
	    --out $@ 2>&1 | tee $(ECO_OUT)/logs/gds.log

# Abstract and timing views from the routed ECO database
$(ECO_OUT)/views.key: $(ECO_OUT)/eco.odb $(ECO_OUT)/final.def FORCE
	$(call stage_key,$< $(ECO_OUT)/final.def $(SDC_sae_engine) $(ECO_STAGE_INPUTS) scripts/engine_views.tcl \
	    scripts/export_layout.tcl scripts/model_slew.py,eco)

# Write the models on sign-off's extraction, and retime the data-slew axis of
# every input check. The layout tool's own extractor gives about 8% more
# capacitance than sign-off's. Its model writer also keeps the wire from each
# pin to its first cell at its zero-slew delay, while the timer slows that
# wire as the input slew grows (4 ps at 40 ps on the weight stream). Each
# column now comes from the timer at that slew on the same extraction; the
# clock-slew rows stay the writer's.
ECO_MODEL_CORNERS := ss tt ff
ECO_PARASITICS := $(ECO_OUT)/parasitics

$(ECO_OUT)/views/sae_engine.lef: $(ECO_OUT)/views.key
	rm -rf $(ECO_OUT)/views $(ECO_PARASITICS)
	$(call run_extraction,$(ECO_OUT)/final.def,eco_parasitics,$(ECO_PARASITICS),$(ECO_MACRO_LEFS))
	$(call run_engine_views_at,$(ECO_OUT),eco,$(ECO_PARASITICS)/parasitics.spef)
	for corner in $(ECO_MODEL_CORNERS); do \
	    $(PYTHON) scripts/model_slew.py apply --lib $(ECO_OUT)/views/stock/sae_engine_$$corner.lib \
	        --slacks $(ECO_OUT)/views/stock/slacks_$$corner.csv \
	        --out $(ECO_OUT)/views/sae_engine_$$corner.lib || exit 1; \
	done

eco-gds: $(ECO_OUT)/final.gds
eco-views: $(ECO_OUT)/views/sae_engine.lef

# The ECO engine from the release's sources: patched copies, synthesis,
# the ECO stage, final database, GDS and views
eco-engine:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory BLOCK=sae_engine eco-gds eco-views

# Pictures of the ECO engine: the whole die, and the new cells and their nets
# close up, framed with a margin (um) unless ECO_PICTURE_WINDOW gives X0 Y0 X1 Y1
ECO_PICTURE_CELLS ?= eco_mask_* u_chain.err_mask_reg*
ECO_PICTURE_MARGIN ?= 5
ECO_PICTURE_WINDOW ?=
ECO_PICTURE_HIGHLIGHT = $(foreach cells,$(ECO_PICTURE_CELLS),--highlight '$(cells)')

.PHONY: eco-picture
eco-picture: $(ECO_OUT)/final.def
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --routed --def $(ECO_OUT)/final.def $(ENGINE_PICTURE_LEFS) \
	    --out $(ECO_OUT)/sae_engine_eco_routed.png --width 800
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(ECO_OUT)/final.def $(ENGINE_PICTURE_LEFS) $(ECO_PICTURE_HIGHLIGHT) \
	    $(if $(ECO_PICTURE_WINDOW),--window $(ECO_PICTURE_WINDOW),--fit-highlight $(ECO_PICTURE_MARGIN)) \
	    --out $(ECO_OUT)/sae_engine_eco_closeup.png --width 800

# The project's checks and the hand-off folder on the ECO engine. Lockstep
# runs the release's own bench against release 1.1's RTL, so that every port
# of every run is compared in every cycle with ERR_MASK at 0; the other
# checks run the patched bench.
ECO_RELEASE_BASE := 1869ae0
ECO_CHECKS := $(BUILD)/checks-eco
ECO_CHECK_VARS = ENGINE_DIR=$(ECO_OUT) CHECKS=$(ECO_CHECKS) ENGINE_DESIGN=designs/sae_engine_eco.json \
    ENGINE_BENCH=$(ECO_BENCH) LOCKSTEP_BENCH=tb/sae_engine_tb.sv GATING_RELEASE=$(ECO_RELEASE_BASE)

.PHONY: eco-checks eco-handoff
eco-checks: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) VIEW_STAGE=eco

eco-handoff:
	$(MAKE) --no-print-directory handoff ENGINE_DIR=$(ECO_OUT)

# Release 1.1's bench, unpatched, on the ECO engine's RTL, synthesized and
# final netlists, with every run's end cycle and figures equal to release 1.1's
ECO_CYCLES_REFERENCE := tests/cases/release_1.1_cycles.txt
ECO_LOCKED_OUT = $(SIGNOFF_OUT)/eco-locked-bench
ECO_LOCKED_JOBS ?= 8
ECO_LOCKED_LOGS = $(addprefix --logs $(ECO_LOCKED_OUT)/,gatesim/final gatesim/synth bench)

.PHONY: eco-locked-bench eco-locked-bench-test
eco-locked-bench: $(ECO_SRC)/rtl.done
	$(SIGNOFF) run signoff/sae_engine_eco_locked.toml -D build=$(BUILD) --only design,bench,gatesim -j $(ECO_LOCKED_JOBS) \
	    --out $(ECO_LOCKED_OUT)
	$(PYTHON) scripts/bench_cycles.py $(ECO_LOCKED_LOGS) --reference $(ECO_CYCLES_REFERENCE)

# The comparison on a reference with one end cycle moved, which it must fail
eco-locked-bench-test:
	@mkdir -p $(ECO_CHECKS)/cases
	sed '0,/end=3609/s//end=3608/' $(ECO_CYCLES_REFERENCE) > $(ECO_CHECKS)/cases/cycles_moved.txt
	! $(PYTHON) scripts/bench_cycles.py $(ECO_LOCKED_LOGS) --reference $(ECO_CHECKS)/cases/cycles_moved.txt
	@echo "eco-locked-bench-test: the moved cycle fails"

# The cone copy on a new netlist that lost a register of the layout, which it
# must refuse
.PHONY: eco-patch-test
eco-patch-test:
	@mkdir -p $(ECO_CHECKS)/cases
	sed 's/u_chain\.ctrl_enable\$$_DFFE_PP_/u_chain.ctrl_renamed$$_DFFE_PP_/' $(ECO_OUT)/synth.v > $(ECO_CHECKS)/cases/synth_lost.v
	! $(PYTHON) eco/patch_netlist.py --new $(ECO_CHECKS)/cases/synth_lost.v --old $(ECO_BASE)/final.v \
	    $(addprefix --liberty ,$(ECO_LIBS)) $(addprefix --macro-lef ,$(ECO_MACRO_LEFS)) \
	    --changed '$(ECO_CHANGED)' --flop-cell $(ECO_FLOP) --tcl $(ECO_CHECKS)/cases/lost.tcl \
	    --summary $(ECO_CHECKS)/cases/lost.json
	@echo "eco-patch-test: the lost register stops the cone copy"

# Worst error of each arc class of the stock and the retimed engine models,
# both against the flat arcs that eco-checks timed
ECO_MODEL_REPORTS := $(ECO_CHECKS)/reports
ECO_MODEL_MODES := func shift

.PHONY: eco-model-report eco-model-test
eco-model-report:
	@for corner in SS TT FF; do for mode in $(ECO_MODEL_MODES); do \
	    test -s $(ECO_MODEL_REPORTS)/engine_liberty_$$mode-$$corner.csv \
	        || { echo "models: FAIL no $(ECO_MODEL_REPORTS)/engine_liberty_$$mode-$$corner.csv"; exit 1; }; \
	done; done
	# The stock models may miss the bar: their verdict is reported, and only a
	# missing report stops the target
	for corner in ss tt ff; do for mode in $(ECO_MODEL_MODES); do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    report=$(ECO_MODEL_REPORTS)/stock_liberty_$$mode-$$upper.csv; \
	    rm -f $$report; \
	    $(PYTHON) scripts/check_liberty.py --lib $(ECO_OUT)/views/stock/sae_engine_$$corner.lib --cell sae_engine \
	        --pin-load --arcs $(ECO_MODEL_REPORTS)/engine_arcs_$$mode-$$upper.csv \
	        --report $$report > $$report.txt 2>&1; \
	    echo "stock model, $$mode $$upper: $$(tail -n 1 $$report.txt)"; \
	    test -s $$report || { echo "models: FAIL no $$report"; exit 1; }; \
	done; done
	$(PYTHON) scripts/liberty_worst.py $(foreach corner,SS TT FF,--corner $(corner) \
	    $(ECO_MODEL_REPORTS)/stock_liberty_func-$(corner).csv,$(ECO_MODEL_REPORTS)/stock_liberty_shift-$(corner).csv \
	    $(ECO_MODEL_REPORTS)/engine_liberty_func-$(corner).csv,$(ECO_MODEL_REPORTS)/engine_liberty_shift-$(corner).csv) \
	    --out $(ECO_MODEL_REPORTS)/model_errors.csv

# The retiming on slacks that lack one input, which it must refuse
eco-model-test:
	@mkdir -p $(ECO_CHECKS)/cases
	grep -v '^40\.0,wgt_data\[257\],' $(ECO_OUT)/views/stock/slacks_ss.csv > $(ECO_CHECKS)/cases/slacks_lost.csv
	! $(PYTHON) scripts/model_slew.py apply --lib $(ECO_OUT)/views/stock/sae_engine_ss.lib \
	    --slacks $(ECO_CHECKS)/cases/slacks_lost.csv --out $(ECO_CHECKS)/cases/sae_engine_ss_lost.lib \
	    2> $(ECO_CHECKS)/cases/slacks_lost.txt
	grep -F 'FAIL wgt_data[257]' $(ECO_CHECKS)/cases/slacks_lost.txt
	test ! -e $(ECO_CHECKS)/cases/sae_engine_ss_lost.lib
	@echo "eco-model-test: the missing slack stops the retiming"
