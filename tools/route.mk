# Scan stitching, clock trees, routing and finishing with laypnr

ROUTE_DIR := $(BUILD_DIR)/route
ROUTE_RESULTS ?= $(FLOW_DIR)
ROUTE_REPORTS ?= $(ROUTE_DIR)/reports
ROUTE_LOGS ?= $(ROUTE_DIR)/logs
ROUTE_SDC ?= constraints/mrc_func.sdc
ROUTE_STAMPS = $(ROUTE_DIR)/stamps/$(subst /,_,$(ROUTE_RESULTS))
ROUTE_INPUT ?= $(FLOW_DIR)/3_place.odb

STITCH_ODB := $(ROUTE_RESULTS)/4_stitch.odb
CTS_ODB := $(ROUTE_RESULTS)/5_cts.odb
ROUTE_ODB := $(ROUTE_RESULTS)/6_route.odb
ECO_ODB := $(ROUTE_RESULTS)/6_eco.odb
FINAL_ODB := $(ROUTE_RESULTS)/6_final.odb
FINAL_DEF := $(ROUTE_RESULTS)/6_final.def
FINAL_GDS := $(ROUTE_RESULTS)/6_final.gds
LAYOUT_DEF := $(ROUTE_RESULTS)/6_final.def
LAYOUT_GDS := $(ROUTE_RESULTS)/6_final.gds

# laypnr's own per-net layer range holds the clock trunk in detailed routing as well
NET_LAYER_COMMAND := set_net_routing -layers

ROUTE_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(ROUTE_RESULTS) REPORTS_DIR=$(ROUTE_REPORTS) \
  SDC_FILE=$(ROUTE_SDC) PLACED_DB=$(ROUTE_INPUT) NET_LAYER_COMMAND="$(NET_LAYER_COMMAND)" \
  ECO_INPUT=$(ROUTE_ODB)

# GDS merge: the kit's cell layouts, and macros without a layout of their own
GDS_TECH = $(PNR_PLATFORM)/KLayout/asap7.lyt
GDS_CELLS = $(addprefix $(PNR_PLATFORM)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*
GDS_LEFS = $(addprefix $(PNR_PLATFORM)/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram_256x64.lef fakeram7_256x32.lef)

.PHONY: stitch cts route eco final gds routed-check routed-check-selftest

stitch: $(STITCH_ODB)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB)
gds: $(LAYOUT_GDS)

# Run one stage, keep its log and its run time
# $(1): stage name, $(2): script
define route_run
	@mkdir -p $(ROUTE_RESULTS) $(ROUTE_REPORTS) $(ROUTE_LOGS)
	@echo "$(1): log in $(ROUTE_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(ROUTE_ENV) laypnr -exit $(2) > $(ROUTE_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(ROUTE_LOGS)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(ROUTE_LOGS)/$(1).log; rm -f $@; echo "$(1): failed" >&2; exit 1; fi
endef

# The flow's own placement is brought up to date first, so that a change of the
# netlist, constraints or placement scripts reaches the later stages as it does in a
# clean checkout. Any other placed design is taken as it stands.
$(ROUTE_STAMPS)/stitch.sha256: $(filter $(PLACE_ODB),$(ROUTE_INPUT)) FORCE
	@test -f $(ROUTE_INPUT) || { echo "stitch: $(ROUTE_INPUT) is missing, run make place first" >&2; exit 1; }
	$(call pnr_stamp,$@,$(ROUTE_INPUT) $(ROUTE_SDC) flow/common.tcl flow/kit_views.tcl flow/rules.tcl flow/scan_stitch.tcl)

$(STITCH_ODB): $(ROUTE_STAMPS)/stitch.sha256
	@rm -f $@
	$(call route_run,stitch,flow/scan_stitch.tcl)
	@grep -E "^scan stitch:" $(ROUTE_LOGS)/stitch.log

$(ROUTE_STAMPS)/cts.sha256: $(STITCH_ODB) FORCE
	$(call pnr_stamp,$@,$(STITCH_ODB) $(ROUTE_SDC) flow/rules.tcl flow/kit_views.tcl flow/corners.tcl flow/port_buffers.tcl flow/cts.tcl)

$(CTS_ODB): $(ROUTE_STAMPS)/cts.sha256
	@rm -f $@
	$(call route_run,cts,flow/cts.tcl)
	@grep -E "^cts:" $(ROUTE_LOGS)/cts.log

$(ROUTE_STAMPS)/route.sha256: $(CTS_ODB) FORCE
	$(call pnr_stamp,$@,$(CTS_ODB) $(ROUTE_SDC) flow/rules.tcl flow/kit_views.tcl flow/corners.tcl flow/port_buffers.tcl flow/route.tcl tools/route.mk)

$(ROUTE_ODB): $(ROUTE_STAMPS)/route.sha256
	@rm -f $@
	$(call route_run,route,flow/route.tcl)
	@grep -E "^route:" $(ROUTE_LOGS)/route.log

# Spare groups go onto the routed database in a stage of their own, whose final database
# a later metal-only change starts from
$(ROUTE_STAMPS)/eco.sha256: $(ROUTE_ODB) FORCE
	$(call pnr_stamp,$@,$(ROUTE_ODB) $(ROUTE_SDC) flow/rules.tcl flow/kit_views.tcl flow/corners.tcl flow/eco_session.tcl flow/eco.tcl)

$(ECO_ODB): $(ROUTE_STAMPS)/eco.sha256
	@rm -f $@
	$(call route_run,eco,flow/eco.tcl)
	@grep -E "^eco:" $(ROUTE_LOGS)/eco.log

$(ROUTE_STAMPS)/final.sha256: $(ECO_ODB) FORCE
	$(call pnr_stamp,$@,$(ECO_ODB) $(ROUTE_SDC) flow/common.tcl flow/kit_views.tcl flow/finish.tcl)

$(FINAL_ODB): $(ROUTE_STAMPS)/final.sha256
	@rm -f $@
	$(call route_run,final,flow/finish.tcl)
	@grep -E "^finish:" $(ROUTE_LOGS)/final.log

# Merge the cell layouts into a layout's DEF
# KLayout finds the LEFs of its technology file relative to the DEF, so a run-time
# copy of the file is written beside the DEF. The kit ships no layout for the SRAMs,
# which stay empty cells as in the stock platform.
$(ROUTE_RESULTS)/%.gds: $(ROUTE_RESULTS)/%.odb
	@rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_TECH) \
	  --output $(ROUTE_RESULTS)/$*.lyt --lef-files $(GDS_LEFS) --reference-dir $(ROUTE_RESULTS)
	@echo "gds: log in $(ROUTE_LOGS)/gds.log"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	klayout -zz -rd design_name=mrc -rd in_def=$(ROUTE_RESULTS)/$*.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ROUTE_RESULTS)/$*.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ROUTE_LOGS)/gds.log 2>&1; status=$$?; \
	echo "gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee $(ROUTE_LOGS)/gds.time; \
	if [ $$status -ne 0 ] || grep -q "^\[ERROR\]" $(ROUTE_LOGS)/gds.log || [ ! -s $@ ]; then \
	  tail -n 30 $(ROUTE_LOGS)/gds.log; rm -f $@; echo "gds: failed" >&2; exit 1; fi
	@grep -E "^\[(INFO|WARNING)\] (All|No orphan|LEF Cell)" $(ROUTE_LOGS)/gds.log | sort | uniq -c

# The routed-database report on the final DEF
ROUTED_CHECK_ARGS = --platform $(PNR_PLATFORM)
routed-check: $(FINAL_ODB)
	python3 scripts/check_routed.py $(ROUTED_CHECK_ARGS) --def $(LAYOUT_DEF)

# The report must pass the final DEF and fail a copy with a trunk wire of each clock moved
# to M4, a padded cell pushed against its neighbour and a wire laid on a reserved track
routed-check-selftest: $(FINAL_ODB)
	@mkdir -p $(ROUTE_DIR)/selftest
	python3 scripts/check_routed.py $(ROUTED_CHECK_ARGS) --def $(LAYOUT_DEF) \
	  > $(ROUTE_DIR)/selftest/good.log 2>&1 || { cat $(ROUTE_DIR)/selftest/good.log; exit 1; }
	python3 scripts/check_routed.py $(ROUTED_CHECK_ARGS) --make-bad-def $(LAYOUT_DEF) $(ROUTE_DIR)/selftest/bad.def
	@if python3 scripts/check_routed.py $(ROUTED_CHECK_ARGS) --def $(ROUTE_DIR)/selftest/bad.def \
	    > $(ROUTE_DIR)/selftest/bad.log 2>&1; then \
	  cat $(ROUTE_DIR)/selftest/bad.log; echo "routed-check-selftest: the check passed a bad DEF" >&2; exit 1; \
	fi
	@grep -E "^FAIL|passed," $(ROUTE_DIR)/selftest/bad.log
	@test $$(grep -c "^FAIL" $(ROUTE_DIR)/selftest/bad.log) -eq 4 \
	  || { echo "routed-check-selftest: the bad DEF did not fail exactly its four checks" >&2; exit 1; }
	@echo "routed-check-selftest: the final DEF passes, the damaged copy fails all four checks"

# Spare groups of the final DEF
# The usage list of a metal change, where there is one, names the spares it uses.
.PHONY: spare-check spare-check-selftest
SPARE_CHECK_ARGS = --platform $(PNR_PLATFORM)
SPARE_USED ?=
SPARE_USED_ARGS = $(if $(wildcard $(SPARE_USED)),--used $(SPARE_USED))
spare-check: $(FINAL_ODB)
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) $(SPARE_USED_ARGS) --def $(LAYOUT_DEF)

# The spare check must pass the final DEF and fail a copy that damages each of its
# seven items once, each by one fault except the reach and the share. Groups with a
# used spare are left undamaged, so the items of the usage list still pass. A copy
# with one more spare buffer in use must then pass with the buffer in its usage list,
# and fail on the spares in use alone once its row is taken out.
SPARE_SELFTEST := $(ROUTE_DIR)/selftest/spares
SPARE_SELFTEST_FAULTS := "group contents .*, 1 incomplete, first g[0-9]{3} \(xor missing\)" \
  "tie nets .*; 1 group with a fault, first spare_g[0-9]{3}_nand0 B is open" \
  "spare flop clocks .*; 1 off a leaf net" \
  "spare outputs open .*; 1 output pin on a net, first spare_g[0-9]{3}_inv0 Y" \
  "group reach .*; [0-9]+ beyond" \
  "halos and M6/M7 .*; 1 spare cell in a halo, first spare_g[0-9]{3}_buf .*; 1 tie net on M6/M7" \
  "spare share .* at most"
spare-check-selftest: $(FINAL_ODB)
	@mkdir -p $(ROUTE_DIR)/selftest
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) $(SPARE_USED_ARGS) --def $(LAYOUT_DEF) \
	  > $(ROUTE_DIR)/selftest/spares_good.log 2>&1 || { cat $(ROUTE_DIR)/selftest/spares_good.log; exit 1; }
	@grep -E "^PASS|passed," $(ROUTE_DIR)/selftest/spares_good.log
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) $(SPARE_USED_ARGS) \
	  --make-bad-def $(LAYOUT_DEF) $(ROUTE_DIR)/selftest/spares_bad.def
	@if python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) $(SPARE_USED_ARGS) --def $(ROUTE_DIR)/selftest/spares_bad.def \
	    > $(ROUTE_DIR)/selftest/spares_bad.log 2>&1; then \
	  cat $(ROUTE_DIR)/selftest/spares_bad.log; echo "spare-check-selftest: the check passed a bad DEF" >&2; exit 1; \
	fi
	@grep -E "^FAIL|passed," $(ROUTE_DIR)/selftest/spares_bad.log
	@for fault in $(SPARE_SELFTEST_FAULTS); do \
	  grep -qE "^FAIL  $$fault" $(ROUTE_DIR)/selftest/spares_bad.log \
	    || { echo "spare-check-selftest: the bad DEF has no line matching FAIL  $$fault" >&2; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(ROUTE_DIR)/selftest/spares_bad.log) -eq 7 \
	  || { echo "spare-check-selftest: the bad DEF did not fail exactly its seven items" >&2; exit 1; }
	@echo "spare-check-selftest: the final DEF passes, the damaged copy fails each of the seven items"
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) $(SPARE_USED_ARGS) \
	  --make-used-def $(LAYOUT_DEF) $(SPARE_SELFTEST)_used.def $(SPARE_SELFTEST)_used.csv
	python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) --used $(SPARE_SELFTEST)_used.csv \
	  --def $(SPARE_SELFTEST)_used.def > $(SPARE_SELFTEST)_used.log 2>&1 \
	  || { cat $(SPARE_SELFTEST)_used.log; echo "spare-check-selftest: the listed use failed" >&2; exit 1; }
	@grep -E "^PASS  (group reach|used spare|spares in use)|passed," $(SPARE_SELFTEST)_used.log
	@grep -v ",selftest," $(SPARE_SELFTEST)_used.csv > $(SPARE_SELFTEST)_unlisted.csv
	@test $$(wc -l < $(SPARE_SELFTEST)_unlisted.csv) -eq $$(($$(wc -l < $(SPARE_SELFTEST)_used.csv) - 1)) \
	  || { echo "spare-check-selftest: the usage list did not lose exactly one row" >&2; exit 1; }
	@if python3 scripts/check_spares.py $(SPARE_CHECK_ARGS) --used $(SPARE_SELFTEST)_unlisted.csv \
	    --def $(SPARE_SELFTEST)_used.def > $(SPARE_SELFTEST)_unlisted.log 2>&1; then \
	  cat $(SPARE_SELFTEST)_unlisted.log; echo "spare-check-selftest: the check passed an unlisted spare" >&2; exit 1; \
	fi
	@grep -E "^FAIL|passed," $(SPARE_SELFTEST)_unlisted.log
	@grep -qE "^FAIL  spares in use .*; 1 spare in use not listed, first spare_g[0-9]{3}_buf A on " \
	  $(SPARE_SELFTEST)_unlisted.log \
	  || { echo "spare-check-selftest: the unlisted buffer is not the fault reported" >&2; exit 1; }
	@test $$(grep -c "^FAIL" $(SPARE_SELFTEST)_unlisted.log) -eq 1 \
	  || { echo "spare-check-selftest: the unlisted spare failed more than its own item" >&2; exit 1; }
	@echo "spare-check-selftest: a listed use passes, the same use without its row fails the spares in use alone"
