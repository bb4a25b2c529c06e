# Frame-rate bench with Verilator and Poppy

# Each level runs the bench at its own lane count and core period, from design.json's file
# list, which both levels share
FRAME_BENCH_DIR := $(BUILD_DIR)/frame_bench
FRAME_BENCH_JSON := design.json
FRAME_BENCH_TOP := frame_rate_tb
FRAME_BENCH_TB := tb/frame_rate_tb.sv
FRAME_BENCH_MODEL_CHECK := tb/frame_rate_model.py
FRAME_BENCH_LANES := $(LANES)
FRAME_BENCH_PERIOD_NS := $(shell echo $(CORE_PERIOD_PS) | awk '{ printf "%.3f", $$1 / 1000 }')
FRAME_BENCH_JOBS := 4
FRAME_BENCH_SEED := 1
# Plusargs for a run, such as +cases=a,b8 or +rows=1 (see the bench's header)
FRAME_BENCH_ARGS ?=

FRAME_BENCH_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FRAME_BENCH_JSON)"))["files"]))')
FRAME_BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
FRAME_BENCH_SOURCES = $(FRAME_BENCH_MODELS) $(FRAME_BENCH_DESIGN) $(FRAME_BENCH_TB)
FRAME_BENCH_PLUSARGS = +period_ns=$(FRAME_BENCH_PERIOD_NS) +lanes=$(FRAME_BENCH_LANES) $(FRAME_BENCH_ARGS)

FRAME_BENCH_VERILATOR = verilator --binary --timing -j $(FRAME_BENCH_JOBS) --top-module $(FRAME_BENCH_TOP) \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# Print the measured intervals of a log, then judge it as the other benches are judged
define frame_bench_result
grep -E '^(ROW INTERVALS|SUMMARY|ERROR|BENCH )' $(1) | cut -c 1-400; \
if [ $$status -eq 0 ] && $(call bench_verdict,$(1)); then echo "$(2): PASS ($(1))"; \
else echo "$(2): FAIL ($(1))"; exit 1; fi
endef

.PHONY: frame-bench frame-bench-sim frame-bench-port frame-bench-model

$(FRAME_BENCH_DIR)/logs:
	mkdir -p $@

# The bench's expected records against the reference model
frame-bench-model:
	@python3 $(FRAME_BENCH_MODEL_CHECK) --lanes $(FRAME_BENCH_LANES)

$(FRAME_BENCH_DIR)/files.f: $(FRAME_BENCH_JSON) $(FRAME_BENCH_SOURCES) | $(FRAME_BENCH_DIR)/logs
	printf '%s\n' +define+MRC_LANES=$(FRAME_BENCH_LANES) $(FRAME_BENCH_SOURCES) > $@

$(FRAME_BENCH_DIR)/verilator/V$(FRAME_BENCH_TOP): $(FRAME_BENCH_DIR)/files.f
	$(FRAME_BENCH_VERILATOR) -Mdir $(FRAME_BENCH_DIR)/verilator -f $< \
	  > $(FRAME_BENCH_DIR)/logs/verilator-build.log 2>&1 \
	  || { grep -m 20 '%Error' $(FRAME_BENCH_DIR)/logs/verilator-build.log; exit 1; }

frame-bench: frame-bench-model $(FRAME_BENCH_DIR)/verilator/V$(FRAME_BENCH_TOP)
	@log=$(FRAME_BENCH_DIR)/logs/verilator.log; \
	$(FRAME_BENCH_DIR)/verilator/V$(FRAME_BENCH_TOP) $(FRAME_BENCH_PLUSARGS) > $$log 2>&1 < /dev/null; \
	status=$$?; $(call frame_bench_result,$$log,frame-bench)

# Poppy compiles and runs in one call; its cache keeps the build between runs
frame-bench-sim: frame-bench-model $(FRAME_BENCH_DIR)/files.f
	@log=$(FRAME_BENCH_DIR)/logs/poppy.log; \
	poppy sim -f $(FRAME_BENCH_DIR)/files.f --top $(FRAME_BENCH_TOP) --timescale 1ns/1ps --threads 1 \
	  --build-threads $(FRAME_BENCH_JOBS) --cache $(FRAME_BENCH_DIR)/poppy-cache --seed $(FRAME_BENCH_SEED) \
	  $(FRAME_BENCH_PLUSARGS) > $$log 2>&1 < /dev/null; \
	status=$$?; $(call frame_bench_result,$$log,frame-bench-sim)

# The port alone, with the bypass closed, at 32 lanes and 1.0 ns
# An entry that finds the edge table empty bypasses its port, and in these frames that
# bypass hides what the port itself carries. The bench therefore runs three edge tables in
# Poppy: the table before the marker queue (commit 85825aa) as it was, which keeps the
# 64-cycle row, and both tables with the bypass closed, where the old one must fail on the
# row interval and the current one must keep the row.
FRAME_BENCH_PORT_DIR := build/frame_bench_port
FRAME_BENCH_PORT_LANES := 32
FRAME_BENCH_PORT_PLUSARGS := +period_ns=1.0 +lanes=$(FRAME_BENCH_PORT_LANES) $(FRAME_BENCH_ARGS)
FRAME_BENCH_BEFORE_COMMIT := 85825aa
FRAME_BENCH_CLOSE_BYPASS := s/^  assign bypass_open = .*;$$/  assign bypass_open = 1'b0;/

# $(1): case name, $(2): edge table, $(3): PASS or FAIL, as the bench must end
define frame_bench_port_case
mkdir -p $(FRAME_BENCH_PORT_DIR)/$(1); \
printf '%s\n' +define+MRC_LANES=$(FRAME_BENCH_PORT_LANES) $(FRAME_BENCH_MODELS) \
  $(patsubst rtl/mrc_edge_table.sv,$(2),$(FRAME_BENCH_DESIGN)) $(FRAME_BENCH_TB) > $(FRAME_BENCH_PORT_DIR)/$(1)/files.f; \
log=$(FRAME_BENCH_PORT_DIR)/$(1)/poppy.log; \
poppy sim -f $(FRAME_BENCH_PORT_DIR)/$(1)/files.f --top $(FRAME_BENCH_TOP) --timescale 1ns/1ps --threads 1 \
  --build-threads $(FRAME_BENCH_JOBS) --cache $(FRAME_BENCH_PORT_DIR)/$(1)/poppy-cache --seed $(FRAME_BENCH_SEED) \
  $(FRAME_BENCH_PORT_PLUSARGS) > $$log 2>&1 < /dev/null; \
echo "frame-bench-port: $(1)"; grep -E '^(ROW INTERVALS|SUMMARY|BENCH )' $$log | cut -c 1-200; \
if [ $(3) = PASS ] && $(call bench_verdict,$$log); then echo "PASS  $(1) keeps the 64-cycle row"; \
elif [ $(3) = FAIL ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR.*row interval over' $$log \
    && ! grep -E '^ERROR|%Error|Assertion failed' $$log | grep -qv 'row interval over'; then \
  echo "PASS  $(1) fails on the row interval alone"; \
else failed=$$((failed + 1)); echo "FAIL  $(1) did not end $(3) as expected, see $$log"; fi;
endef

frame-bench-port:
	@python3 $(FRAME_BENCH_MODEL_CHECK) --lanes $(FRAME_BENCH_PORT_LANES)
	@mkdir -p $(FRAME_BENCH_PORT_DIR)
	@git show $(FRAME_BENCH_BEFORE_COMMIT):rtl/mrc_edge_table.sv > $(FRAME_BENCH_PORT_DIR)/before.sv
	@sed "$(FRAME_BENCH_CLOSE_BYPASS)" $(FRAME_BENCH_PORT_DIR)/before.sv > $(FRAME_BENCH_PORT_DIR)/before_closed.sv
	@sed "$(FRAME_BENCH_CLOSE_BYPASS)" rtl/mrc_edge_table.sv > $(FRAME_BENCH_PORT_DIR)/current_closed.sv
	@! cmp -s $(FRAME_BENCH_PORT_DIR)/before.sv $(FRAME_BENCH_PORT_DIR)/before_closed.sv
	@! cmp -s rtl/mrc_edge_table.sv $(FRAME_BENCH_PORT_DIR)/current_closed.sv
	@failed=0; \
	$(call frame_bench_port_case,before,$(FRAME_BENCH_PORT_DIR)/before.sv,PASS) \
	$(call frame_bench_port_case,before_closed,$(FRAME_BENCH_PORT_DIR)/before_closed.sv,FAIL) \
	$(call frame_bench_port_case,current_closed,$(FRAME_BENCH_PORT_DIR)/current_closed.sv,PASS) \
	test $$failed -eq 0
