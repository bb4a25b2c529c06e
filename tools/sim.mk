# Testbench runs in Verilator (bench) and in Poppy (sim)

BENCH_DIR := $(BUILD_DIR)/bench
BENCH_JOBS := 4
BENCH_TOP := mrc_tb
BENCH_RUNS := tb/runs.txt
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_FILE_LIST := $(BENCH_DIR)/files.f

# Sources come from the design description, as sign-off reads them; BENCH_DESIGN swaps in another mrc
BENCH_JSON_FILES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
BENCH_DESIGN ?= $(call BENCH_JSON_FILES,d["files"])
BENCH_TB = $(call BENCH_JSON_FILES,d["bench"]["files"])
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))

# Assertions bound to the RTL's internal signals
# Sign-off's bench rules forbid binds in the bench it runs, so the binds come in here only,
# and a netlist in BENCH_DESIGN leaves them without a target.
BENCH_ASSERTIONS ?= tb/mrc_assertions.sv

# Judge a run log: the last line before the simulator's own closing lines must be BENCH PASS
define bench_verdict
awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { closing = 1 } \
     /BENCH FAIL|%Error|Assertion failed|\$$error/ { failed = 1 } \
     !closing && NF && !/^poppy: / { last = $$0 } \
     END { exit (failed || last != "BENCH PASS") }' $(1)
endef

# Run every line of the run list with a command prefix, print each verdict and the total
define bench_run_all
test -n "$(BENCH_PERIOD_NS)" || { echo "bench: no core clock period in $(DESIGN_JSON)"; exit 1; }; \
passed=0; failed=0; total_start=$$(date +%s.%N); \
while read -r line; do \
  case "$$line" in ''|'#'*) continue;; esac; \
  name=$$(echo "$$line" | sed 's/^+//; s/ +/,/g'); \
  log=$(BENCH_DIR)/logs/$(1)-$$(echo "$$name" | tr '=,/.' '-___').log; \
  seed=$$(echo "$$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
  start=$$(date +%s.%N); \
  $(2) $$line +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
  status=$$?; \
  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then \
    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
  else \
    failed=$$((failed + 1)); \
    echo "FAIL $$name ($$seconds s): $$(grep -m1 -E 'BENCH FAIL|^ERROR|%Error' $$log || tail -n 1 $$log)"; \
  fi; \
done < $(BENCH_RUNS); \
echo "total $$(echo "$$total_start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }') s of runs"; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0 && test $$passed -gt 0
endef

.PHONY: bench bench-build sim

$(BENCH_DIR)/logs:
	mkdir -p $@

bench-build: | $(BENCH_DIR)/logs
	printf '%s\n' +define+MRC_LANES=$(LANES) $(BENCH_MODELS) $(BENCH_DESIGN) $(BENCH_ASSERTIONS) $(BENCH_TB) \
	  > $(BENCH_FILE_LIST)
	verilator --binary --timing -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(BENCH_DIR)/verilator -f $(BENCH_FILE_LIST) \
	  > $(BENCH_DIR)/logs/verilator-build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/logs/verilator-build.log; exit 1; }

bench: bench-build
	@$(call bench_run_all,verilator,$(BENCH_DIR)/verilator/V$(BENCH_TOP))

# Poppy compiles and runs in one call; its cache keeps the build between runs
sim: | $(BENCH_DIR)/logs
	printf '%s\n' +define+MRC_LANES=$(LANES) $(BENCH_MODELS) $(BENCH_DESIGN) $(BENCH_ASSERTIONS) $(BENCH_TB) \
	  > $(BENCH_FILE_LIST)
	@$(call bench_run_all,poppy,poppy sim -f $(BENCH_FILE_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --threads 1 --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy-cache --seed $${seed:-1})

# Core reset bench in Poppy, at the level's core period and lane count
# A run passes on exit 0 with BENCH PASS and no error line.
RESET_BENCH_DIR ?= $(BUILD_DIR)/reset_bench
RESET_BENCH_DESIGN ?= $(BENCH_DESIGN)

.PHONY: reset-bench reset-bench-selftest

reset-bench:
	@test -n "$(BENCH_PERIOD_NS)" || { echo "reset-bench: no core clock period in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(RESET_BENCH_DIR)
	@printf '%s\n' +define+MRC_LANES=$(LANES) $(BENCH_MODELS) $(RESET_BENCH_DESIGN) tb/core_reset_tb.sv \
	  > $(RESET_BENCH_DIR)/files.f
	@log=$(RESET_BENCH_DIR)/run.log; \
	echo "reset-bench: $(LANES) lanes, core clock $(BENCH_PERIOD_NS) ns, log in $$log"; \
	poppy sim -f $(RESET_BENCH_DIR)/files.f --top core_reset_tb --timescale 1ns/1ps --threads 1 \
	  --build-threads $(BENCH_JOBS) --cache $(RESET_BENCH_DIR)/poppy-cache --seed 1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $$log 2>&1 < /dev/null; \
	result=$$?; \
	grep '^core_reset_tb:' $$log; \
	if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log \
	    && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $$log; then \
	  echo "PASS  reset-bench"; \
	else \
	  echo "FAIL  reset-bench, exit $$result"; grep -m 5 -E 'ERROR|%Error|Assertion failed|watchdog' $$log; exit 1; \
	fi

# The bench must fail on sign-off's ready_count_down fault, in which the core's ready counter
# counts down, so that the core takes requests two cycles after its reset and a reset of two
# edges can pass unseen by the fabric. The self-test plants the same patch in a copy.
RESET_BENCH_FAULT := tests/faults/ready_count_down.patch
RESET_SELFTEST_DIR := $(RESET_BENCH_DIR)/selftest
RESET_SELFTEST_DESIGN = $(patsubst rtl/mrc_core_control.sv,$(RESET_SELFTEST_DIR)/rtl/mrc_core_control.sv,$(BENCH_DESIGN))

reset-bench-selftest:
	@rm -rf $(RESET_SELFTEST_DIR)/rtl
	@mkdir -p $(RESET_SELFTEST_DIR)/rtl
	@cp rtl/mrc_core_control.sv $(RESET_SELFTEST_DIR)/rtl/
	@patch --quiet -p1 -d $(RESET_SELFTEST_DIR) < $(RESET_BENCH_FAULT) \
	  || { echo "reset-bench-selftest: $(RESET_BENCH_FAULT) did not apply" >&2; exit 1; }
	@if cmp -s rtl/mrc_core_control.sv $(RESET_SELFTEST_DIR)/rtl/mrc_core_control.sv; then \
	  echo "reset-bench-selftest: $(RESET_BENCH_FAULT) changed nothing" >&2; exit 1; fi
	@echo "reset-bench-selftest: core control with $(RESET_BENCH_FAULT)"
	@if $(MAKE) --no-print-directory reset-bench RESET_BENCH_DIR=$(RESET_SELFTEST_DIR)/bench \
	    RESET_BENCH_DESIGN="$(RESET_SELFTEST_DESIGN)" \
	    > $(RESET_SELFTEST_DIR)/bench.log 2>&1; then \
	  echo "reset-bench-selftest: the bench passed the fault, see $(RESET_SELFTEST_DIR)/bench.log" >&2; exit 1; fi
	@grep -q "$(RESET_SELFTEST_DIR)/rtl/mrc_core_control.sv" $(RESET_SELFTEST_DIR)/bench/files.f \
	  || { echo "reset-bench-selftest: the bench did not read the patched copy" >&2; exit 1; }
	@status=0; \
	for pattern in "after the core reset's release" "short reset [0-9]+ .*STATUS reads"; do \
	  line=$$(grep -m 1 -E "ERROR: .*$$pattern" $(RESET_SELFTEST_DIR)/bench/run.log); \
	  if [ -n "$$line" ]; then echo "  $$line"; \
	  else status=1; echo "reset-bench-selftest: no failure matching '$$pattern'" >&2; fi; \
	done; \
	test $$status -eq 0
	@echo "reset-bench-selftest: the bench fails the fault in both checks"
