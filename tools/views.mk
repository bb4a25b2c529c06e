# Hand-off views of the final layout with laypnr

VIEWS_RESULTS ?= $(FLOW_DIR)
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_STAMPS = $(VIEWS_DIR)/stamps
VIEWS_MODES := func shift
VIEWS_CORNERS := ss tt ff
MODEL_CORNERS := ss ff
COMMITTED_VIEWS := $(addprefix $(VIEWS_COMMITTED_DIR)/,mrc.lef $(foreach corner,$(MODEL_CORNERS),mrc_$(corner).lib) mrc_spares.csv)

VIEWS_DATABASE = $(addprefix $(VIEWS_RESULTS)/6_final.,def odb v gds)
VIEWS_FILES = $(VIEWS_DIR)/mrc.gds $(VIEWS_DIR)/mrc.v $(VIEWS_DIR)/mrc_scan.chains $(VIEWS_DIR)/mrc.lef \
  $(VIEWS_DIR)/mrc_spares.csv \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mrc_$(corner).spef) \
  $(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/mrc_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mrc_$(mode)_$(corner).sdc))
VIEWS_CHECKED = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STAMPS)/$(mode)_$(corner).checked)) \
  $(foreach corner,$(MODEL_CORNERS),$(VIEWS_STAMPS)/model_$(corner).checked)
VIEWS_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_LAYOUT=$(VIEWS_RESULTS)/6_final.odb
CORNER_SCRIPTS := flow/kit_views.tcl flow/views_read.tcl flow/views.tcl constraints/mrc_func.sdc
SDC_SCRIPTS := flow/kit_views.tcl flow/views_read.tcl flow/views_sdc.tcl
# A model may miss the flat port slacks by this much, in ps; its output tables are
# interpolated between loads, which costs up to 1 ps here
MODEL_TOLERANCE := 2.0

.PHONY: views views-database views-update views-selftest lef-check lef-check-selftest views-sdc-selftest \
  views-model-selftest

views: $(VIEWS_FILES) $(VIEWS_CHECKED)
	@echo "views: built from $(VIEWS_RESULTS) into $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

# The final layout must be there; make gds builds it
views-database:
	@for file in $(VIEWS_DATABASE); do \
	  test -s $$file || { echo "views: $$file is missing, run make gds first" >&2; exit 1; }; \
	done

# Run one session, keep its log and its run time
# $(1): log name, $(2): script, $(3): variables of the session
define views_run
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@echo "views: $(1), log in $(VIEWS_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(3) laypnr -exit $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "views: $(1) $$(( $$(date +%s) - start )) s, exit $$status" > $(VIEWS_LOGS)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(VIEWS_LOGS)/$(1).log; echo "views: $(1) failed" >&2; exit 1; fi
	@grep -E "^views:" $(VIEWS_LOGS)/$(1).log
endef

# GDS and netlist as the final stage wrote them
$(VIEWS_STAMPS)/gds.sha256: views-database FORCE
	$(call pnr_stamp,$@,$(VIEWS_RESULTS)/6_final.gds)

$(VIEWS_DIR)/mrc.gds: $(VIEWS_STAMPS)/gds.sha256
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_STAMPS)/netlist.sha256: views-database FORCE
	$(call pnr_stamp,$@,$(VIEWS_RESULTS)/6_final.v)

$(VIEWS_DIR)/mrc.v: $(VIEWS_STAMPS)/netlist.sha256
	cp $(VIEWS_RESULTS)/6_final.v $@

# Scan chain order, as stitched and as the final stage traced it through the netlist
$(VIEWS_STAMPS)/chains.sha256: views-database FORCE
	$(call pnr_stamp,$@,$(VIEWS_RESULTS)/4_stitch.chains)

$(VIEWS_DIR)/mrc_scan.chains: $(VIEWS_STAMPS)/chains.sha256
	cp $(VIEWS_RESULTS)/4_stitch.chains $@

# LEF abstract from the final DEF
$(VIEWS_STAMPS)/lef.sha256: views-database FORCE
	$(call pnr_stamp,$@,$(VIEWS_RESULTS)/6_final.def scripts/write_lef.py)

$(VIEWS_DIR)/mrc.lef: $(VIEWS_STAMPS)/lef.sha256
	python3 scripts/write_lef.py --def $(VIEWS_RESULTS)/6_final.def --platform $(PNR_PLATFORM) --output $@

# Spare cell map from the final DEF
# The usage list of a metal change, where there is one, gives each used spare's function.
SPARE_MAP_USED = $(wildcard $(SPARE_USED))
$(VIEWS_STAMPS)/spares.sha256: views-database FORCE
	$(call pnr_stamp,$@,$(VIEWS_RESULTS)/6_final.def scripts/write_spare_map.py scripts/check_spares.py $(SPARE_MAP_USED))

$(VIEWS_DIR)/mrc_spares.csv: $(VIEWS_STAMPS)/spares.sha256
	@rm -f $@
	python3 scripts/write_spare_map.py --def $(VIEWS_RESULTS)/6_final.def $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) \
	  --output $@

# Parasitics at each corner, and the timing model at the slow and fast ones
# Each corner has a session of its own, so that a model sees its own corner's
# Liberty alone.
# $(1): corner
define views_corner_rules
$(VIEWS_STAMPS)/corner_$(1).sha256: views-database FORCE
	$$(call pnr_stamp,$$@,$(VIEWS_RESULTS)/6_final.odb $(CORNER_SCRIPTS))

$(VIEWS_DIR)/mrc_$(1).spef $(if $(filter $(1),$(MODEL_CORNERS)),$(VIEWS_DIR)/mrc_$(1).lib) &: $(VIEWS_STAMPS)/corner_$(1).sha256
	@rm -f $(VIEWS_DIR)/mrc_$(1).spef $(VIEWS_DIR)/mrc_$(1).lib
	$$(call views_run,corner_$(1),flow/views.tcl,VIEWS_CORNERS=$(1) SDC_FILE=constraints/mrc_func.sdc \
	  VIEWS_MODEL=$(if $(filter $(1),$(MODEL_CORNERS)),1,0))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rules,$(corner))))

# Stand-alone constraints of each mode at each corner, read again in a fresh session
# $(1): mode, $(2): corner
define views_sdc_rules
$(VIEWS_DIR)/mrc_$(1)_$(2).sdc: $(VIEWS_DIR)/mrc_$(2).spef $(SDC_SCRIPTS) constraints/mrc_$(1).sdc
	@rm -f $$@
	$$(call views_run,$(1)_$(2),flow/views_sdc.tcl,VIEWS_CORNERS=$(2) VIEWS_MODE=$(1) VIEWS_STEP=write \
	  VIEWS_SPEF=$(VIEWS_DIR)/mrc_$(2).spef SDC_FILE=constraints/mrc_$(1).sdc)

$(VIEWS_STAMPS)/$(1)_$(2).checked: $(VIEWS_DIR)/mrc_$(1)_$(2).sdc
	@rm -f $$@
	$$(call views_run,$(1)_$(2)_check,flow/views_sdc.tcl,VIEWS_CORNERS=$(2) VIEWS_MODE=$(1) VIEWS_STEP=check \
	  VIEWS_SPEF=$(VIEWS_DIR)/mrc_$(2).spef SDC_FILE=constraints/mrc_$(1).sdc)
	@mkdir -p $$(dir $$@) && touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rules,$(mode),$(corner)))))

# Each model in a wrapper against the flat layout, with every port timed from the
# clock edge at the block's clock port
# $(1): corner
define views_model_rules
$(VIEWS_DIR)/mrc_model_$(1).flat: $(VIEWS_DIR)/mrc_func_$(1).sdc $(VIEWS_DIR)/mrc.v flow/views_model.tcl
	@rm -f $$@
	$$(call views_run,model_$(1)_flat,flow/views_model.tcl,VIEWS_CORNERS=$(1) VIEWS_STEP=flat)

$(VIEWS_STAMPS)/model_$(1).checked: $(VIEWS_DIR)/mrc_model_$(1).flat $(VIEWS_DIR)/mrc_$(1).lib
	@rm -f $$@
	$$(call views_run,model_$(1),flow/views_model.tcl,VIEWS_CORNERS=$(1) VIEWS_STEP=model \
	  VIEWS_MODEL_LIB=$(VIEWS_DIR)/mrc_$(1).lib VIEWS_MODEL_TOLERANCE=$(MODEL_TOLERANCE))
	@mkdir -p $$(dir $$@) && touch $$@
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call views_model_rules,$(corner))))

# Copy the small text views into views/, where sign-off compares them with each build
views-update: $(VIEWS_DIR)/mrc.lef $(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/mrc_$(corner).lib) \
  $(VIEWS_DIR)/mrc_spares.csv
	@mkdir -p $(VIEWS_COMMITTED_DIR)
	@for view in $(COMMITTED_VIEWS); do cp $(VIEWS_DIR)/$$(basename $$view) $$view; echo "views-update: $$view"; done

# The LEF abstract against the final DEF and the specification's pin order
LEF_CHECK_ARGS = --platform $(PNR_PLATFORM) --def $(VIEWS_RESULTS)/6_final.def
lef-check: $(VIEWS_DIR)/mrc.lef
	python3 scripts/check_lef.py $(LEF_CHECK_ARGS) --lef $(VIEWS_DIR)/mrc.lef

# The LEF check must pass the built LEF and fail a copy with two figure bits swapped,
# a reserved M7 track closed, an M6 obstruction cut open and the outline made taller
lef-check-selftest: $(VIEWS_DIR)/mrc.lef
	@mkdir -p $(VIEWS_DIR)/selftest
	python3 scripts/check_lef.py $(LEF_CHECK_ARGS) --lef $(VIEWS_DIR)/mrc.lef \
	  > $(VIEWS_DIR)/selftest/good.log 2>&1 || { cat $(VIEWS_DIR)/selftest/good.log; exit 1; }
	python3 scripts/check_lef.py --platform $(PNR_PLATFORM) --make-bad-lef $(VIEWS_DIR)/mrc.lef $(VIEWS_DIR)/selftest/bad.lef
	@if python3 scripts/check_lef.py $(LEF_CHECK_ARGS) --lef $(VIEWS_DIR)/selftest/bad.lef \
	    > $(VIEWS_DIR)/selftest/bad.log 2>&1; then \
	  cat $(VIEWS_DIR)/selftest/bad.log; echo "lef-check-selftest: the check passed a bad LEF" >&2; exit 1; \
	fi
	@grep -E "^FAIL|passed," $(VIEWS_DIR)/selftest/bad.log
	@for item in "outline" "south pin order" "pin positions" "M6 open nowhere else" "M7 reserved tracks open"; do \
	  grep -q "^FAIL  $$item " $(VIEWS_DIR)/selftest/bad.log \
	    || { echo "lef-check-selftest: the bad LEF did not fail on $$item" >&2; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(VIEWS_DIR)/selftest/bad.log) -eq 5 \
	  || { echo "lef-check-selftest: the bad LEF failed on more than its five faults" >&2; exit 1; }
	@echo "lef-check-selftest: the built LEF passes, the damaged copy fails on each of its five faults"

# The constraints check must fail a copy whose figure valid input is 10 ps later
views-sdc-selftest: $(VIEWS_STAMPS)/func_ss.checked
	@mkdir -p $(VIEWS_DIR)/selftest
	cp $(VIEWS_DIR)/mrc_func_ss.slacks $(VIEWS_DIR)/selftest/
	sed -E '/-max .*get_ports \{fig_valid\}/ s/^set_input_delay 400\.0+ /set_input_delay 410.000000 /' \
	  $(VIEWS_DIR)/mrc_func_ss.sdc > $(VIEWS_DIR)/selftest/mrc_func_ss.sdc
	@! cmp -s $(VIEWS_DIR)/mrc_func_ss.sdc $(VIEWS_DIR)/selftest/mrc_func_ss.sdc
	@if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR)/selftest VIEWS_CORNERS=ss VIEWS_MODE=func VIEWS_STEP=check \
	    VIEWS_SPEF=$(VIEWS_DIR)/mrc_ss.spef SDC_FILE=constraints/mrc_func.sdc \
	    laypnr -exit flow/views_sdc.tcl > $(VIEWS_DIR)/selftest/sdc.log 2>&1; then \
	  grep "^views:" $(VIEWS_DIR)/selftest/sdc.log; echo "views-sdc-selftest: the check passed a bad SDC" >&2; exit 1; \
	fi
	@grep -E "^views:|gives other slacks" $(VIEWS_DIR)/selftest/sdc.log
	@grep -q "fig_valid" $(VIEWS_DIR)/selftest/sdc.log \
	  || { echo "views-sdc-selftest: the bad SDC failed for another reason" >&2; exit 1; }
	@echo "views-sdc-selftest: the check stops on the later fig_valid delay"

# The model check must fail a copy of the slow model whose vio_valid leaves 10 ps later
views-model-selftest: $(VIEWS_STAMPS)/model_ss.checked
	@mkdir -p $(VIEWS_DIR)/selftest
	perl -pe 'if (/pin\("vio_valid"\)/ .. /^    (pin|bus)\("(?!vio_valid)/) { s/(-?\d+\.\d+)/$$1 + 10/ge if /^ (values\(|")/ }' \
	  $(VIEWS_DIR)/mrc_ss.lib > $(VIEWS_DIR)/selftest/mrc_ss.lib
	@! cmp -s $(VIEWS_DIR)/mrc_ss.lib $(VIEWS_DIR)/selftest/mrc_ss.lib
	@if $(VIEWS_ENV) VIEWS_CORNERS=ss VIEWS_STEP=model VIEWS_MODEL_LIB=$(VIEWS_DIR)/selftest/mrc_ss.lib \
	    VIEWS_MODEL_TOLERANCE=$(MODEL_TOLERANCE) laypnr -exit flow/views_model.tcl > $(VIEWS_DIR)/selftest/model.log 2>&1; then \
	  grep "^views:" $(VIEWS_DIR)/selftest/model.log; echo "views-model-selftest: the check passed a bad model" >&2; exit 1; \
	fi
	@grep -E "^views:|misses the flat" $(VIEWS_DIR)/selftest/model.log
	@grep -q "the model {vio_valid" $(VIEWS_DIR)/selftest/model.log \
	  || { echo "views-model-selftest: the bad model failed for another reason" >&2; exit 1; }
	@echo "views-model-selftest: the check stops on the later vio_valid"

# Every check of the views on a bad input
views-selftest: lef-check-selftest views-sdc-selftest views-model-selftest
