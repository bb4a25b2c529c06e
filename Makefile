# Dipladenia-MRC build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Levels
# Both parts build from the same sources and scripts, each in a folder of its own. A
# level fixes its lane count, core period and outline, so they are not make options.
LEVELS := mrc_1200 mrc_l32
LEVEL ?= mrc_1200
ifeq ($(LEVEL),mrc_1200)
override LANES := 16
override CORE_PERIOD_PS := 833
CORE_STEPS := 111 69
ROUTE_REPAIR_REROUTE := incremental
ROUTE_M2_ADJUSTMENT := 0.166
DESIGN_JSON := design.json
VIEWS_COMMITTED_DIR := views
PICTURE_PNG ?= doc/layout_picture.png
else ifeq ($(LEVEL),mrc_l32)
override LANES := 32
override CORE_PERIOD_PS := 1000
CORE_STEPS := 116 72
ROUTE_REPAIR_REROUTE := full
ROUTE_M2_ADJUSTMENT := 0.20
DESIGN_JSON := designs/mrc_l32.json
VIEWS_COMMITTED_DIR := views/mrc_l32
PICTURE_PNG ?= doc/layout_picture_l32.png
else
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif
export CORE_PERIOD_PS CORE_STEPS ROUTE_REPAIR_REROUTE ROUTE_M2_ADJUSTMENT

BUILD_DIR := build/$(LEVEL)
FLOW_DIR := $(BUILD_DIR)/flow
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
PLACED_NETLIST := $(FLOW_DIR)/3_place.v
PLACED_DEF := $(FLOW_DIR)/3_place.def
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

comma := ,
space := $(subst ,, )

.PHONY: all early signoff-fast signoff-mutants test model-test floorplan-check layout-picture

all: synth

# Tool rules live in tools/, synthesis first because the others build on its netlist
include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

ifeq ($(wildcard tools/pnr.mk),)
place:
	@echo "place: tools/pnr.mk is missing, so the flow has no placement step" >&2; exit 1
endif

# Sign-off on the sources and on the placed design
signoff-fast:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD_DIR)/signoff/fast

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out $(BUILD_DIR)/signoff/mutants

early:
	@test -f $(PLACED_DEF) || { echo "early: $(PLACED_DEF) is missing, run make place first" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early

# Draw the routed block for the README
layout-picture: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_DEF) PICTURE_PNG=$(PICTURE_PNG) \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD_DIR)/picture/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/picture/picture.log; exit 1; }
	@echo "layout-picture: $(PICTURE_PNG) from $(LAYOUT_DEF)"

# Map the placement's global-route demand over capacity for the run records
CONGESTION_GUIDE := $(BUILD_DIR)/pnr/reports/3_route.guide
CONGESTION_PNG := $(BUILD_DIR)/pnr/reports/3_congestion.png

.PHONY: congestion-map
congestion-map: $(PLACE_ODB)
	python3 scripts/congestion_map.py --platform $(FLOW_HOME)/platforms/asap7 --def $(PLACED_DEF) \
	  --guide $(CONGESTION_GUIDE) --png $(CONGESTION_PNG) > $(CONGESTION_PNG:.png=.txt) 2>&1; \
	  status=$$?; cat $(CONGESTION_PNG:.png=.txt); exit $$status

# Reference model and its generated cases
CASE_GENERATOR := tests/cases/gen_cases.py

model-test:
	@test -f tests/model/test_model.py || { echo "model-test: tests/model/test_model.py is missing" >&2; exit 1; }
	@if python3 -m pytest --version > /dev/null 2>&1; then python3 -m pytest -q tests/model; \
	else python3 tests/model/test_model.py; fi
	@test -f $(CASE_GENERATOR) || { echo "model-test: $(CASE_GENERATOR) is missing" >&2; exit 1; }
	python3 $(CASE_GENERATOR)
	@git diff --exit-code --stat -- tests/cases \
	  && test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)" \
	  || { echo "model-test: regenerated cases differ from the committed ones" >&2; exit 1; }

# Unit benches at the level's lane count
# The front end has no lane parameter, and the register file's shows only in ID.
UNIT_DIR := $(BUILD_DIR)/unit
UNIT_BACK_END_BENCHES := expand report scan_array back_end

.PHONY: unit-bench counter-bench-selftest
unit-bench:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	UNIT_BUILD_DIR=$(UNIT_DIR) sh tb/unit/front_end/run.sh all || failed=$$((failed + 1)); \
	for bench in $(UNIT_BACK_END_BENCHES); do \
	  UNIT_BUILD_DIR=$(UNIT_DIR) sh tb/unit/back_end/run.sh $$bench $(LANES) > $(UNIT_DIR)/$$bench.log 2>&1 \
	    && echo "PASS $$bench at $(LANES) lanes" || { echo "FAIL $$bench at $(LANES) lanes, see $(UNIT_DIR)/$$bench.log"; \
	    failed=$$((failed + 1)); }; \
	done; \
	LANES=$(LANES) BUILD_DIR=$(UNIT_DIR)/regs sh tb/unit/regs/run.sh > $(UNIT_DIR)/regs.log 2>&1 \
	  && echo "PASS regs at $(LANES) lanes" || { echo "FAIL regs at $(LANES) lanes, see $(UNIT_DIR)/regs.log"; \
	  failed=$$((failed + 1)); }; \
	UNIT_BUILD_DIR=$(UNIT_DIR) sh tb/unit/counter/run.sh > $(UNIT_DIR)/counter.log 2>&1 \
	  && echo "PASS counter" || { echo "FAIL counter, see $(UNIT_DIR)/counter.log"; failed=$$((failed + 1)); }; \
	echo "unit-bench: $$failed failed"; test $$failed -eq 0

# The counter's bench must fail on each survivor of the mutant draws in the gated
# counter: the upper half's reset term stuck at 1, so that the half never counts, and the
# reset term of the upper half's gate lost, so that a reset alone leaves the half as it was
COUNTER_MUTANTS := 's/if (!rst_n || clear) begin/if (1'"'"'b1 || clear) begin/' \
  's/(carry || clear || !rst_n)/(carry || clear || 1'"'"'b0)/'

counter-bench-selftest:
	@mkdir -p $(UNIT_DIR)/counter_selftest
	@number=0; for change in $(COUNTER_MUTANTS); do \
	  number=$$((number + 1)); folder=$(UNIT_DIR)/counter_selftest/mutant_$$number; mkdir -p $$folder; \
	  sed "$$change" rtl/mrc_event_counter.sv > $$folder/mrc_event_counter.sv; \
	  if cmp -s rtl/mrc_event_counter.sv $$folder/mrc_event_counter.sv; then \
	    echo "counter-bench-selftest: mutant $$number ($$change) did not apply" >&2; exit 1; fi; \
	  if COUNTER_SOURCE=$$folder/mrc_event_counter.sv UNIT_BUILD_DIR=$$folder \
	      sh tb/unit/counter/run.sh > $$folder/run.log 2>&1; then \
	    echo "counter-bench-selftest: the bench passed mutant $$number ($$change)" >&2; exit 1; fi; \
	  grep -m 1 "^FAIL tb_event_counter" $$folder/counter/run.log \
	    || { echo "counter-bench-selftest: mutant $$number stopped the bench without its FAIL line" >&2; exit 1; }; \
	done
	@echo "counter-bench-selftest: the bench passes the counter and fails both mutants"

# Floorplan and scan targets on the placed design
floorplan-check:
	@test -f scripts/check_floorplan.py || { echo "floorplan-check: scripts/check_floorplan.py is missing" >&2; exit 1; }
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/2_floorplan.settings --def $(PLACED_DEF)

# Design description of each level
design-check:
	python3 scripts/level_design.py --lanes $(LANES) --period-ps $(CORE_PERIOD_PS) --output $(DESIGN_JSON) --check

design-update:
	python3 scripts/level_design.py --lanes $(LANES) --period-ps $(CORE_PERIOD_PS) --output $(DESIGN_JSON)

# Continuous integration: every step runs, and the summary counts them
# Steps on the sources alone run once; the steps of each level run for both levels side
# by side, each on half the threads, with its lines marked by its level.
SOURCE_STEPS := model-test frame-bench-port
LEVEL_STEPS := design-check xcheck reset-bench reset-bench-selftest bench frame-bench frame-bench-sim signoff-fast \
  signoff-mutants place equiv early floorplan-check check-floorplan-selftest
TEST_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

# $(1): steps
define test_steps
passed=0; failed=0; missed=; \
for step in $(1); do \
  echo "==== $$step started at $$(date +%T)"; \
  if $(MAKE) --no-print-directory $$step; then \
    passed=$$((passed + 1)); echo "==== $$step passed"; \
  else \
    failed=$$((failed + 1)); missed="$$missed $$step"; echo "==== $$step FAILED"; \
  fi; \
done; \
if [ -n "$$missed" ]; then echo "failed steps:$$missed"; fi; \
echo "$$passed passed, $$failed failed"
endef

test-level:
	@$(call test_steps,$(LEVEL_STEPS)); test $$failed -eq 0

test: SHELL := /bin/bash
test:
	@mkdir -p build
	@{ $(call test_steps,$(SOURCE_STEPS)); } 2>&1 | tee build/test_sources.log
	@for level in $(LEVELS); do \
	  { $(MAKE) --no-print-directory test-level LEVEL=$$level THREADS=$(TEST_THREADS) 2>&1 \
	      | sed -u "s/^/$$level: /" | tee build/test_$$level.log; } & \
	done; \
	wait
	@passed=0; failed=0; \
	for log in build/test_sources.log $(foreach level,$(LEVELS),build/test_$(level).log); do \
	  counts=$$(sed -E 's/^mrc_[a-z0-9]+: //' $$log | grep -E "^[0-9]+ passed, [0-9]+ failed$$" | tail -n 1); \
	  if [ -z "$$counts" ]; then echo "test: $$log has no count"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $$(echo $$counts | cut -d' ' -f1))); failed=$$((failed + $$(echo $$counts | cut -d' ' -f3))); \
	  grep -E "failed steps:" $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
