# Two engines abutted and timed from their views

TWO_ENGINES_VIEWS ?= $(ENGINE_DIR)/views
TWO_ENGINES_LEF ?= $(TWO_ENGINES_VIEWS)/sae_engine.lef
TWO_ENGINES_DIR ?= $(CHECKS)/two_engines
TWO_ENGINES_NETLIST = $(TWO_ENGINES_DIR)/two_engines.v
TWO_ENGINES_CORNERS := SS TT FF
TWO_ENGINES_FLAT_CORNERS := SS FF
TWO_ENGINES_MODEL_CSV = $(TWO_ENGINES_DIR)/model_$*.csv
TWO_ENGINES_ENGINE_SPEF ?= $(ENGINE_SPEF)

# Largest excess of the models' worst slack over flat timing, as the
# project's Liberty check allows for an arc
TWO_ENGINES_TOLERANCE := 5

TWO_ENGINES_RUNS := $(addprefix check-two-engines-,$(TWO_ENGINES_CORNERS))
TWO_ENGINES_FLAT_RUNS := $(addprefix check-two-engines-flat-,$(TWO_ENGINES_FLAT_CORNERS))

CHECK_TARGETS += check-two-engines check-two-engines-flat
CHECK_TESTS += checks-test-two-engines checks-test-two-engines-flat checks-test-two-engines-clock

# Place two engines side by side from the abstract and join their chains
check-two-engines-abut:
	@mkdir -p $(TWO_ENGINES_DIR)
	$(PYTHON) scripts/abut_engines.py --lef $(TWO_ENGINES_LEF) --netlist $(TWO_ENGINES_NETLIST) \
	    --report $(TWO_ENGINES_DIR)/abut.csv

# Time the chain between them from the models at each corner, on the
# standalone timer
check-two-engines: $(TWO_ENGINES_RUNS)

$(TWO_ENGINES_RUNS): check-two-engines-%: check-two-engines-abut
	$(call run_flat_session,scripts/two_engines.tcl,two_engines_$*,\
	    CORNER=$* ENGINE_VIEWS=$(TWO_ENGINES_VIEWS) ENGINE_SDC=constraints/sae_engine.sdc \
	    TWO_ENGINES_NETLIST=$(TWO_ENGINES_NETLIST) TWO_ENGINES_DIR=$(TWO_ENGINES_DIR) \
	    EXTRA_SDC=$(TWO_ENGINES_EXTRA_SDC))
	@grep '^two engines: [A-Z][A-Z] ' $(CHECKS)/logs/two_engines_$*.log

# Time the same chain flat from both engines' extracted netlists on the
# standalone timer, and hold the models' worst slacks to it
# Both corners run side by side on one export of both levels, since each
# session takes about 11 GB and several minutes.
check-two-engines-flat: $(FLAT_INPUTS)
	$(MAKE) --no-print-directory -j 2 $(addprefix -o ,$(FLAT_INPUTS)) $(TWO_ENGINES_FLAT_RUNS)

$(TWO_ENGINES_FLAT_RUNS): check-two-engines-flat-%: check-two-engines-% \
    $(TILE_NETLIST) $(TILE_SPEF) $(ENGINE_NETLIST) $(ENGINE_SPEF)
	$(call run_flat_session,scripts/two_engines_flat.tcl,two_engines_flat_$*,\
	    $(FLAT_ENV) ENGINE_SPEF=$(TWO_ENGINES_ENGINE_SPEF) CORNER=$* TWO_ENGINES_NETLIST=$(TWO_ENGINES_NETLIST) \
	    TWO_ENGINES_DIR=$(TWO_ENGINES_DIR) \
	    MODEL_CSV=$(TWO_ENGINES_MODEL_CSV) TOLERANCE_PS=$(TWO_ENGINES_TOLERANCE))

# The abutment with one chain output moved 64 nm north, the chain with
# 600 ps of hold uncertainty, and slow flat timing against the fast models
TWO_ENGINES_MOVED_LEF = $(CHECK_CASES)/sae_engine_moved.lef

checks-test-two-engines:
	@mkdir -p $(CHECK_CASES)
	@echo "test: abutment of an abstract with act_out_data[7] moved"
	awk '/PIN act_out_data\[7\]$$/ {moved = 1} moved && $$1 == "RECT" {$$3 += 0.064; $$5 += 0.064} \
	    /END act_out_data\[7\]$$/ {moved = 0} {print}' $(TWO_ENGINES_LEF) > $(TWO_ENGINES_MOVED_LEF)
	! $(SUBMAKE) check-two-engines-abut TWO_ENGINES_LEF=$(TWO_ENGINES_MOVED_LEF) \
	    TWO_ENGINES_DIR=$(CHECK_CASES)/two_engines_moved > $(CHECK_CASES)/two_engines_moved.txt 2>&1
	grep 'abut: FAIL act_out_data\[7\] M6' $(CHECK_CASES)/two_engines_moved.txt
	@echo "test: two-engine timing with 600 ps of hold uncertainty"
	! $(SUBMAKE) check-two-engines-FF TWO_ENGINES_EXTRA_SDC=$(abspath tests/cases/two_engines_tight.sdc) \
	    TWO_ENGINES_DIR=$(CHECK_CASES)/two_engines_tight > $(CHECK_CASES)/two_engines_tight.txt 2>&1
	grep 'negative slack at zero skew at FF: hold in func' $(CHECK_CASES)/two_engines_tight.txt

checks-test-two-engines-flat: check-two-engines-FF
	@mkdir -p $(CHECK_CASES)
	@echo "test: flat two-engine timing at SS against the fast models"
	! $(SUBMAKE) check-two-engines-flat-SS TWO_ENGINES_MODEL_CSV=$(abspath $(TWO_ENGINES_DIR)/model_FF.csv) \
	    TWO_ENGINES_DIR=$(CHECK_CASES)/two_engines_flat > $(CHECK_CASES)/two_engines_flat.txt 2>&1
	grep 'at SS the models are optimistic beyond' $(CHECK_CASES)/two_engines_flat.txt

# Flat two-engine timing on engine parasitics without the clk net, whose
# root buffers then see a step at the port
TWO_ENGINES_NO_CLOCK_SPEF = $(CHECK_CASES)/sae_engine_no_clock.spef

checks-test-two-engines-clock: $(ENGINE_SPEF)
	@mkdir -p $(CHECK_CASES)
	@echo "test: flat two-engine timing on engine parasitics without the clk net"
	awk '$$2 == "clk" && $$1 ~ /^\*[0-9]+$$/ && key == "" {key = $$1} $$1 == "*D_NET" && $$2 == key {skip = 1} \
	    !skip {print} skip && $$1 == "*END" {skip = 0}' $(ENGINE_SPEF) > $(TWO_ENGINES_NO_CLOCK_SPEF)
	! cmp -s $(ENGINE_SPEF) $(TWO_ENGINES_NO_CLOCK_SPEF)
	! $(SUBMAKE) check-two-engines-flat-FF TWO_ENGINES_ENGINE_SPEF=$(abspath $(TWO_ENGINES_NO_CLOCK_SPEF)) \
	    TWO_ENGINES_DIR=$(CHECK_CASES)/two_engines_no_clock > $(CHECK_CASES)/two_engines_no_clock.txt 2>&1
	grep "so the clock port's wires are not annotated" $(CHECK_CASES)/two_engines_no_clock.txt

.PHONY: check-two-engines-abut check-two-engines check-two-engines-flat checks-test-two-engines \
    checks-test-two-engines-flat checks-test-two-engines-clock $(TWO_ENGINES_RUNS) $(TWO_ENGINES_FLAT_RUNS)
