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
CHECK_PROGRESS := ^(export|flat|clock|arcs|scan|reset|simulation|two|abut|liberty|Error|ERROR)

# One layout-tool session: $(1) script, $(2) log name, $(3) environment
define run_check_session
	@mkdir -p $(CHECKS)/logs
	@echo "session: $(1) ($(2))"
	$(3) timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit $(1) 2>&1 | tee $(CHECKS)/logs/$(2).log \
	    | { grep --line-buffered -E '$(CHECK_PROGRESS)' || true; }
endef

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
