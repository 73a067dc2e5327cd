# Hand-off views of the engine

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_ENGINE ?= $(ENGINE_DIR)
HANDOFF_TILE := $(BUILD)/sae_tile
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_ENGINE_LEF := $(HANDOFF_ENGINE)/views/sae_engine.lef

HANDOFF_INPUTS := $(HANDOFF_ENGINE)/final.gds $(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.def \
    $(HANDOFF_ENGINE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/views/sae_engine_$(corner).lib) \
    $(HANDOFF_TILE)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/views/sae_tile_$(corner).lib)

HANDOFF_VIEWS := sae_engine.gds sae_engine.lef $(foreach corner,$(HANDOFF_CORNERS),sae_engine_$(corner).lib) \
    sae_engine.v sae_tile.v \
    $(foreach corner,$(HANDOFF_CORNERS),sae_engine_$(corner).spef sae_tile_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),sae_engine_$(mode).sdc) pin_order.rst

.PHONY: handoff handoff-verify handoff-test pin-order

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
	$(call run_check_session,scripts/handoff_sdc.tcl,handoff_func,\
	    HANDOFF_MODE=func HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine HANDOFF_SDC=$(HANDOFF_DIR)/sae_engine_func.sdc)
	$(call run_check_session,scripts/handoff_sdc.tcl,handoff_shift,\
	    HANDOFF_MODE=shift HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/sae_engine HANDOFF_SDC=$(HANDOFF_DIR)/sae_engine_shift.sdc)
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
	    mode=$${held%:*}; value=$${held#*:}; sdc=$(HANDOFF_DIR)/sae_engine_$$mode.sdc; \
	    test ! -s $$sdc || grep -q "^set_case_analysis $$value \[get_ports {scan_en}\]" $$sdc \
	        || { echo "handoff: FAIL sae_engine_$$mode.sdc does not hold scan_en at $$value"; failed=1; }; \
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
