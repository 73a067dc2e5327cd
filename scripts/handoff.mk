# Hand-off views of the engine

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_ENGINE ?= $(ENGINE_DIR)
HANDOFF_TILE := $(BUILD)/sae_tile
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_ENGINE_LEF := $(HANDOFF_ENGINE)/views/sae_engine.lef
TCLSH ?= tclsh

HANDOFF_INPUTS := $(HANDOFF_ENGINE)/final.gds $(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.def \
    $(HANDOFF_ENGINE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/views/sae_engine_$(corner).lib) \
    $(HANDOFF_TILE)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/views/sae_tile_$(corner).lib)

HANDOFF_VIEWS := sae_engine.gds sae_engine.lef $(foreach corner,$(HANDOFF_CORNERS),sae_engine_$(corner).lib) \
    sae_engine.v sae_tile.v \
    $(foreach corner,$(HANDOFF_CORNERS),sae_engine_$(corner).spef sae_tile_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),sae_engine_$(mode).sdc sae_engine_model_$(mode).sdc) pin_order.rst

.PHONY: handoff handoff-verify handoff-test pin-order handoff-model-check handoff-model-check-test

# Sessions log into the work folder, never into the build's checks
handoff: CHECKS := $(HANDOFF_WORK)

# Every view from the routed layouts of one build, into an emptied folder
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	    test -s $$input || { echo "handoff: FAIL no $$input"; exit 1; }; \
	done
	@test -n "$(strip $(HANDOFF_DIR))"
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: layout, abstract and timing models of sae_engine"
	cp $(HANDOFF_ENGINE)/final.gds $(HANDOFF_DIR)/sae_engine.gds
	cp $(HANDOFF_ENGINE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/views/sae_engine_$(corner).lib) \
	    $(HANDOFF_DIR)/
	$(call run_check_session,scripts/handoff_level.tcl,handoff_sae_engine,\
	    HANDOFF_LEVEL=sae_engine HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_OUT=$(HANDOFF_DIR))
	$(call run_check_session,scripts/handoff_level.tcl,handoff_sae_tile,\
	    HANDOFF_LEVEL=sae_tile HANDOFF_DB=$(HANDOFF_TILE)/final.odb HANDOFF_OUT=$(HANDOFF_DIR))
	@# The kit has one set of extraction rules, and sign-off extracts ASAP7 with
	@# it at SS, TT and FF, so each level's three files hold the same extraction
	$(call run_extraction,$(HANDOFF_ENGINE)/final.def,extract_sae_engine,$(HANDOFF_WORK)/sae_engine,\
	    $(HANDOFF_TILE)/views/sae_tile.lef $(SRAM_LEF))
	$(call run_extraction,$(HANDOFF_TILE)/final.def,extract_sae_tile,$(HANDOFF_WORK)/sae_tile,)
	for level in sae_engine sae_tile; do for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_WORK)/$$level/parasitics.spef $(HANDOFF_DIR)/$${level}_$$corner.spef || exit 1; \
	done; done
	$(call run_check_session,scripts/handoff_sdc.tcl,handoff_func,\
	    HANDOFF_MODE=func HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine HANDOFF_SDC=$(HANDOFF_DIR)/sae_engine_func.sdc)
	$(call run_check_session,scripts/handoff_sdc.tcl,handoff_shift,\
	    HANDOFF_MODE=shift HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine HANDOFF_SDC=$(HANDOFF_DIR)/sae_engine_shift.sdc)
	$(call run_check_session,scripts/model_sdc.tcl,model_reference_SS,\
	    MODEL_CORNER=SS HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine MODEL_REFERENCE=$(HANDOFF_WORK)/model_reference_SS.tsv)
	$(call run_check_session,scripts/model_sdc.tcl,model_reference_TT,\
	    MODEL_CORNER=TT HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine MODEL_REFERENCE=$(HANDOFF_WORK)/model_reference_TT.tsv)
	$(call run_check_session,scripts/model_sdc.tcl,model_reference_FF,\
	    MODEL_CORNER=FF HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine MODEL_REFERENCE=$(HANDOFF_WORK)/model_reference_FF.tsv)
	for mode in $(HANDOFF_MODES); do \
	    $(TCLSH) scripts/model_sdc_write.tcl $$mode constraints/sae_engine.sdc $(HANDOFF_DIR)/sae_engine_model_$$mode.sdc \
	        $(foreach corner,SS TT FF,$(HANDOFF_WORK)/model_reference_$(corner).tsv) || exit 1; \
	done
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_ENGINE)/final.def --lef $(HANDOFF_DIR)/sae_engine.lef \
	    --out $(HANDOFF_DIR)/pin_order.rst
	$(MAKE) --no-print-directory handoff-verify HANDOFF_DIR=$(HANDOFF_DIR)
	@ls -l $(HANDOFF_DIR)

# Every view present and not empty, and scan_en held in each mode's constraints
handoff-verify:
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: FAIL $$view is missing or empty"; failed=1; }; \
	done; \
	for held in func:0 shift:1; do \
	    mode=$${held%:*}; value=$${held#*:}; \
	    for name in sae_engine_$$mode.sdc sae_engine_model_$$mode.sdc; do \
	        sdc=$(HANDOFF_DIR)/$$name; \
	        test ! -s $$sdc || grep -Eq "^set_case_analysis $$value \[get_ports \{?scan_en\}?\]" $$sdc \
	            || { echo "handoff: FAIL $$name does not hold scan_en at $$value"; failed=1; }; \
	    done; \
	done; \
	test $$failed = 0
	@echo "handoff: PASS $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Pin order of the engine, written into the checkout
pin-order:
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_ENGINE)/final.def --lef $(HANDOFF_ENGINE_LEF) \
	    --out doc/pin_order.rst

# The pin order on a LEF with one pin moved, and the view check on an empty
# view and on a mode whose scan_en is not held
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-test:
	@mkdir -p $(HANDOFF_CASES)
	@echo "test: pin order against the engine's own LEF"
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_ENGINE)/final.def --lef $(HANDOFF_ENGINE_LEF) \
	    --out $(HANDOFF_CASES)/pin_order.rst
	@echo "test: pin order against a LEF with act_out_data[7] moved"
	sed -f tests/cases/pin_moved.sed $(HANDOFF_ENGINE_LEF) > $(HANDOFF_CASES)/pin_moved.lef
	! cmp -s $(HANDOFF_ENGINE_LEF) $(HANDOFF_CASES)/pin_moved.lef
	! $(PYTHON) scripts/pin_order.py --def $(HANDOFF_ENGINE)/final.def --lef $(HANDOFF_CASES)/pin_moved.lef \
	    --out $(HANDOFF_CASES)/pin_moved.rst > $(HANDOFF_CASES)/pin_moved.txt 2>&1
	grep -F 'FAIL act_out_data[7]: LEF M6' $(HANDOFF_CASES)/pin_moved.txt
	test ! -e $(HANDOFF_CASES)/pin_moved.rst
	@echo "test: view check on a folder with an empty SPEF"
	rm -rf $(HANDOFF_CASES)/views
	mkdir -p $(HANDOFF_CASES)/views
	for view in $(HANDOFF_VIEWS); do echo view > $(HANDOFF_CASES)/views/$$view; done
	echo 'set_case_analysis 0 [get_ports {scan_en}]' > $(HANDOFF_CASES)/views/sae_engine_func.sdc
	echo 'set_case_analysis 1 [get_ports {scan_en}]' > $(HANDOFF_CASES)/views/sae_engine_shift.sdc
	echo 'set_case_analysis 0 [get_ports scan_en]' > $(HANDOFF_CASES)/views/sae_engine_model_func.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' > $(HANDOFF_CASES)/views/sae_engine_model_shift.sdc
	$(SUBMAKE) handoff-verify HANDOFF_DIR=$(HANDOFF_CASES)/views
	: > $(HANDOFF_CASES)/views/sae_tile_ff.spef
	! $(SUBMAKE) handoff-verify HANDOFF_DIR=$(HANDOFF_CASES)/views > $(HANDOFF_CASES)/empty.txt 2>&1
	grep -F 'FAIL sae_tile_ff.spef is missing or empty' $(HANDOFF_CASES)/empty.txt
	@echo "test: view check on a shift mode with scan_en low"
	echo view > $(HANDOFF_CASES)/views/sae_tile_ff.spef
	echo 'set_case_analysis 0 [get_ports {scan_en}]' > $(HANDOFF_CASES)/views/sae_engine_shift.sdc
	! $(SUBMAKE) handoff-verify HANDOFF_DIR=$(HANDOFF_CASES)/views > $(HANDOFF_CASES)/shift.txt 2>&1
	grep -F 'FAIL sae_engine_shift.sdc does not hold scan_en at 1' $(HANDOFF_CASES)/shift.txt
	@echo "test: every hand-off check refuses its bad input"

# Port-group slacks of the hand-off models under their own constraints,
# against a sign-off run on the extracted netlist, in both modes at SS and FF.
# The model constraints are read from HANDOFF_MODEL_SDC_DIR, so that a test
# can hand in a copy.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/sae_engine
HANDOFF_MODEL_DIR ?= $(HANDOFF_DIR)-model
HANDOFF_MODEL_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_MODEL_MODES ?= func shift
HANDOFF_MODEL_CORNERS ?= SS FF
HANDOFF_MODEL_WRAPPER = $(HANDOFF_MODEL_DIR)/sae_engine_top.v

# Sign-off's timing of the routed engine, a session per mode and corner,
# for each port's own worst slack, which sign-off's facts list only where it
# is an endpoint's worst path
# OpenROAD, since the layout tool picks another reference register and misses sign-off's port lines by up to 44 ps
HANDOFF_REFERENCE_DIR ?= $(HANDOFF_DIR)-reference
HANDOFF_REFERENCE_ENGINE ?= $(BUILD)/sae_engine
HANDOFF_REFERENCES = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
    $(HANDOFF_REFERENCE_DIR)/reference_$(mode)_$(corner).tsv))

# One reference session: $(1) mode, $(2) corner
define model_reference_session
	@mkdir -p $(HANDOFF_REFERENCE_DIR)/logs
	@echo "session: scripts/model_reference.tcl (reference_$(1)_$(2))"
	MODEL_MODE=$(1) MODEL_CORNER=$(2) REFERENCE_SIGNOFF=$(HANDOFF_SIGNOFF) \
	    REFERENCE_DEF=$(HANDOFF_REFERENCE_ENGINE)/final.def REFERENCE_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    REFERENCE_MACRO_LEFS="$(HANDOFF_TILE)/views/sae_tile.lef $(SRAM_LEF)" \
	    REFERENCE_SLACKS=$(HANDOFF_REFERENCE_DIR)/reference_$(1)_$(2).tsv \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -threads 4 scripts/model_reference.tcl \
	    > $(HANDOFF_REFERENCE_DIR)/logs/reference_$(1)_$(2).log 2>&1 \
	    || { echo "reference: FAIL $(1) $(2), see $(HANDOFF_REFERENCE_DIR)/logs/reference_$(1)_$(2).log"; exit 1; }
	@grep -E '^reference: ' $(HANDOFF_REFERENCE_DIR)/logs/reference_$(1)_$(2).log | tail -n 1
endef

# Rerun a reference only when sign-off's run or the script changes. The
# layout is left out of the prerequisites, because its own rule would rebuild
# the engine, and a new layout comes with a new sign-off run.
$(HANDOFF_REFERENCE_DIR)/reference_%.tsv: scripts/model_reference.tcl \
        $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/parasitics/FF.spef
	$(call model_reference_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval \
    $(HANDOFF_REFERENCE_DIR)/reference_$(mode)_$(corner).tsv: $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv)))

# One session a mode and corner: $(1) mode, $(2) corner
define model_check_session
	$(call run_check_session,scripts/model_sdc_check.tcl,model_$(1)_$(2),\
	    MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_LIB=$(HANDOFF_DIR)/sae_engine_$(shell echo $(2) | tr A-Z a-z).lib \
	    MODEL_WRAPPER=$(HANDOFF_MODEL_WRAPPER) MODEL_SDC=$(HANDOFF_MODEL_SDC_DIR)/sae_engine_model_$(1).sdc \
	    MODEL_SLACKS=$(HANDOFF_MODEL_DIR)/slacks_$(1)_$(2).tsv)

endef

handoff-model-check: CHECKS = $(HANDOFF_MODEL_DIR)
handoff-model-check: $(HANDOFF_REFERENCES)
	@test -n "$(strip $(HANDOFF_MODEL_DIR))"
	rm -rf $(HANDOFF_MODEL_DIR)
	mkdir -p $(HANDOFF_MODEL_DIR)
	@echo "model: sae_engine from $(HANDOFF_DIR) against sign-off $(HANDOFF_SIGNOFF)"
	$(PYTHON) scripts/model_wrapper.py --out $(HANDOFF_MODEL_WRAPPER) \
	    --lib $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/sae_engine_$(shell echo $(corner) | tr A-Z a-z).lib)
	$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call model_check_session,$(mode),$(corner))))
	$(PYTHON) scripts/model_sdc_check.py --signoff $(HANDOFF_SIGNOFF) --reference $(HANDOFF_REFERENCE_DIR) \
	    --slacks $(HANDOFF_MODEL_DIR) --modes $(HANDOFF_MODEL_MODES) --corners $(HANDOFF_MODEL_CORNERS) \
	    --report $(HANDOFF_MODEL_DIR)/model_check.csv

# The check on func constraints with the wgt_ready budget moved 20 ps, at FF,
# where that group passes on the constraints as written, and the comparison
# on model slacks with a line cut short or without wgt_ready, on a sign-off
# folder without its facts, and on facts with one port line moved 20 ps. The
# run as written may fail on other groups, so the test reads only the moved
# group's line of it.
HANDOFF_MODEL_CASES := $(HANDOFF_MODEL_DIR)-cases

handoff-model-check-test:
	@test -s $(HANDOFF_SIGNOFF)/timing/func/FF/sta.tsv \
	    || { echo "test: FAIL no sign-off facts in $(HANDOFF_SIGNOFF)"; exit 1; }
	@mkdir -p $(HANDOFF_MODEL_CASES)/moved
	@echo "test: model check of the func constraints as written, at FF"
	$(SUBMAKE) handoff-model-check HANDOFF_MODEL_MODES=func HANDOFF_MODEL_CORNERS=FF \
	    HANDOFF_MODEL_DIR=$(HANDOFF_MODEL_CASES)/written > $(HANDOFF_MODEL_CASES)/written.txt 2>&1 || true
	grep -F 'model: PASS func FF weight outputs setup' $(HANDOFF_MODEL_CASES)/written.txt
	@echo "test: model check of the func constraints with the wgt_ready budget moved 20 ps, at FF"
	sed -f tests/cases/model_budget_moved.sed $(HANDOFF_DIR)/sae_engine_model_func.sdc \
	    > $(HANDOFF_MODEL_CASES)/moved/sae_engine_model_func.sdc
	! cmp -s $(HANDOFF_DIR)/sae_engine_model_func.sdc $(HANDOFF_MODEL_CASES)/moved/sae_engine_model_func.sdc
	! $(SUBMAKE) handoff-model-check HANDOFF_MODEL_MODES=func HANDOFF_MODEL_CORNERS=FF \
	    HANDOFF_MODEL_SDC_DIR=$(HANDOFF_MODEL_CASES)/moved HANDOFF_MODEL_DIR=$(HANDOFF_MODEL_CASES)/moved-check \
	    > $(HANDOFF_MODEL_CASES)/moved.txt 2>&1
	grep -F 'model: FAIL func FF weight outputs setup' $(HANDOFF_MODEL_CASES)/moved.txt
	@echo "test: comparison of model slacks with a line cut short, and without wgt_ready"
	mkdir -p $(HANDOFF_MODEL_CASES)/cut $(HANDOFF_MODEL_CASES)/dropped
	{ cat $(HANDOFF_MODEL_CASES)/written/slacks_func_FF.tsv; printf 'act_in_cfg\tmax\n'; } \
	    > $(HANDOFF_MODEL_CASES)/cut/slacks_func_FF.tsv
	! $(PYTHON) scripts/model_sdc_check.py --signoff $(HANDOFF_SIGNOFF) --reference $(HANDOFF_REFERENCE_DIR) \
	    --slacks $(HANDOFF_MODEL_CASES)/cut \
	    --modes func --corners FF --report $(HANDOFF_MODEL_CASES)/cut.csv > $(HANDOFF_MODEL_CASES)/cut.txt 2>&1
	grep -F "is not 'port, max or min, slack'" $(HANDOFF_MODEL_CASES)/cut.txt
	grep -v '^wgt_ready' $(HANDOFF_MODEL_CASES)/written/slacks_func_FF.tsv > $(HANDOFF_MODEL_CASES)/dropped/slacks_func_FF.tsv
	! $(PYTHON) scripts/model_sdc_check.py --signoff $(HANDOFF_SIGNOFF) --reference $(HANDOFF_REFERENCE_DIR) \
	    --slacks $(HANDOFF_MODEL_CASES)/dropped \
	    --modes func --corners FF --report $(HANDOFF_MODEL_CASES)/dropped.csv > $(HANDOFF_MODEL_CASES)/dropped.txt 2>&1
	grep -F 'FAIL func FF weight outputs setup: no setup path in the models' $(HANDOFF_MODEL_CASES)/dropped.txt
	@echo "test: comparison against a sign-off folder without timing facts"
	! $(PYTHON) scripts/model_sdc_check.py --signoff $(HANDOFF_MODEL_CASES)/no-signoff \
	    --reference $(HANDOFF_REFERENCE_DIR) --slacks $(HANDOFF_MODEL_CASES)/written --modes func --corners FF \
	    --report $(HANDOFF_MODEL_CASES)/absent.csv > $(HANDOFF_MODEL_CASES)/absent.txt 2>&1
	grep -F 'FAIL func FF: cannot read' $(HANDOFF_MODEL_CASES)/absent.txt
	@echo "test: reproduction of sign-off's facts with one port line moved 20 ps, at FF"
	rm -rf $(HANDOFF_MODEL_CASES)/line-moved
	mkdir -p $(HANDOFF_MODEL_CASES)/line-moved/timing/func/FF
	awk -f tests/cases/port_line_moved.awk $(HANDOFF_SIGNOFF)/timing/func/FF/sta.tsv \
	    > $(HANDOFF_MODEL_CASES)/line-moved/timing/func/FF/sta.tsv
	! cmp -s $(HANDOFF_SIGNOFF)/timing/func/FF/sta.tsv $(HANDOFF_MODEL_CASES)/line-moved/timing/func/FF/sta.tsv
	! $(PYTHON) scripts/model_sdc_check.py --signoff $(HANDOFF_MODEL_CASES)/line-moved \
	    --reference $(HANDOFF_REFERENCE_DIR) --slacks $(HANDOFF_MODEL_CASES)/written --modes func --corners FF \
	    --report $(HANDOFF_MODEL_CASES)/line-moved.csv > $(HANDOFF_MODEL_CASES)/line-moved.txt 2>&1
	grep -F 'FAIL func FF reproduction: ' $(HANDOFF_MODEL_CASES)/line-moved.txt
	@echo "test: the model check refuses a moved budget, a cut line, a missing group, missing facts and a moved fact"
