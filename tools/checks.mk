# Project checks of the targets that sign-off does not measure

CHECKS_DIR := $(BUILD_DIR)/checks
CHECKS_THREADS := 4
CHECKS := xcheck check-utilization check-slvt check-skew

CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHECKS_MODELS = $(sort $(wildcard tb/models/*.sv))
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7

XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(CHECKS_RTL)
XCHECK_SEEDS := 1 2
UTILIZATION_DEF ?= $(PLACED_DEF)
UTILIZATION_SETTINGS ?= $(FLOW_DIR)/2_floorplan.settings
UTILIZATION_LOG ?= $(CHECKS_DIR)/utilization/floorplan.log
SLVT_DEF ?= $(FLOW_DIR)/6_final.def
SKEW_DATABASE ?= $(FLOW_DIR)/6_final.odb
SKEW_SDC := constraints/mrc_func.sdc
SKEW_LOG ?= $(CHECKS_DIR)/skew/skew.log

.PHONY: checks checks-selftest $(CHECKS)

# Four-state reset simulation in Poppy
# A seed passes on exit 0 with BENCH PASS and no error line.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+MRC_LANES=$(LANES) $(CHECKS_MODELS) $(XCHECK_RTL) tb/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	@status=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/seed$$seed.log; \
	  echo "xcheck: seed $$seed, log in $$log"; \
	  poppy sim -f $(XCHECK_DIR)/files.f --top reset_x_tb --timescale 1ns/1ps --threads 1 \
	    --build-threads $(CHECKS_THREADS) --cache $(XCHECK_DIR)/poppy-cache --seed $$seed +seed=$$seed \
	    > $$log 2>&1 < /dev/null; \
	  result=$$?; \
	  grep '^reset_x_tb:' $$log | tail -n 1; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log \
	      && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $$log; then \
	    echo "PASS  xcheck seed $$seed"; \
	  else \
	    status=1; echo "FAIL  xcheck seed $$seed, exit $$result"; \
	    grep -m 5 -E 'ERROR|%Error|Assertion failed|watchdog' $$log; \
	  fi; \
	done; \
	exit $$status

# Starting utilization, aspect and long edge
# The floorplan check already measures these on the placed design, so only its three
# items are read here.
check-utilization:
	@mkdir -p $(dir $(UTILIZATION_LOG))
	@echo "check-utilization: $(UTILIZATION_DEF), log in $(UTILIZATION_LOG)"
	@python3 scripts/check_floorplan.py --settings $(UTILIZATION_SETTINGS) --def $(UTILIZATION_DEF) \
	  --platform $(CHECKS_PLATFORM) > $(UTILIZATION_LOG) 2>&1; \
	status=0; \
	for item in "starting utilization" "aspect 1.6:1" "long edge south"; do \
	  line=$$(grep -E "^(PASS|FAIL)  $$item " $(UTILIZATION_LOG)); \
	  if [ -z "$$line" ]; then \
	    status=1; echo "FAIL  $$item: not reported"; grep -m 3 '^FAIL' $(UTILIZATION_LOG); \
	  else \
	    echo "$$line"; case "$$line" in PASS*) ;; *) status=1;; esac; \
	  fi; \
	done; \
	exit $$status

# SLVT share of the instances
check-slvt:
	@echo "check-slvt: $(SLVT_DEF)"
	@python3 scripts/check_slvt.py --def $(SLVT_DEF) --platform $(CHECKS_PLATFORM)

# Core clock skew at the slow corner, on the routed database
check-skew:
	@mkdir -p $(dir $(SKEW_LOG))
	@echo "check-skew: $(SKEW_DATABASE), log in $(SKEW_LOG)"
	@PLATFORM_DIR=$(CHECKS_PLATFORM) SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SDC=$(SKEW_SDC) \
	  laypnr -exit scripts/check_skew.tcl > $(SKEW_LOG) 2>&1; \
	result=$$?; \
	grep -E '^(PASS|FAIL)  |^skew: (earliest|latest|flops|clock gat)' $(SKEW_LOG) || tail -n 5 $(SKEW_LOG); \
	if [ $$result -ne 0 ]; then echo "check-skew: exit $$result"; exit 1; fi; \
	for item in "sink pair skew setup" "sink pair skew hold" "sink arrival spread"; do \
	  grep -qE "^PASS  $$item " $(SKEW_LOG) || { echo "FAIL  $$item: not reported"; exit 1; }; \
	done

# Run every check and count
checks:
	@passed=0; failed=0; missed=; \
	for check in $(CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$check"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed checks:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Self-test: every check must fail on a deliberately bad input, for the expected reason
SELFTEST_DIR := $(CHECKS_DIR)/selftest
SELFTEST_XCHECK_RTL = $(patsubst rtl/mrc_report.sv,$(SELFTEST_DIR)/mrc_report.sv,$(CHECKS_RTL))

# $(1): check name, $(2): make arguments that swap in the bad input, $(3): expected lines
define selftest_case
echo "==== $(1) on a bad input"; \
log=$(SELFTEST_DIR)/$(1).log; \
if $(MAKE) --no-print-directory $(1) $(2) > $$log 2>&1; then \
  failed=$$((failed + 1)); echo "FAIL  $(1) passed a bad input, see $$log"; \
else \
  absent=; \
  for pattern in $(3); do \
    if grep -qE "$$pattern" $$log; then echo "  $$(grep -m 1 -E "$$pattern" $$log)"; \
    else absent="$$absent '$$pattern'"; fi; \
  done; \
  if [ -z "$$absent" ]; then passed=$$((passed + 1)); echo "PASS  $(1) failed on the bad input"; \
  else failed=$$((failed + 1)); echo "FAIL  $(1) failed without$$absent, see $$log"; fi; \
fi;
endef

checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@echo "selftest: reporter with the reset of vio_valid's register taken out"
	@sed '/valid_flop <= 1.b0;/d' rtl/mrc_report.sv > $(SELFTEST_DIR)/mrc_report.sv
	@! cmp -s rtl/mrc_report.sv $(SELFTEST_DIR)/mrc_report.sv
	@echo "selftest: placed DEF with the upper half of the rows dropped and the die turned upright"
	@test -f $(UTILIZATION_DEF)
	@top=$$(awk '/^ROW / && $$5 > top { top = $$5 } END { print top + 0 }' $(UTILIZATION_DEF)); \
	awk -v limit=$$((top / 2)) '/^ROW / && $$5 > limit { next } \
	  /^DIEAREA/ { print "DIEAREA ( " $$3 " " $$4 " ) ( " $$8 " " $$7 " ) ;"; next } { print }' \
	  $(UTILIZATION_DEF) > $(SELFTEST_DIR)/upright.def
	@echo "selftest: placed DEF with every LVT cell turned SLVT"
	@test -f $(UTILIZATION_DEF)
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_L( |$$)/_ASAP7_75t_SL\1/' \
	  $(UTILIZATION_DEF) > $(SELFTEST_DIR)/all_slvt.def
	@echo "selftest: routed database with one SRAM clock pin moved onto the clock port's net"
	@test -f $(SKEW_DATABASE)
	@PLATFORM_DIR=$(CHECKS_PLATFORM) SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SDC=$(SKEW_SDC) \
	  SKEW_BAD_COPY=$(SELFTEST_DIR)/sram_on_root.odb laypnr -exit scripts/check_skew.tcl \
	  > $(SELFTEST_DIR)/sram_on_root.log 2>&1 || { tail -n 5 $(SELFTEST_DIR)/sram_on_root.log; exit 1; }
	@grep -E '^skew: .* moved onto' $(SELFTEST_DIR)/sram_on_root.log
	@passed=0; failed=0; \
	$(call selftest_case,xcheck,XCHECK_DIR=$(SELFTEST_DIR)/xcheck XCHECK_RTL="$(SELFTEST_XCHECK_RTL)",\
	  'vio_valid is unknown' '^FAIL  xcheck seed') \
	$(call selftest_case,check-utilization,UTILIZATION_DEF=$(SELFTEST_DIR)/upright.def \
	  UTILIZATION_LOG=$(SELFTEST_DIR)/upright.log,\
	  '^FAIL  starting utilization' '^FAIL  aspect 1.6:1' '^FAIL  long edge south') \
	$(call selftest_case,check-slvt,SLVT_DEF=$(SELFTEST_DIR)/all_slvt.def,\
	  '^FAIL  SLVT share +[0-9.]+ % of [0-9]+ instances \([0-9]+ SLVT\). at most 25 %$$') \
	$(call selftest_case,check-skew,SKEW_DATABASE=$(SELFTEST_DIR)/sram_on_root.odb SKEW_LOG=$(SELFTEST_DIR)/skew.log,\
	  '^FAIL  sink pair skew setup +[0-9.-]+ ps from flop .* to sram ' \
	  '^skew: earliest sink [0-9.]+ ps at sram ' '^FAIL  sink arrival spread +[0-9.]+ ps') \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Timing by path class on the routed database
TIMING_DATABASE ?= $(FLOW_DIR)/6_final.odb
TIMING_SDC ?= constraints/mrc_func.sdc
TIMING_DIR ?= $(CHECKS_DIR)/timing
TIMING_REPORT = $(TIMING_DIR)/timing_report.txt
TIMING_LOG = $(TIMING_DIR)/timing_report.log
TIMING_SCRIPT ?= scripts/timing_report.tcl

.PHONY: timing-report timing-report-selftest
timing-report:
	@mkdir -p $(TIMING_DIR)
	@echo "timing-report: $(TIMING_DATABASE) with $(TIMING_SDC), log in $(TIMING_LOG)"
	@test -f $(TIMING_DATABASE) || { echo "timing-report: $(TIMING_DATABASE) is missing"; exit 1; }
	@PLATFORM_DIR=$(CHECKS_PLATFORM) TIMING_DATABASE=$(TIMING_DATABASE) TIMING_SDC=$(TIMING_SDC) \
	  TIMING_REPORT=$(TIMING_REPORT) laypnr -exit $(TIMING_SCRIPT) > $(TIMING_LOG) 2>&1; \
	result=$$?; \
	grep '^timing-report: ' $(TIMING_LOG) || tail -n 5 $(TIMING_LOG); \
	if [ $$result -ne 0 ]; then echo "timing-report: exit $$result"; exit 1; fi; \
	grep -q '^timing-report: report in ' $(TIMING_LOG) || { echo "timing-report: no report written"; exit 1; }

# Self-test of the report on two damaged copies of its class table
# One copy gives the merge's end points a unit pattern that matches no cell, so the merge
# class gets no path. The other leaves the reporter queue out of the table, so its end
# points are in no class. Each copy must stop on exactly that fault.
TIMING_SELFTEST = $(TIMING_DIR)/selftest
TIMING_EMPTY_MERGE_FAIL := class .edge-insertion loop in the merge. has no path for setup at SS
TIMING_NO_REPORT_FAIL := setup at SS end point u_back_end\.u_report\.[^ ]+ is in class report, which the class table lacks

# $(1): damaged copy, $(2): the only FAIL line that it may give
define timing_selftest_case
log=$(TIMING_SELFTEST)/$(1).log; \
echo "timing-report-selftest: running $(1)"; \
if $(MAKE) --no-print-directory timing-report TIMING_SCRIPT=$(TIMING_SELFTEST)/$(1).tcl \
    TIMING_DIR=$(TIMING_SELFTEST)/$(1) > $$log 2>&1; then \
  failed=$$((failed + 1)); echo "FAIL  $(1) passed, see $$log"; \
elif [ $$(grep -c ': FAIL ' $$log) -eq 1 ] && grep -qE '^timing-report: FAIL $(2)$$' $$log; then \
  echo "PASS  $(1) stopped on the damage"; grep ': FAIL ' $$log; \
else \
  failed=$$((failed + 1)); echo "FAIL  $(1) stopped for another reason, see $$log"; grep ': FAIL ' $$log; \
fi;
endef

timing-report-selftest: timing-report
	@mkdir -p $(TIMING_SELFTEST)
	@echo "timing-report-selftest: copy with the merge's end pattern matching no cell"
	@sed 's/string match u_front_end\.u_edge_merge\.\* \$$cell_name/string match no_such_unit.* $$cell_name/' \
	  $(TIMING_SCRIPT) > $(TIMING_SELFTEST)/empty_merge.tcl
	@! cmp -s $(TIMING_SCRIPT) $(TIMING_SELFTEST)/empty_merge.tcl
	@echo "timing-report-selftest: copy with the reporter queue left out of the class table"
	@sed '/^  report  *"reporter queue"$$/d' $(TIMING_SCRIPT) > $(TIMING_SELFTEST)/no_report.tcl
	@! cmp -s $(TIMING_SCRIPT) $(TIMING_SELFTEST)/no_report.tcl
	@failed=0; \
	$(call timing_selftest_case,empty_merge,$(TIMING_EMPTY_MERGE_FAIL)) \
	$(call timing_selftest_case,no_report,$(TIMING_NO_REPORT_FAIL)) \
	test $$failed -eq 0 && echo "timing-report-selftest: the report passes, and each damaged copy stops on its fault"
