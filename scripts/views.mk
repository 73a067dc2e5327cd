# Block views on sign-off's extraction

VIEW_MACRO_LEFS_sae_tile :=
VIEW_MACRO_LEFS_sae_engine := $(TILE_VIEWS)/sae_tile.lef $(SRAM_LEF)
VIEW_SCRIPTS := scripts/block_views.tcl scripts/export_layout.tcl scripts/model_slew.py scripts/model_timing.tcl \
    scripts/port_caps.py scripts/abstract_m7.py scripts/check_floorplan.py
VIEW_CELL_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [liberty_files $(1)]' | tclsh)

# Input pins of block $(1)'s model in folder $(2) at corner $(3) against the
# port nets of the folder's extraction
define check_port_caps
	$(PYTHON) scripts/port_caps.py --lib $(2)/views/$(1)_$(shell echo $(3) | tr A-Z a-z).lib --cell $(1) \
	    --spef $(2)/parasitics/parasitics.spef $(addprefix --liberty ,$(call VIEW_CELL_LIBS,$(3))) \
	    --report $(2)/views/stock/port_caps_$(shell echo $(3) | tr A-Z a-z).csv
endef

# Input checks of block $(1) in folder $(2) with the macro abstracts $(3),
# timed by sign-off's timer on the final DEF, the three corners side by side
define time_model_checks
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    CORNER=$$corner SDC_NO_DRIVERS=1 RESULTS_DIR=$(abspath $(2)) LAYOUT_DEF=$(abspath $(2)/final.def) \
	        MACRO_LEFS="$(abspath $(3))" MODEL_SPEF=$(abspath $(2)/parasitics/parasitics.spef) \
	        MODEL_AXES=$(abspath $(2)/views/stock/axes_$$lower.txt) \
	        MODEL_CHECKS=$(abspath $(2)/views/stock/checks_$$lower.csv) \
	        timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -threads 4 scripts/model_timing.tcl \
	        > $(2)/logs/timing_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for corner in SS TT FF; do \
	    grep -h '^timing: ' $(2)/logs/timing_$$corner.log | tail -n 1; \
	    test -s $(2)/views/stock/checks_$$(echo $$corner | tr A-Z a-z).csv \
	        || { echo "views: FAIL no timed checks at $$corner, see $(2)/logs/timing_$$corner.log"; failed=1; }; \
	done; \
	test $$failed = 0
endef

# Views of block $(1) in folder $(2) on sign-off's extraction of its final
# DEF, with the macro abstracts $(3), opened from the stage $(4) database or
# from the DEF where $(4) is final. The stock models stay in views/stock,
# every input check is timed again by sign-off's timer at every point of its
# table, and every input pin must carry its port net's wire and loads.
define write_signoff_views
	rm -rf $(2)/views $(2)/parasitics
	$(call run_extraction,$(2)/final.def,views_parasitics,$(2)/parasitics,$(3))
	$(call run_block_views_at,$(2),$(4),$(2)/parasitics/parasitics.spef,$(if $(filter final,$(4)),$(2)/final.def),$(3))
	$(call time_model_checks,$(1),$(2),$(3))
	for corner in ss tt ff; do \
	    $(PYTHON) scripts/model_slew.py apply --lib $(2)/views/stock/$(1)_$$corner.lib \
	        --checks $(2)/views/stock/checks_$$corner.csv --out $(2)/views/$(1)_$$corner.lib || exit 1; \
	done
	$(call check_port_caps,$(1),$(2),SS)
	$(call check_port_caps,$(1),$(2),TT)
	$(call check_port_caps,$(1),$(2),FF)
endef

# Worst error of each arc class of the tile's models against the flat arcs
# that check-liberty wrote, for the models in TILE_MODEL_BEFORE (the stock
# ones by default) and those in TILE_LIB_DIR
TILE_MODEL_BEFORE ?= $(TILE_LIB_DIR)/stock
TILE_MODEL_REPORTS = $(CHECKS)/reports

.PHONY: tile-model-report views-port-caps-test
tile-model-report:
	@for corner in SS TT FF; do \
	    test -s $(TILE_MODEL_REPORTS)/liberty_$$corner.csv \
	        || { echo "models: FAIL no $(TILE_MODEL_REPORTS)/liberty_$$corner.csv, run check-liberty first"; exit 1; }; \
	done
	# The models before may miss the bar: their verdict is reported, and only a
	# missing report stops the target
	for corner in ss tt ff; do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    report=$(TILE_MODEL_REPORTS)/before_liberty_$$upper.csv; \
	    rm -f $$report; \
	    $(PYTHON) scripts/check_liberty.py --lib $(TILE_MODEL_BEFORE)/sae_tile_$$corner.lib \
	        --arcs $(TILE_MODEL_REPORTS)/arcs_$$upper.csv --load $(TILE_OUTPUT_LOAD) --pin-load \
	        --report $$report > $$report.txt 2>&1; \
	    echo "models before, $$upper: $$(tail -n 1 $$report.txt)"; \
	    test -s $$report || { echo "models: FAIL no $$report"; exit 1; }; \
	done
	$(PYTHON) scripts/liberty_worst.py $(foreach corner,SS TT FF,--corner $(corner) \
	    $(TILE_MODEL_REPORTS)/before_liberty_$(corner).csv $(TILE_MODEL_REPORTS)/liberty_$(corner).csv) \
	    --out $(TILE_MODEL_REPORTS)/tile_model_errors.csv

# The port check on a slow model with one input pin 0.1 fF short of its net
VIEW_CASES = $(OUT)/views-cases
VIEW_TEST_PIN_sae_tile := res_ready[1]
VIEW_TEST_PIN_sae_engine := res_ready

views-port-caps-test:
	@mkdir -p $(VIEW_CASES)/views/stock
	@echo "test: port capacitance of $(BLOCK)'s own slow model"
	cp $(OUT)/views/$(BLOCK)_ss.lib $(VIEW_CASES)/views/
	ln -sfn $(abspath $(OUT)/parasitics) $(VIEW_CASES)/parasitics
	$(call check_port_caps,$(BLOCK),$(VIEW_CASES),SS) > $(VIEW_CASES)/written.txt
	grep -F 'ports: PASS' $(VIEW_CASES)/written.txt
	@echo "test: port capacitance with $(VIEW_TEST_PIN_$(BLOCK)) 0.1 fF short"
	awk -v pin='pin("$(VIEW_TEST_PIN_$(BLOCK))")' 'index($$0, pin) {inside = 1} \
	    inside && $$1 ~ /^(rise_|fall_)?capacitance$$/ {sub(/[0-9.]+;/, sprintf("%.6f;", $$3 - 0.1))} \
	    inside && /timing\(\)/ {inside = 0} {print}' $(OUT)/views/$(BLOCK)_ss.lib > $(VIEW_CASES)/views/$(BLOCK)_ss.lib
	! cmp -s $(OUT)/views/$(BLOCK)_ss.lib $(VIEW_CASES)/views/$(BLOCK)_ss.lib
	! $(call check_port_caps,$(BLOCK),$(VIEW_CASES),SS) > $(VIEW_CASES)/short.txt 2>&1
	grep -F 'ports: FAIL $(VIEW_TEST_PIN_$(BLOCK)) rise' $(VIEW_CASES)/short.txt
	@echo "test: the port check refuses a pin without its wire"
