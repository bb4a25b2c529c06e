# Floorplan and placement with laypnr

PNR_DIR := $(BUILD_DIR)/pnr
PNR_RESULTS ?= $(FLOW_DIR)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/mrc_func.sdc
PNR_REPORTS ?= $(PNR_DIR)/reports
PNR_LOGS ?= $(PNR_DIR)/logs
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_STAMPS = $(PNR_DIR)/stamps/$(subst /,_,$(PNR_RESULTS))

FLOORPLAN_SCRIPTS := flow/common.tcl flow/kit_views.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/rules.tcl
PLACE_SCRIPTS := flow/common.tcl flow/kit_views.tcl flow/place.tcl flow/rules.tcl

FLOORPLAN_ODB := $(PNR_RESULTS)/2_floorplan.odb
PLACE_ODB := $(PNR_RESULTS)/3_place.odb

PNR_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS) \
  NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC)

.PHONY: floorplan place check-floorplan-selftest FORCE

floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)

# Stamp each stage's inputs by content, so that a new date alone rebuilds nothing
# $(1): stamp file, $(2): input files
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(LEVEL): CORE_STEPS=$(CORE_STEPS) CORE_PERIOD_PS=$(CORE_PERIOD_PS) ROUTE_REPAIR_REROUTE=$(ROUTE_REPAIR_REROUTE) ROUTE_M2_ADJUSTMENT=$(ROUTE_M2_ADJUSTMENT)"; \
	   laypnr --version 2>&1 | head -n 1; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Run one stage, keep its log and its run time
# $(1): stage name, $(2): script
define pnr_run
	@mkdir -p $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS)
	@echo "$(1): log in $(PNR_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(PNR_ENV) laypnr -exit $(2) > $(PNR_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(PNR_LOGS)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(PNR_LOGS)/$(1).log; rm -f $@; echo "$(1): failed" >&2; exit 1; fi
endef

$(PNR_STAMPS)/floorplan.sha256: $(PNR_NETLIST) FORCE
	$(call pnr_stamp,$@,$(PNR_NETLIST) $(PNR_SDC) $(FLOORPLAN_SCRIPTS))

$(FLOORPLAN_ODB): $(PNR_STAMPS)/floorplan.sha256
	@rm -f $@
	$(call pnr_run,floorplan,flow/floorplan.tcl)
	@grep -E "^(floorplan|macros|pins|scan swap|rules):" $(PNR_LOGS)/floorplan.log

$(PNR_STAMPS)/place.sha256: $(FLOORPLAN_ODB) FORCE
	$(call pnr_stamp,$@,$(FLOORPLAN_ODB) $(PNR_SDC) $(PLACE_SCRIPTS))

$(PLACE_ODB): $(PNR_STAMPS)/place.sha256
	@rm -f $@
	$(call pnr_run,place,flow/place.tcl)
	@grep -E "^place:|GRT-0096|GRT-9011|^Total " $(PNR_LOGS)/place.log

# The floorplan check must pass the placed DEF and fail a copy with two south pins swapped
CHECK_ARGS = --settings $(PNR_RESULTS)/2_floorplan.settings
check-floorplan-selftest: $(PLACE_ODB)
	@mkdir -p $(PNR_DIR)/selftest
	python3 scripts/check_floorplan.py $(CHECK_ARGS) --def $(PNR_RESULTS)/3_place.def \
	  > $(PNR_DIR)/selftest/good.log 2>&1 || { cat $(PNR_DIR)/selftest/good.log; exit 1; }
	python3 scripts/check_floorplan.py --make-bad-def $(PNR_RESULTS)/3_place.def $(PNR_DIR)/selftest/3_place.def
	@if python3 scripts/check_floorplan.py $(CHECK_ARGS) --def $(PNR_DIR)/selftest/3_place.def \
	    > $(PNR_DIR)/selftest/bad.log 2>&1; then \
	  cat $(PNR_DIR)/selftest/bad.log; echo "check-floorplan-selftest: the check passed a bad DEF" >&2; exit 1; \
	fi
	@grep -E "^FAIL|passed," $(PNR_DIR)/selftest/bad.log
	@grep -q "^FAIL  south pin order" $(PNR_DIR)/selftest/bad.log \
	  || { echo "check-floorplan-selftest: the bad DEF failed for another reason" >&2; exit 1; }
	@echo "check-floorplan-selftest: the placed DEF passes, the swapped copy fails on pin order"
