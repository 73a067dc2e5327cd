# Power breakdown of the finished layouts

POWER_DIR ?= $(BUILD)/power
POWER_CORNER ?= SS
POWER_SAIF ?= $(POWER_DIR)/activity.saif
# The bench's own default test is the workload
POWER_PLUSARGS ?= +test=workload +cases=$(abspath tests/cases)
POWER_SIGNOFF_MW ?= 136.7
# Share of cell pins whose activity must come from the SAIF (or be constant)
POWER_MIN_ANNOTATED ?= 0.99

POWER_ENGINE_NETLIST ?= $(CHECKS)/sae_engine/netlist.v
POWER_ENGINE_SPEF ?= $(CHECKS)/sae_engine/parasitics.spef
POWER_TILE_NETLIST ?= $(BUILD)/checks/sae_tile/netlist.v
POWER_TILE_SPEF ?= $(BUILD)/checks/sae_tile/parasitics.spef
POWER_CELL_MODELS ?= $(BUILD)/checks/cells.v
# The bank shares of release 1.0, which gave the reasons for the clock gates.
# Its RTL, bench and file list are taken from git into $(POWER_DIR)/rtl. The
# gated banks' shares of later RTL come from the gating activity check.
POWER_RTL_REV ?= 649b2da
POWER_SRC = $(if $(POWER_RTL_REV),$(POWER_DIR)/rtl,.)

POWER_INPUTS = $(POWER_ENGINE_NETLIST) $(POWER_ENGINE_SPEF) $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_CELL_MODELS)

.PHONY: power power-inputs power-activity power-report power-banks power-test

power:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory power-activity && \
	$(MAKE) --no-print-directory power-report && \
	cp $(POWER_DIR)/power_summary.txt $(POWER_DIR)/summary.txt && \
	echo "power: PASS in $$(( $$(date +%s) - start )) s, summary in $(POWER_DIR)/summary.txt"

power-inputs:
	@for f in $(POWER_INPUTS); do \
	    test -s $$f || { echo "power: FAIL missing input $$f"; exit 1; }; \
	done

# Gate-level workload over the routed netlists, dumped as SAIF
power-activity: power-inputs
	@mkdir -p $(POWER_DIR)
	printf '%s\n' $(abspath $(POWER_CELL_MODELS)) $(SIM_MODELS) \
	    $(abspath $(POWER_TILE_NETLIST) $(POWER_ENGINE_NETLIST) tb/sae_engine_tb.sv tests/power/sae_power_dump.sv) \
	    > $(POWER_DIR)/gatesim.f
	$(call run_power_gatesim,$(POWER_DIR)/gatesim.f,sae_power_dump_top,$(POWER_DIR)/gatesim,$(POWER_SAIF),$(POWER_PLUSARGS))
	@grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/logs/gatesim_run.log

# The timer's power of every cell, then the breakdown and its checks
power-report: power-inputs
	@test -s $(POWER_SAIF) || { echo "power: FAIL no activity file $(POWER_SAIF)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/instances.csv $(POWER_DIR)/clock_only.csv $(POWER_DIR)/report_power.txt $(POWER_DIR)/annotation.txt
	$(call run_power_session,scripts/power_flat.tcl,power_$(POWER_CORNER),\
	    CORNER=$(POWER_CORNER) POWER_DIR=$(abspath $(POWER_DIR)) POWER_SAIF=$(abspath $(POWER_SAIF)) \
	    POWER_SCOPE=sae_power_dump_top/tb/dut \
	    ENGINE_NETLIST=$(POWER_ENGINE_NETLIST) ENGINE_SPEF=$(POWER_ENGINE_SPEF) \
	    TILE_NETLIST=$(POWER_TILE_NETLIST) TILE_SPEF=$(POWER_TILE_SPEF))
	$(PYTHON) scripts/power_breakdown.py --engine-netlist $(POWER_ENGINE_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) \
	    --power-dir $(POWER_DIR) --min-annotated $(POWER_MIN_ANNOTATED) --signoff-mw $(POWER_SIGNOFF_MW)

# Load shares of the register banks, from the RTL workload and a monitor top
power-banks:
	@mkdir -p $(POWER_DIR)
	rm -rf $(POWER_DIR)/rtl
	$(if $(POWER_RTL_REV),mkdir -p $(POWER_DIR)/rtl/rtl $(POWER_DIR)/rtl/tb $(POWER_DIR)/rtl/sim $(POWER_DIR)/rtl/designs && \
	    for f in designs/sae_engine.json tb/sae_engine_tb.sv sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_64x64.sv \
	        $$(git show $(POWER_RTL_REV):designs/sae_engine.json | $(PYTHON) -c "import json,sys; print(' '.join(json.load(sys.stdin)['files']))"); do \
	        git show $(POWER_RTL_REV):$$f > $(POWER_DIR)/rtl/$$f || exit 1; \
	    done && echo "$(POWER_RTL_REV) $$(git rev-parse $(POWER_RTL_REV))" > $(POWER_DIR)/rtl/REVISION)
	cd $(POWER_SRC) && printf '%s\n' $(abspath $(POWER_SRC)/sim/ICGx1_ASAP7_75t_L.sv $(POWER_SRC)/sim/fakeregfile_64x64.sv) \
	    $$($(PYTHON) -c "import json,os; print(' '.join(os.path.abspath(f) for f in json.load(open('designs/sae_engine.json'))['files']))") \
	    $(abspath $(POWER_SRC)/tb/sae_engine_tb.sv tests/power/sae_power_monitor.sv) > $(abspath $(POWER_DIR))/banks.f
	rm -f $(POWER_DIR)/banks_raw.csv
	$(call run_power_rtlsim,$(POWER_DIR)/banks.f,sae_power_monitor_top,$(POWER_PLUSARGS) +power_banks=$(abspath $(POWER_DIR))/banks_raw.csv)
	$(PYTHON) scripts/power_banks.py --raw $(POWER_DIR)/banks_raw.csv --out $(POWER_DIR)

# The report on an activity file that is not there must fail
power-test:
	@mkdir -p $(POWER_DIR)
	! $(MAKE) --no-print-directory power-report POWER_SAIF=$(POWER_DIR)/no_such.saif > $(POWER_DIR)/test_missing_saif.txt 2>&1
	grep 'power: FAIL no activity file' $(POWER_DIR)/test_missing_saif.txt
	@echo "power: test PASS, a missing SAIF fails the report"
