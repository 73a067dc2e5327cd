# Project checks of the finished layouts

CHECKS ?= $(BUILD)/checks
TILE_FINAL_DEF ?= $(BUILD)/sae_tile/final.def
TILE_PLACED_DEF ?= $(BUILD)/sae_tile/place.def
# The engine under check, its design file and bench
ENGINE_DIR ?= $(BUILD)/sae_engine
ENGINE_DESIGN ?= designs/sae_engine.json
ENGINE_BENCH ?= tb/sae_engine_tb.sv
ENGINE_FINAL_DEF ?= $(ENGINE_DIR)/final.def
TILE_LIB_DIR ?= $(BUILD)/sae_tile/views
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

TILE_NETLIST := $(CHECKS)/sae_tile/netlist.v
TILE_SPEF := $(CHECKS)/sae_tile/parasitics.spef
ENGINE_NETLIST := $(CHECKS)/sae_engine/netlist.v
ENGINE_SPEF := $(CHECKS)/sae_engine/parasitics.spef
FLAT_INPUTS := $(TILE_NETLIST) $(TILE_SPEF) $(ENGINE_NETLIST) $(ENGINE_SPEF)
CELL_MODELS := $(CHECKS)/cells.v
SIM_MODELS := $(abspath sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_64x64.sv)

# Limits of the specification's targets
SCAN_CHAIN_LIMIT := 2000
INSERTION_LIMIT := 595
SKEW_LIMIT := 100
# Output load of the tile constraints, at which the view's arcs are read
TILE_OUTPUT_LOAD := 5

FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
CLOCK_CORNERS := SS TT FF
LIBERTY_CORNERS := SS TT FF

CHECK_TARGETS := check-scan check-reset check-choice check-gating check-flat check-liberty \
    check-layout-targets check-throughput
CHECK_TESTS := checks-test-scan checks-test-reset checks-test-choice checks-test-gating checks-test-liberty \
    checks-test-flat checks-test-layout checks-test-skew checks-test-throughput

# Checks of the engine's hand-off views
include scripts/engine_liberty.mk
include scripts/two_engines.mk

# Run every check, and report every failure before stopping
checks:
	$(MAKE) --no-print-directory --keep-going $(CHECK_TARGETS)
	@echo "checks: PASS"

# Netlists and parasitics of the finished layouts, written afresh each run
check-netlists: $(TILE_NETLIST) $(ENGINE_NETLIST)
check-parasitics: $(TILE_SPEF) $(ENGINE_SPEF)

$(TILE_NETLIST): FORCE
	@test -f $(TILE_FINAL_DEF) || { echo "check: FAIL no tile layout $(TILE_FINAL_DEF)"; exit 1; }
	$(call run_check_session,scripts/export_layout.tcl,export_tile_netlist,\
	    LAYOUT_DEF=$(TILE_FINAL_DEF) EXPORT_DIR=$(@D) EXPORT_KIND=netlist)

$(ENGINE_NETLIST): FORCE
	@test -f $(ENGINE_FINAL_DEF) || { echo "check: FAIL no engine layout $(ENGINE_FINAL_DEF)"; exit 1; }
	$(call run_check_session,scripts/export_layout.tcl,export_engine_netlist,\
	    LAYOUT_DEF=$(ENGINE_FINAL_DEF) EXPORT_DIR=$(@D) EXPORT_KIND=netlist \
	    MACRO_LEFS="$(TILE_VIEWS)/sae_tile.lef $(SRAM_LEF)")

# Extract with OpenROAD's extractor, as sign-off does. The layout tool's own
# extractor gives the engine's nets about 8% more capacitance, which put the
# engine's port paths up to 26 ps away from sign-off's at SS.
OPENROAD ?= openroad

# One session on sign-off's timer: $(1) script, $(2) log name, $(3) environment
# The models are timed there, and the layout tool's timer read some of their
# port paths up to 22 ps off sign-off's.
define run_timer_session
	@mkdir -p $(CHECKS)/logs
	@echo "session: $(1) ($(2)) on sign-off's timer"
	$(3) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -threads 4 $(1) 2>&1 | tee $(CHECKS)/logs/$(2).log \
	    | { grep --line-buffered -E '$(CHECK_PROGRESS)' || true; }
endef

# One flat session of both levels on the standalone timer, which keeps the
# tiles' hierarchy for their parasitics: $(1) script, $(2) log name,
# $(3) environment
STA ?= sta
define run_flat_session
	@mkdir -p $(CHECKS)/logs
	@echo "session: $(1) ($(2)) on sign-off's timer"
	$(3) timeout $(CHECK_TIMEOUT) $(STA) -threads 2 -exit $(1) 2>&1 | tee $(CHECKS)/logs/$(2).log \
	    | { grep --line-buffered -E '$(CHECK_PROGRESS)' || true; }
endef

define run_extraction
	@mkdir -p $(3)
	@echo "session: extraction of $(1) ($(2))"
	LAYOUT_DEF=$(1) EXPORT_DIR=$(3) EXPORT_KIND=parasitics MACRO_LEFS="$(4)" \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -threads 4 scripts/export_layout.tcl 2>&1 \
	    | tee $(3)/$(2).log | { grep --line-buffered -E '^(export|Error|ERROR)' || true; }
	@test -s $(3)/parasitics.spef || { echo "export: FAIL no parasitics from $(1)"; exit 1; }
endef

$(TILE_SPEF): FORCE
	@test -f $(TILE_FINAL_DEF) || { echo "check: FAIL no tile layout $(TILE_FINAL_DEF)"; exit 1; }
	rm -f $@
	$(call run_extraction,$(TILE_FINAL_DEF),export_tile_parasitics,$(@D),)

$(ENGINE_SPEF): FORCE
	@test -f $(ENGINE_FINAL_DEF) || { echo "check: FAIL no engine layout $(ENGINE_FINAL_DEF)"; exit 1; }
	rm -f $@
	$(call run_extraction,$(ENGINE_FINAL_DEF),export_engine_parasitics,$(@D),$(TILE_VIEWS)/sae_tile.lef $(SRAM_LEF))

# Cell models renamed for the flavours in use. The L clock gate comes from
# sim/, because the kit models only the R one.
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	    --skip ICGx1_ASAP7_75t_L --out $@

# Scan shift through every chain of the tile, then of the engine
SCAN_TILE_NETLIST ?= $(TILE_NETLIST)

check-scan: check-scan-tile check-scan-engine

check-scan-tile: $(CELL_MODELS) $(SCAN_TILE_NETLIST)
	printf '%s\n' $(abspath $(CELL_MODELS)) $(SIM_MODELS) $(abspath $(SCAN_TILE_NETLIST) tests/scan_shift_tb.sv) \
	    > $(CHECKS)/scan_tile.f
	$(call run_check_sim,$(CHECKS)/scan_tile.f,scan_shift_tb,scan_tile)
	$(PYTHON) scripts/check_scan.py --netlist $(SCAN_TILE_NETLIST) --top sae_tile --chains 3 \
	    --limit $(SCAN_CHAIN_LIMIT) --log $(CHECKS)/logs/scan_tile.log

check-scan-engine: $(CELL_MODELS) $(TILE_NETLIST) $(ENGINE_NETLIST)
	printf '%s\n' $(abspath $(CELL_MODELS)) $(SIM_MODELS) \
	    $(abspath $(TILE_NETLIST) $(ENGINE_NETLIST) tests/scan_shift_tb.sv) > $(CHECKS)/scan_engine.f
	$(call run_check_sim,$(CHECKS)/scan_engine.f,scan_shift_tb,scan_engine,-DENGINE)
	$(PYTHON) scripts/check_scan.py --netlist $(TILE_NETLIST) --netlist $(ENGINE_NETLIST) --top sae_engine \
	    --chains 56 --limit $(SCAN_CHAIN_LIMIT) --log $(CHECKS)/logs/scan_engine.log

# Four-state reset of the RTL and of the synthesized netlists
RESET_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ENGINE_DESIGN)'))['files']))")

check-reset: check-reset-rtl check-reset-synth

check-reset-rtl:
	@mkdir -p $(CHECKS)
	printf '%s\n' $(abspath $(RESET_RTL)) $(SIM_MODELS) $(abspath tests/reset_x_tb.sv) > $(CHECKS)/reset_rtl.f
	$(call run_check_sim,$(CHECKS)/reset_rtl.f,reset_x_tb,reset_rtl)

check-reset-synth: $(CELL_MODELS)
	@test -f $(BUILD)/sae_tile/synth.v -a -f $(ENGINE_DIR)/synth.v \
	    || { echo "check: FAIL no synthesized netlist of both levels"; exit 1; }
	printf '%s\n' $(abspath $(CELL_MODELS)) $(SIM_MODELS) \
	    $(abspath $(BUILD)/sae_tile/synth.v $(ENGINE_DIR)/synth.v tests/reset_x_tb.sv) > $(CHECKS)/reset_synth.f
	$(call run_check_sim,$(CHECKS)/reset_synth.f,reset_x_tb,reset_synth)

# Flat timing of both levels in each mode at each corner, on sign-off's timer
# The layout tool's timer read the blocks' port arcs up to 22 ps off
# sign-off's. Each session takes about four minutes and 5.5 GB, so five run
# side by side. Shift sessions read sign-off's copies of the cell libraries.
FLAT_ENV = ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF) TILE_NETLIST=$(TILE_NETLIST) \
    TILE_SPEF=$(TILE_SPEF) EXTRA_SDC=$(FLAT_EXTRA_SDC) FLAT_LIBERTY_DIR=$(FLAT_LIBERTY_COPIES)
FLAT_LIBERTY_COPIES ?= $(SIGNOFF_OUT)/sae_engine/liberty
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),check-flat-$(mode)-$(corner)))

FLAT_JOBS ?= 5

# Run the flat and clock sessions side by side on one export of both levels
check-flat: $(FLAT_INPUTS)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix -o ,$(FLAT_INPUTS)) $(FLAT_RUNS) $(CLOCK_RUNS)

check-flat-timing: $(FLAT_INPUTS)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix -o ,$(FLAT_INPUTS)) $(FLAT_RUNS)

$(FLAT_RUNS): check-flat-%: $(TILE_NETLIST) $(TILE_SPEF) $(ENGINE_NETLIST) $(ENGINE_SPEF)
	$(call run_flat_session,scripts/flat_timing.tcl,flat_$*,\
	    $(FLAT_ENV) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    REPORT_FILE=$(CHECKS)/reports/flat_$*.rpt)

# Clock insertion and skew at every flop, judged at SS and reported elsewhere
CLOCK_RUNS := $(addprefix check-clock-,$(CLOCK_CORNERS))

check-clock: $(FLAT_INPUTS)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix -o ,$(FLAT_INPUTS)) $(CLOCK_RUNS)

$(CLOCK_RUNS): check-clock-%: $(TILE_NETLIST) $(TILE_SPEF) $(ENGINE_NETLIST) $(ENGINE_SPEF)
	$(call run_flat_session,scripts/clock_insertion.tcl,clock_$*,\
	    $(FLAT_ENV) CORNER=$* SIGNOFF_MODE=func INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	    CLOCK_JUDGED=$(if $(filter SS,$*),1,0))

# Tile views against the tile's own netlist and parasitics
LIBERTY_RUNS := $(addprefix check-liberty-,$(LIBERTY_CORNERS))
LIBERTY_LIB = $(TILE_LIB_DIR)/sae_tile_$(shell echo $* | tr A-Z a-z).lib

check-liberty: $(LIBERTY_RUNS)

$(LIBERTY_RUNS): check-liberty-%: $(TILE_NETLIST) $(TILE_SPEF)
	@mkdir -p $(CHECKS)/reports
	$(call run_timer_session,scripts/tile_arcs.tcl,arcs_$*,\
	    CORNER=$* TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) ARCS_FILE=$(CHECKS)/reports/arcs_$*.csv)
	$(PYTHON) scripts/check_liberty.py --lib $(LIBERTY_LIB) --arcs $(CHECKS)/reports/arcs_$*.csv \
	    --load $(TILE_OUTPUT_LOAD) --pin-load --report $(CHECKS)/reports/liberty_$*.csv

# Every bench run with the lane-choice monitor bound into the dispatcher
# Sign-off's bench takes no bind, so the monitor runs here, on the RTL, and
# fails a run on the first grant that breaks the choice rule.
BENCH_PLUSARGS := $(shell $(PYTHON) -c "import json; print(len(json.load(open('$(ENGINE_DESIGN)'))['bench']['plusargs']))")
CHOICE_RUNS := $(addprefix check-choice-,$(shell seq 1 $(BENCH_PLUSARGS)))
CHOICE_RTL ?= $(RESET_RTL)
CHOICE_LIST := $(CHECKS)/choice.f

check-choice: $(CHOICE_RUNS)

$(CHOICE_LIST): FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(abspath $(CHOICE_RTL) $(ENGINE_BENCH) tb/sae_dispatch_monitor.sv) > $@

$(CHOICE_RUNS): check-choice-%: $(CHOICE_LIST)
	$(call run_check_sim,$(CHOICE_LIST),sae_engine_tb,choice_$*,\
	    $$($(PYTHON) -c "import json; print(json.load(open('$(ENGINE_DESIGN)'))['bench']['plusargs'][$* - 1])"))

# Throughput runs that miss the requirement's figure. Each stays listed in
# the pending list and must end on its own miss, after every stream was held
# to the listed figures, so a run that starts to pass, breaks the listing or
# fails otherwise stops the target.
THROUGHPUT_TESTS := switch rate
THROUGHPUT_PENDING ?= signoff/pending
THROUGHPUT_LIST := $(CHECKS)/throughput.f
THROUGHPUT_RUNS := $(addprefix check-throughput-,$(THROUGHPUT_TESTS))
THROUGHPUT_MISS_switch := the load of a block allows 8$$
THROUGHPUT_MISS_rate := where 32 are required$$

check-throughput: $(THROUGHPUT_RUNS)

$(THROUGHPUT_LIST): FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(abspath $(RESET_RTL) $(ENGINE_BENCH)) > $@

throughput-list: $(THROUGHPUT_LIST)

throughput-run-%: $(THROUGHPUT_LIST)
	$(call run_check_sim,$(THROUGHPUT_LIST),sae_engine_tb,throughput_$*,$(CHECK_SIM_ONE_THREAD) +test=$*)

$(THROUGHPUT_RUNS): check-throughput-%:
	@grep -q '^throughput-$*  ' $(THROUGHPUT_PENDING) \
	    || { echo "throughput: FAIL test=$* misses its figure but $(THROUGHPUT_PENDING) has no row throughput-$*"; exit 1; }
	@rm -f $(CHECKS)/logs/throughput_$*.log
	@if $(SUBMAKE) throughput-run-$*; then \
	    echo "throughput: FAIL test=$* now passes, so its row throughput-$* must leave $(THROUGHPUT_PENDING)"; exit 1; fi
	@grep -E '^FIGURE' $(CHECKS)/logs/throughput_$*.log \
	    || { echo "throughput: FAIL test=$* printed no figure, see $(CHECKS)/logs/throughput_$*.log"; exit 1; }
	@test "$$(grep -c '^BENCH FAIL$$' $(CHECKS)/logs/throughput_$*.log)" = 1 -a "$$(grep -c 'FAIL in case' $(CHECKS)/logs/throughput_$*.log)" = 1 \
	    || { echo "throughput: FAIL test=$* did not end on its own miss, see $(CHECKS)/logs/throughput_$*.log"; exit 1; }
	@grep 'FAIL in case' $(CHECKS)/logs/throughput_$*.log | grep -q -e '$(THROUGHPUT_MISS_$*)' \
	    || { echo "throughput: FAIL test=$* stopped before its requirement check:"; grep 'FAIL in case' $(CHECKS)/logs/throughput_$*.log; exit 1; }
	@grep 'FAIL in case' $(CHECKS)/logs/throughput_$*.log | sed 's/^/throughput: listed miss: /'

# One stream from the order search (scripts/order_search.py), with its order
# file in STREAM_CASES and the list already written
STREAM_TAG ?= one
STREAM_JOBS ?= 1
STREAM_ORDER ?= row

throughput-stream:
	$(call run_check_sim,$(THROUGHPUT_LIST),sae_engine_tb,stream_$(STREAM_TAG),\
	    $(CHECK_SIM_ONE_THREAD) +test=stream +length=$(STREAM_LENGTH) +jobs=$(STREAM_JOBS) \
	    +order=$(subst $(space),:,$(STREAM_ORDER)) +cases=$(STREAM_CASES))

# The switch run against a pending list without its row
checks-test-throughput:
	@mkdir -p $(CHECK_CASES)
	: > $(CHECK_CASES)/pending_empty
	! $(SUBMAKE) check-throughput-switch THROUGHPUT_PENDING=$(CHECK_CASES)/pending_empty

# Clock gating and the error mask: every bench run in lockstep with release
# 1.1, and the workload with every gate's passed cycles counted. The release
# RTL is taken from git at each run and its modules renamed, so both engines
# elaborate side by side with the shared cell and memory models. The lockstep
# runs take release 1.2.1's bench, which never writes ERR_MASK, so that every
# port of both engines is compared in every cycle.
GATING := $(CHECKS)/gating
GATING_RELEASE ?= 1869ae0
LOCKSTEP_BENCH_RELEASE ?= ae6a7eb
LOCKSTEP_BENCH ?= $(GATING)/bench/sae_engine_tb.sv
GATING_RTL ?= $(RESET_RTL)
LOCKSTEP_RUNS := $(addprefix check-gating-lockstep-,$(shell seq 1 $(BENCH_PLUSARGS)))
LOCKSTEP_LIST ?= $(GATING)/lockstep.f
ACTIVITY_LIST ?= $(GATING)/activity.f
BENCH_ARGS = $$($(PYTHON) -c "import json; print(json.load(open('$(ENGINE_DESIGN)'))['bench']['plusargs'][$(1) - 1])")

check-gating: check-gating-lockstep check-gating-activity
check-gating-lockstep: $(LOCKSTEP_RUNS)

$(GATING)/release/files.f: FORCE
	$(PYTHON) tests/gating/release_rtl.py --commit $(GATING_RELEASE) --prefix r10_ --out $(@D)

$(GATING)/bench/sae_engine_tb.sv: FORCE
	@mkdir -p $(@D)
	git show $(LOCKSTEP_BENCH_RELEASE):tb/sae_engine_tb.sv > $@

$(LOCKSTEP_LIST): $(GATING)/release/files.f $(LOCKSTEP_BENCH) FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(abspath $(GATING_RTL)) > $@
	cat $(GATING)/release/files.f >> $@
	printf '%s\n' $(abspath $(LOCKSTEP_BENCH) tests/gating/sae_lockstep.sv) >> $@

$(LOCKSTEP_RUNS): check-gating-lockstep-%: $(LOCKSTEP_LIST)
	$(call run_check_sim,$(LOCKSTEP_LIST),sae_engine_tb,lockstep_$*,$(CHECK_SIM_ONE_THREAD) $(call BENCH_ARGS,$*))
	@grep -q '^LOCKSTEP PASS$$' $(CHECKS)/logs/lockstep_$*.log \
	    || { echo "check: FAIL no lockstep result in $(CHECKS)/logs/lockstep_$*.log"; exit 1; }

$(ACTIVITY_LIST): FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(abspath $(GATING_RTL) $(ENGINE_BENCH) tests/gating/sae_gate_activity.sv) > $@

check-gating-activity: $(ACTIVITY_LIST)
	@mkdir -p $(CHECKS)/reports
	$(call run_check_sim,$(ACTIVITY_LIST),sae_engine_tb,gating_activity,$(CHECK_SIM_ONE_THREAD) $(call BENCH_ARGS,1))
	$(PYTHON) tests/gating/gate_activity.py --log $(CHECKS)/logs/gating_activity.log \
	    --csv $(CHECKS)/reports/gating_activity.csv

# Floorplan, pin, layer, scan, SLVT and utilization targets of the final layouts
check-layout-targets:
	@test -f $(ENGINE_FINAL_DEF) -a -f $(TILE_FINAL_DEF) || { echo "check: FAIL no final layout of both levels"; exit 1; }
	@test -f $(TILE_PLACED_DEF) || { echo "check: FAIL no placed tile $(TILE_PLACED_DEF)"; exit 1; }
	@test -s $(HANDOFF_DIR)/sae_engine.lef || { echo "check: FAIL no delivered abstract $(HANDOFF_DIR)/sae_engine.lef"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --engine-def $(ENGINE_FINAL_DEF) --tile-def $(TILE_FINAL_DEF) \
	    --tile-placed-def $(TILE_PLACED_DEF) $(addprefix --lef ,$(ENGINE_CHECK_LEFS)) \
	    --abstract $(HANDOFF_DIR)/sae_engine.lef \
	    --engine-settings flow/sae_engine/setup.tcl --tile-settings flow/sae_tile/setup.tcl

# Each check on an input that it must refuse. The flat and clock cases need
# both finished layouts.
CHECK_CASES := $(CHECKS)/cases
SUBMAKE := $(MAKE) --no-print-directory

checks-test: $(CHECK_TESTS)
	@echo "test: every check refuses its bad input"

checks-test-scan:
	@mkdir -p $(CHECK_CASES)
	@echo "test: scan check on a tile with a flop off its chains"
	! $(SUBMAKE) check-scan-tile SCAN_TILE_NETLIST=tests/cases/scan_broken_tile.v > $(CHECK_CASES)/scan.txt 2>&1
	grep 'FAIL 1 flops have no scan input' $(CHECK_CASES)/scan.txt

checks-test-reset:
	@mkdir -p $(CHECK_CASES)
	@echo "test: reset check on an engine with an unreset error flag"
	! $(SUBMAKE) check-reset-rtl RESET_RTL=tests/cases/reset_x_engine.sv > $(CHECK_CASES)/reset.txt 2>&1
	grep -m1 'reset: FAIL cycle 8:' $(CHECKS)/logs/reset_rtl.log

checks-test-choice:
	@mkdir -p $(CHECK_CASES)/choice
	@echo "test: lane-choice monitor on a dispatcher that drops the queued count's low bit"
	sed -f tests/cases/choice_lsb.sed rtl/sae_dispatch.sv > $(CHECK_CASES)/choice/sae_dispatch.sv
	! cmp -s rtl/sae_dispatch.sv $(CHECK_CASES)/choice/sae_dispatch.sv
	! $(SUBMAKE) check-choice-1 CHOICE_LIST=$(CHECK_CASES)/choice/choice.f \
	    CHOICE_RTL="$(filter-out rtl/sae_dispatch.sv,$(RESET_RTL)) $(CHECK_CASES)/choice/sae_dispatch.sv" \
	    > $(CHECK_CASES)/choice.txt 2>&1
	grep -m1 'FAIL in lane choice' $(CHECKS)/logs/choice_1.log

checks-test-gating: checks-test-gating-lockstep checks-test-gating-activity

checks-test-gating-lockstep:
	@mkdir -p $(CHECK_CASES)/gating
	@echo "test: lockstep check on a group bus that steers slots by lane bit 2"
	sed -f tests/cases/gating_lane_bit.sed rtl/sae_dispatch.sv > $(CHECK_CASES)/gating/sae_dispatch.sv
	! cmp -s rtl/sae_dispatch.sv $(CHECK_CASES)/gating/sae_dispatch.sv
	! $(SUBMAKE) check-gating-lockstep-1 LOCKSTEP_LIST=$(CHECK_CASES)/gating/lockstep.f \
	    GATING_RTL="$(filter-out rtl/sae_dispatch.sv,$(RESET_RTL)) $(CHECK_CASES)/gating/sae_dispatch.sv" \
	    > $(CHECK_CASES)/gating_lockstep.txt 2>&1
	grep -m1 'gating: lockstep FAIL at cycle' $(CHECKS)/logs/lockstep_1.log

checks-test-gating-activity:
	@mkdir -p $(CHECK_CASES)/gating
	@echo "test: activity table of a run that lost the tracker gate's line"
	$(SUBMAKE) check-gating-activity > $(CHECK_CASES)/gating_activity.txt 2>&1
	grep -v 'u_tracker\.u_tail_gate passed' $(CHECKS)/logs/gating_activity.log > $(CHECK_CASES)/gating/activity_short.log
	! $(PYTHON) tests/gating/gate_activity.py --log $(CHECK_CASES)/gating/activity_short.log \
	    --csv $(CHECK_CASES)/gating/activity_short.csv > $(CHECK_CASES)/gating_short.txt 2>&1
	grep 'tracker_skid_tail: 0 gates, the specification gives 1' $(CHECK_CASES)/gating_short.txt
	@echo "test: activity check on clock gates with the test enable tied high"
	sed -f tests/cases/gating_test_high.sed rtl/sae_clock_gate.sv > $(CHECK_CASES)/gating/sae_clock_gate.sv
	! cmp -s rtl/sae_clock_gate.sv $(CHECK_CASES)/gating/sae_clock_gate.sv
	! $(SUBMAKE) check-gating-activity ACTIVITY_LIST=$(CHECK_CASES)/gating/activity_high.f \
	    GATING_RTL="$(filter-out rtl/sae_clock_gate.sv,$(RESET_RTL)) $(CHECK_CASES)/gating/sae_clock_gate.sv" \
	    > $(CHECK_CASES)/gating_test_high.txt 2>&1
	grep -m1 'gating: activity FAIL at cycle .* gclk rose with en . and scan_en 0' $(CHECKS)/logs/gating_activity.log
	@echo "test: activity check on a tracker tail gate that is always enabled"
	sed -f tests/cases/gating_tail_free.sed rtl/sae_tracker.sv > $(CHECK_CASES)/gating/sae_tracker.sv
	! cmp -s rtl/sae_tracker.sv $(CHECK_CASES)/gating/sae_tracker.sv
	! $(SUBMAKE) check-gating-activity ACTIVITY_LIST=$(CHECK_CASES)/gating/activity_free.f \
	    GATING_RTL="$(filter-out rtl/sae_tracker.sv,$(RESET_RTL)) $(CHECK_CASES)/gating/sae_tracker.sv" \
	    > $(CHECK_CASES)/gating_tail_free.txt 2>&1
	grep -m1 'gating: activity FAIL gate .*u_tracker.u_tail_gate passed every one of' $(CHECKS)/logs/gating_activity.log

checks-test-liberty:
	@mkdir -p $(CHECK_CASES)
	@echo "test: liberty check of the fast view against slow-corner timing"
	! $(SUBMAKE) check-liberty-SS LIBERTY_LIB=$(TILE_LIB_DIR)/sae_tile_ff.lib > $(CHECK_CASES)/liberty.txt 2>&1
	grep 'arc(s) outside' $(CHECK_CASES)/liberty.txt

checks-test-flat:
	@mkdir -p $(CHECK_CASES)
	@echo "test: flat timing with 2 ns of setup uncertainty"
	! $(SUBMAKE) check-flat-func-SS FLAT_EXTRA_SDC=$(abspath tests/cases/flat_tight.sdc) > $(CHECK_CASES)/flat.txt 2>&1
	grep 'negative slack in func at SS' $(CHECKS)/logs/flat_func-SS.log
	@echo "test: flat timing of scan shift on the kit's libraries, whose clock gates pass no edge"
	! $(SUBMAKE) check-flat-shift-SS FLAT_LIBERTY_COPIES= > $(CHECK_CASES)/flat_unclocked.txt 2>&1
	grep 'flat: no clock at [0-9]* register clock pins in shift at SS' $(CHECKS)/logs/flat_shift-SS.log
	@echo "test: clock check with 700 ps of source latency"
	! $(SUBMAKE) check-clock-SS FLAT_EXTRA_SDC=$(abspath tests/cases/clock_late.sdc) > $(CHECK_CASES)/clock.txt 2>&1
	grep 'over the limits' $(CHECKS)/logs/clock_SS.log

checks-test-layout:
	$(PYTHON) tests/check_floorplan_test.py

# The worst port register of release 1.3.1 lies 17.9 ps after the mean at SS
checks-test-skew:
	@mkdir -p $(CHECK_CASES)/skew
	@echo "test: port window of 5 ps on the register furthest from the mean"
	rm -f $(CHECK_CASES)/skew/parasitics.spef $(CHECK_CASES)/skew/outside_SS.txt
	$(call run_extraction,$(ENGINE_DIR)/eco.def,extraction,$(CHECK_CASES)/skew,$(ENGINE_MACRO_LEFS))
	! $(call skew_session,SS,$(ENGINE_DIR)/eco.def,$(CHECK_CASES)/skew/parasitics.spef,tests/cases/skew_far.txt,5,$(CHECK_CASES)/skew/outside_SS.txt) \
	    > $(CHECK_CASES)/skew.txt 2>&1
	grep -F 'skew: SS u_dispatch.tail_data[424]$$_DFF_P_ ' $(CHECK_CASES)/skew.txt | grep 'outside$$'
	grep -F 'skew: FAIL SS, 1 of 1 registers outside the window' $(CHECK_CASES)/skew.txt
	grep -Fx 'u_dispatch.tail_data[424]$$_DFF_P_' $(CHECK_CASES)/skew/outside_SS.txt

.PHONY: checks checks-test $(CHECK_TARGETS) $(CHOICE_RUNS) checks-test-choice check-scan-tile check-scan-engine check-reset-rtl check-reset-synth \
    check-gating-lockstep check-gating-activity $(LOCKSTEP_RUNS) checks-test-gating checks-test-gating-lockstep \
    checks-test-gating-activity check-netlists check-parasitics checks-test-scan checks-test-reset checks-test-liberty checks-test-flat \
    checks-test-layout checks-test-skew checks-test-throughput check-throughput $(THROUGHPUT_RUNS) check-flat check-clock $(FLAT_RUNS) $(CLOCK_RUNS) $(LIBERTY_RUNS)
