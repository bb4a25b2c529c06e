# Whole sign-off from a clean checkout

SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_ARGS ?=
SIGNOFF_RUN ?= signoff run
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(LEVEL)
SIGNOFF_LOGS := $(BUILD_DIR)/signoff/logs
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_BUILD_STEPS ?= synth place stitch cts route eco final gds
SIGNOFF_VIEW_STEPS ?= views lef-check
SIGNOFF_CHECK_STEPS ?= checks routed-check scan-shift scan-order-selftest spare-check timing-report timing-report-selftest \
  reset-bench reset-bench-selftest unit-bench counter-bench-selftest

# Layout folder that each consumer reads
# Sign-off takes its [vars] flow, which -D flow=FOLDER in SIGNOFF_ARGS replaces.
SIGNOFF_DATABASE = $(or $(patsubst flow=%,%,$(filter flow=%,$(SIGNOFF_ARGS))),$(FLOW_DIR))
ROUTED_DATABASE = $(ROUTE_RESULTS)
VIEWS_DATABASE_DIR = $(VIEWS_RESULTS)

.PHONY: signoff

# Run one make target, log it and add its line to the summary
# A missing target fails here like any other step.
define signoff_step
start=$$(date +%s); \
echo "==== $(1) started at $$(date +%T), log in $(SIGNOFF_LOGS)/$(1).log"; \
$(MAKE) --no-print-directory $(1) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
status=$${PIPESTATUS[0]}; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then \
  printf 'PASS     %-14s %5d s\n' $(1) $$seconds >> $(SIGNOFF_SUMMARY); \
else \
  failed=$$((failed + 1)); \
  printf 'FAIL     %-14s %5d s, exit %d, see %s\n' $(1) $$seconds $$status $(SIGNOFF_LOGS)/$(1).log \
    >> $(SIGNOFF_SUMMARY); \
fi
endef

# Name the layout that a consumer reads, by what repeats between builds of it
# The GDS carries the time at which it was written, so it is hashed with its dates cleared;
# the DEF, netlist and database repeat byte for byte.
# $(1): consumer, $(2): layout folder, $(3): shell variable that keeps the hash
define signoff_database
files="$(2)/6_final.def $(2)/6_final.v $(2)/6_final.odb"; \
if ls $$files $(2)/6_final.gds > /dev/null 2>&1 \
    && gds_hash=$$(python3 scripts/gds_content_hash.py $(2)/6_final.gds | cut -c1-16); then \
  hashes=$$(sha256sum $$files | awk '{ print substr($$1, 1, 16) }' | tr '\n' ' '); \
  $(3)=$$(echo "$$hashes $$gds_hash" | sha256sum | cut -c1-16); \
  set -- $$hashes; \
  detail="def $$1, v $$2, odb $$3, gds without dates $$gds_hash"; \
else \
  $(3)=missing; detail="files missing or unreadable"; \
fi; \
printf 'LAYOUT   %-14s %s, %s, content %s\n' "$(1)" $(2) "$$detail" $$$(3) | tee -a $(SIGNOFF_SUMMARY)
endef

signoff: SHELL := /bin/bash
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@{ echo "make signoff at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes'), $(LEVEL), LANES=$(LANES)"; \
	   echo "started $$(date '+%F %T')"; } > $(SIGNOFF_SUMMARY)
	@failed=0; built=yes; \
	for step in $(SIGNOFF_BUILD_STEPS); do \
	  if [ $$built = no ]; then \
	    failed=$$((failed + 1)); printf 'NOT RUN  %-14s an earlier stage failed\n' $$step >> $(SIGNOFF_SUMMARY); \
	    continue; \
	  fi; \
	  before=$$failed; \
	  $(call signoff_step,$$step); \
	  if [ $$failed -ne $$before ]; then built=no; fi; \
	done; \
	if [ $$built = yes ]; then \
	  for step in $(SIGNOFF_VIEW_STEPS); do \
	    $(call signoff_step,$$step); \
	  done; \
	  $(call signoff_database,views,$(VIEWS_DATABASE_DIR),views_hash); \
	  $(call signoff_database,sign-off,$(SIGNOFF_DATABASE),signoff_hash); \
	  start=$$(date +%s); \
	  echo "==== sign-off started at $$(date +%T), report in $(SIGNOFF_OUT)"; \
	  $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(SIGNOFF_LOGS)/signoff.log; \
	  status=$${PIPESTATUS[0]}; \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff.log | tail -n 1); \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) result=PASS;; \
	    *) result=FAIL; failed=$$((failed + 1));; \
	  esac; \
	  printf '%-8s %-14s %5d s, exit %d, %s\n' $$result sign-off $$(( $$(date +%s) - start )) $$status \
	    "$${verdict:-no verdict line}" >> $(SIGNOFF_SUMMARY); \
	  grep -E '^(FAIL|ERROR) ' $(SIGNOFF_LOGS)/signoff.log | sed 's/^/           /' >> $(SIGNOFF_SUMMARY); \
	  $(call signoff_database,routed report,$(ROUTED_DATABASE),routed_hash); \
	  for step in $(SIGNOFF_CHECK_STEPS); do \
	    $(call signoff_step,$$step); \
	  done; \
	  if [ "$$views_hash" = "$$signoff_hash" ] && [ "$$routed_hash" = "$$signoff_hash" ] \
	      && [ "$$signoff_hash" != missing ]; then \
	    printf 'PASS     %-14s sign-off, routed report and views read one layout\n' layout >> $(SIGNOFF_SUMMARY); \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL     %-14s sign-off, routed report and views read different or missing layouts\n' layout \
	      >> $(SIGNOFF_SUMMARY); \
	  fi; \
	else \
	  for step in $(SIGNOFF_VIEW_STEPS) sign-off $(SIGNOFF_CHECK_STEPS) layout; do \
	    failed=$$((failed + 1)); printf 'NOT RUN  %-14s the layout was not built\n' $$step >> $(SIGNOFF_SUMMARY); \
	  done; \
	fi; \
	echo "ended $$(date '+%F %T')" >> $(SIGNOFF_SUMMARY); \
	if [ $$failed -eq 0 ]; then echo "signed off: every step passed" >> $(SIGNOFF_SUMMARY); \
	else echo "not signed off: $$failed steps failed or did not run" >> $(SIGNOFF_SUMMARY); fi; \
	echo "==== summary, also in $(SIGNOFF_SUMMARY)"; \
	cat $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0
