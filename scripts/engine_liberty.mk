# Engine Liberty models against flat extracted timing

ENGINE_LIB_DIR ?= $(ENGINE_DIR)/views
ENGINE_LIBERTY_MODES := func shift
ENGINE_LIBERTY_RUNS := $(foreach corner,$(LIBERTY_CORNERS),\
    $(foreach mode,$(ENGINE_LIBERTY_MODES),check-engine-liberty-$(mode)-$(corner)))
ENGINE_LIBERTY_LIB = $(ENGINE_LIB_DIR)/sae_engine_$(shell echo $(word 2,$(subst -, ,$*)) | tr A-Z a-z).lib

# Sign-off's copies of the cell libraries, which the shift sessions read
ENGINE_LIBERTY_COPIES ?= $(SIGNOFF_OUT)/sae_engine/liberty

CHECK_TARGETS += check-engine-liberty
CHECK_TESTS += checks-test-engine-liberty

# Every boundary arc of the models, in each mode at each corner
# Each flat session takes about ten minutes and 5.5 GB, so three run side by
# side.
check-engine-liberty: $(FLAT_INPUTS)
	$(MAKE) --no-print-directory -j 3 $(addprefix -o ,$(FLAT_INPUTS)) $(ENGINE_LIBERTY_RUNS)

$(ENGINE_LIBERTY_RUNS): check-engine-liberty-%: $(TILE_NETLIST) $(TILE_SPEF) $(ENGINE_NETLIST) $(ENGINE_SPEF)
	@mkdir -p $(CHECKS)/reports
	@test -f $(ENGINE_LIBERTY_LIB) || { echo "check: FAIL no engine model $(ENGINE_LIBERTY_LIB)"; exit 1; }
	$(call run_flat_session,scripts/engine_arcs.tcl,engine_arcs_$*,\
	    $(FLAT_ENV) FLAT_LIBERTY_DIR=$(ENGINE_LIBERTY_COPIES) \
	    SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    ARCS_FILE=$(CHECKS)/reports/engine_arcs_$*.csv)
	$(PYTHON) scripts/check_liberty.py --lib $(ENGINE_LIBERTY_LIB) --cell sae_engine --pin-load \
	    --arcs $(CHECKS)/reports/engine_arcs_$*.csv --report $(CHECKS)/reports/engine_liberty_$*.csv

# The slow model with the rising setup of wgt_valid moved 20 ps later
ENGINE_MOVED_LIB = $(CHECK_CASES)/sae_engine_ss_moved.lib

checks-test-engine-liberty:
	@mkdir -p $(CHECK_CASES)
	@echo "test: engine liberty check of a model with one setup arc moved"
	$(PYTHON) tests/cases/move_liberty_arc.py --lib $(ENGINE_LIB_DIR)/sae_engine_ss.lib --pin wgt_valid \
	    --timing setup_rising --table rise_constraint --shift 20 --out $(ENGINE_MOVED_LIB)
	@test -s $(CHECKS)/reports/engine_arcs_func-SS.csv \
	    || { echo "test: FAIL no flat arcs, run check-engine-liberty-func-SS first"; exit 1; }
	! $(PYTHON) scripts/check_liberty.py --lib $(ENGINE_MOVED_LIB) --cell sae_engine --pin-load \
	    --arcs $(CHECKS)/reports/engine_arcs_func-SS.csv --report $(CHECK_CASES)/engine_liberty.csv \
	    > $(CHECK_CASES)/engine_liberty.txt 2>&1
	grep 'liberty: FAIL slew 0 setup wgt_valid rise' $(CHECK_CASES)/engine_liberty.txt
	grep 'arc(s) outside' $(CHECK_CASES)/engine_liberty.txt

.PHONY: check-engine-liberty checks-test-engine-liberty $(ENGINE_LIBERTY_RUNS)
