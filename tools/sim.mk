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
