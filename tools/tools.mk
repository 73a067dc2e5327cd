# Tool commands and recipes

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Procedures that the layout scripts call where the layout tool has its own
# command for a step
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# Synthesis of $(BLOCK) into $(OUT)/synth.v
define run_synthesis
	@mkdir -p $(OUT)/logs
	@echo "synthesis: $(BLOCK)"
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(OUT)/logs/synth.log
	@test -s $(OUT)/synth.v
endef

# One layout script: $(1) is the script, $(2) the log name
define run_layout
	@mkdir -p $(OUT)/logs
	@echo "layout: $(1)"
	$(LAYPNR) -exit $(1) 2>&1 | tee $(OUT)/logs/$(2).log
endef

# Tile views, one corner a session
define run_views
	@mkdir -p $(OUT)/logs $(OUT)/views
	for corner in SS TT FF; do \
	    echo "views: $$corner"; \
	    CORNER=$$corner SDC_NO_DRIVERS=1 $(LAYPNR) -exit flow/$(BLOCK)/views.tcl > $(OUT)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
endef

# Equivalence of the placed netlist with the RTL, scan_en held low and the
# scan outputs taken off both sides. The checker refuses paths through the
# build link and inputs in its working folder.
EQ_DIR = $(realpath $(OUT))/eqcheck
EQ_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [liberty_files SS]' | tclsh) $(abspath $(MACRO_LIBS))

define run_equivalence
	test -n "$(realpath $(OUT))"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference"
	$(GATESYN) ref --top $(BLOCK) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
	    $(RTL_FILES) > $(OUT)/logs/eq_ref.log 2>&1
	@echo "eqcheck: candidate"
	EQ_NETLIST=$(EQ_DIR)/in/net.v $(LAYPNR) -exit flow/common/eq_netlist.tcl > $(OUT)/logs/eq_netlist.log 2>&1
	cp -r $(OUT)/synth_stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(BLOCK)'"; \
	  echo "verilog_design2_top: '$(BLOCK)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proof"
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Project checks, each logged in $(CHECKS)/logs. The progress lines of a
# session pass the filter, the tool's own chatter stays in the log.
CHECK_TIMEOUT ?= 1800
CHECK_PROGRESS := ^(export|flat|clock|arcs|scan|reset|simulation|two|abut|liberty|gating|Error|ERROR)

# One layout-tool session: $(1) script, $(2) log name, $(3) environment
define run_check_session
	@mkdir -p $(CHECKS)/logs
	@echo "session: $(1) ($(2))"
	$(3) timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit $(1) 2>&1 | tee $(CHECKS)/logs/$(2).log \
	    | { grep --line-buffered -E '$(CHECK_PROGRESS)' || true; }
endef

# Options of a check simulation that runs beside others on one thread
CHECK_SIM_ONE_THREAD := --threads 1 --build-threads 1

# One simulation of cell netlists or RTL: $(1) file list, $(2) top, $(3) log
# name, $(4) defines. Cell models run without their timing blocks, and the
# run must end with its own PASS line.
define run_check_sim
	@mkdir -p $(CHECKS)/logs
	@echo "simulation: $(2) from $(1) ($(3))"
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) -nospecify --seed 1 $(4) 2>&1 \
	    | tee $(CHECKS)/logs/$(3).log | { grep --line-buffered -E '$(CHECK_PROGRESS)|PASS' || true; }
	@grep -q '^[A-Z]* PASS$$' $(CHECKS)/logs/$(3).log
endef

# Power of the finished layouts (scripts/power.mk), each step logged in
# $(POWER_DIR)/logs. The simulator runs on one thread, so that a rerun
# gives the same activity; the build takes up to eight jobs.
POWER_TIMEOUT ?= 2400

# Gate-level workload with SAIF: $(1) file list, $(2) top, $(3) work folder,
# $(4) SAIF to write, $(5) plusargs. The run must end with the bench's PASS.
define run_power_gatesim
	@mkdir -p $(POWER_DIR)/logs $(3)
	@echo "power: gate-level build of $(2) from $(1)"
	cd $(3) && timeout $(POWER_TIMEOUT) $(POPPY) verilate --binary --trace-saif --trace-underscore --timing \
	    --threads 1 -j 8 --build-jobs 8 -Wno-fatal -f $(abspath $(1)) --top-module $(2) \
	    > $(abspath $(POWER_DIR))/logs/gatesim_build.log 2>&1
	@echo "power: gate-level workload run, SAIF to $(4)"
	rm -f $(4)
	cd $(3) && timeout $(POWER_TIMEOUT) ./obj_dir/V$(2) +power_dump=$(abspath $(4)) $(5) \
	    > $(abspath $(POWER_DIR))/logs/gatesim_run.log 2>&1
	@grep -q '^BENCH PASS$$' $(POWER_DIR)/logs/gatesim_run.log || { echo "power: FAIL gate-level run did not pass"; exit 1; }
	@test -s $(4) || { echo "power: FAIL no SAIF written"; exit 1; }
endef

# RTL workload with the bank monitor: $(1) file list, $(2) top, $(3) plusargs
define run_power_rtlsim
	@mkdir -p $(POWER_DIR)/logs
	@echo "power: RTL workload with $(2)"
	timeout $(POWER_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads 1 $(3) \
	    > $(POWER_DIR)/logs/banks_sim.log 2>&1
	@grep -q '^BENCH PASS$$' $(POWER_DIR)/logs/banks_sim.log || { echo "power: FAIL RTL run did not pass"; exit 1; }
endef

# One timer session of the power scripts: $(1) script, $(2) log name, $(3) environment
define run_power_session
	@mkdir -p $(POWER_DIR)/logs
	@echo "power: session $(1) ($(2))"
	$(3) timeout $(POWER_TIMEOUT) $(LAYPNR) -threads 8 -exit $(1) > $(POWER_DIR)/logs/$(2).log 2>&1 \
	    || { echo "power: FAIL session $(2), see $(POWER_DIR)/logs/$(2).log"; grep -E '^(Error|power:)' $(POWER_DIR)/logs/$(2).log | tail -5; exit 1; }
	@grep -E '^power:' $(POWER_DIR)/logs/$(2).log
	@grep -q '^power: DONE$$' $(POWER_DIR)/logs/$(2).log || { echo "power: FAIL session $(2) did not finish"; exit 1; }
endef

# One layout script on another results folder: $(1) script, $(2) log name,
# $(3) folder, $(4) environment
define run_layout_at
	@mkdir -p $(3)/logs
	@echo "layout: $(1) in $(3)"
	RESULTS_DIR=$(abspath $(3)) $(4) $(LAYPNR) -exit $(1) 2>&1 | tee $(3)/logs/$(2).log
endef

# Views of the layout in folder $(1) from its stage $(2), one corner a session
define run_views_at
	@mkdir -p $(1)/logs $(1)/views
	for corner in SS TT FF; do \
	    echo "views: $$corner of $(1)"; \
	    RESULTS_DIR=$(abspath $(1)) VIEW_STAGE=$(2) CORNER=$$corner SDC_NO_DRIVERS=1 \
	        $(LAYPNR) -exit flow/$(BLOCK)/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
endef

# Views of the layout in folder $(1), stage $(2), on the extraction $(3),
# read from the DEF $(4) with the macro abstracts $(5) where a DEF is given:
# the stock model, the abstract and the input slacks over the model's slew
# axes, one corner a session
define run_block_views_at
	@mkdir -p $(1)/logs $(1)/views
	for corner in SS TT FF; do \
	    echo "views: $$corner of $(1)"; \
	    RESULTS_DIR=$(abspath $(1)) VIEW_STAGE=$(2) CORNER=$$corner SDC_NO_DRIVERS=1 MODEL_SPEF=$(abspath $(3)) \
	        LAYOUT_DEF="$(if $(4),$(abspath $(4)))" MACRO_LEFS="$(abspath $(5))" \
	        $(LAYPNR) -threads 4 -exit scripts/block_views.tcl > $(1)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
endef
