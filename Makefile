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
SIGNOFF_CONFIG := signoff/mrc.toml

# Release 1.2 change
# rtl/, tb/ and model/ stay as release 1.1, from which the flow rebuilds the layout that
# the metal-only change starts from. The change's own RTL, model and testbench edits are
# patches that make applies to a copy, which the design description names.
CHANGE_DIR := eco/ahb_error
CHANGE_SRC := $(BUILD_DIR)/eco/src
CHANGE_COPY := rtl tb model tests
CHANGE_PATCHES = $(sort $(wildcard $(CHANGE_DIR)/*.patch))
CHANGE_BUILD := $(BUILD_DIR)/eco
CHANGE_NETLIST := $(CHANGE_BUILD)/1_synth.v
CHANGE_FLOW := $(CHANGE_BUILD)/flow
DESIGN_JSON := $(CHANGE_DIR)/design.json

comma := ,
space := $(subst ,, )

.PHONY: all early signoff-fast signoff-mutants test model-test floorplan-check layout-picture \
  change-src change-synth change-place change-equiv change-early change-floorplan-check \
  change-floorplan-selftest change-model-test base-check

all: synth

# Tool rules live in tools/, synthesis first because the others build on its netlist
include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

ifeq ($(wildcard tools/pnr.mk),)
place:
	@echo "place: tools/pnr.mk is missing, so the flow has no placement step" >&2; exit 1
endif

# Apply the change's patches to a copy of the release 1.1 sources
# The copy is made again only when a source or a patch changes.
change-src:
	@mkdir -p $(CHANGE_BUILD)
	@{ find $(CHANGE_COPY) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(CHANGE_PATCHES); } \
	  > $(CHANGE_BUILD)/src.sha256.new
	@if [ -d $(CHANGE_SRC) ] && cmp -s $(CHANGE_BUILD)/src.sha256.new $(CHANGE_BUILD)/src.sha256; then \
	  rm -f $(CHANGE_BUILD)/src.sha256.new; \
	else \
	  rm -rf $(CHANGE_SRC) $(CHANGE_BUILD)/src.sha256 && mkdir -p $(CHANGE_SRC) \
	  && cp -r --parents $(CHANGE_COPY) $(CHANGE_SRC)/ \
	  && for patch in $(CHANGE_PATCHES); do \
	    echo "change-src: $$patch"; \
	    patch -p1 -s -d $(CHANGE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done \
	  && mv $(CHANGE_BUILD)/src.sha256.new $(CHANGE_BUILD)/src.sha256; \
	fi

# Synthesize the changed RTL on its own, for equivalence and the placement check
CHANGE_RTL = $(patsubst rtl/%,$(CHANGE_SRC)/rtl/%,$(SYNTH_RTL))
change-synth: change-src
	@$(MAKE) --no-print-directory synth SYNTH_RTL="$(CHANGE_RTL)" SYNTH_DIR=$(CHANGE_BUILD)/synth \
	  SYNTH_NETLIST=$(CHANGE_NETLIST)

change-place: change-synth
	@$(MAKE) --no-print-directory place PNR_NETLIST=$(CHANGE_NETLIST) PNR_RESULTS=$(CHANGE_FLOW)

change-equiv: change-synth
	@$(MAKE) --no-print-directory equiv SYNTH_RTL="$(CHANGE_RTL)" SYNTH_DIR=$(CHANGE_BUILD)/synth \
	  SYNTH_NETLIST=$(CHANGE_NETLIST) PLACED_NETLIST=$(CHANGE_FLOW)/3_place.v

change-early:
	@$(MAKE) --no-print-directory early PLACED_DEF=$(CHANGE_FLOW)/3_place.def

change-floorplan-check:
	@$(MAKE) --no-print-directory floorplan-check FLOW_DIR=$(CHANGE_FLOW) PLACED_DEF=$(CHANGE_FLOW)/3_place.def

change-floorplan-selftest:
	@$(MAKE) --no-print-directory check-floorplan-selftest PNR_NETLIST=$(CHANGE_NETLIST) PNR_RESULTS=$(CHANGE_FLOW)

change-model-test: change-src
	cd $(CHANGE_SRC) && python3 tests/model/test_model.py

# The rebuilt release 1.1 layout must equal release-3's byte for byte
base-check: $(FINAL_ODB)
	@cd $(ROUTE_RESULTS) && sha256sum -c $(CURDIR)/$(CHANGE_DIR)/base.sha256

# Sign-off on the sources and on the placed design
signoff-fast: change-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage

signoff-mutants: change-src
	signoff run $(SIGNOFF_CONFIG) --only mutants

early:
	@test -f $(PLACED_DEF) || { echo "early: $(PLACED_DEF) is missing, run make place first" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Draw the routed block for the README
PICTURE_PNG ?= doc/layout_picture.png
layout-picture: $(METAL_ODB)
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
TEST_STEPS := model-test change-model-test xcheck bench signoff-fast signoff-mutants change-place change-equiv \
  change-early change-floorplan-check change-floorplan-selftest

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
