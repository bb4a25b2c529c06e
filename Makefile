# Dipladenia-MRC build

LANES ?= 16
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD_DIR := build
FLOW_DIR := $(BUILD_DIR)/flow
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
PLACED_NETLIST := $(FLOW_DIR)/3_place.v
PLACED_DEF := $(FLOW_DIR)/3_place.def
SIGNOFF_CONFIG := signoff/mrc_1200.toml
DESIGN_JSON := design.json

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

early:
	@test -f $(PLACED_DEF) || { echo "early: $(PLACED_DEF) is missing, run make place first" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Draw the routed block for the README
PICTURE_PNG ?= doc/layout_picture.png
layout-picture: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_DEF) PICTURE_PNG=$(PICTURE_PNG) \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD_DIR)/picture/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/picture/picture.log; exit 1; }
	@echo "layout-picture: $(PICTURE_PNG) from $(LAYOUT_DEF)"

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

# Floorplan and scan targets on the placed design
floorplan-check:
	@test -f scripts/check_floorplan.py || { echo "floorplan-check: scripts/check_floorplan.py is missing" >&2; exit 1; }
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/2_floorplan.settings --def $(PLACED_DEF)

# Continuous integration: every step runs, and the summary counts them
TEST_STEPS := model-test xcheck bench signoff-fast signoff-mutants place equiv early floorplan-check \
  check-floorplan-selftest

test:
	@passed=0; failed=0; missed=; \
	for step in $(TEST_STEPS); do \
	  echo "==== $$step started at $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "==== $$step FAILED"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed steps:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
