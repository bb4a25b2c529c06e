# Scan shift simulation of the stitched netlist in Poppy

SCAN_DIR := $(BUILD_DIR)/scan_shift
SCAN_NETLIST = $(or $(NETLIST),$(FLOW_DIR)/6_final.v)
SCAN_CHAINS ?= $(VIEWS_DIR)/mrc_scan.chains
SCAN_WORK ?= $(SCAN_DIR)/routed
SCAN_JOBS := 4
SCAN_SEED := 1
SCAN_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(SCAN_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
SCAN_MODELS = $(sort $(wildcard tb/models/fakeram*.sv))

.PHONY: scan-shift scan-shift-selftest scan-order-selftest

# Flush every chain of the netlist and read its flops in the order of the hand-off chain file
# Cell models are written from the Liberty functions at each run, because the kit's
# Verilog covers RVT alone. The SRAMs take the project's own models.
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: FAIL, netlist $(SCAN_NETLIST) is missing" >&2; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: FAIL, chain file $(SCAN_CHAINS) is missing, run make views first" >&2; exit 1; }
	@chains=$$(grep -c '^chain ' $(SCAN_CHAINS)); \
	test "$$chains" -eq 16 || { echo "scan-shift: FAIL, $(SCAN_CHAINS) lists $$chains chains, not 16" >&2; exit 1; }
	@test -n "$(SCAN_LIBERTY)" || { echo "scan-shift: FAIL, no Liberty in $(SCAN_LIBERTY_DIR)" >&2; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@echo "scan-shift: $(SCAN_NETLIST) with the chains of $(SCAN_CHAINS), work in $(SCAN_WORK)"
	@cp $(SCAN_NETLIST) $(SCAN_WORK)/netlist.v
	@cp $(SCAN_CHAINS) $(SCAN_WORK)/netlist.chains
	@python3 scripts/liberty_models.py --netlist $(SCAN_WORK)/netlist.v --liberty $(SCAN_LIBERTY) \
	  --skip 'fakeram*' --output $(SCAN_WORK)/cells.v
	@python3 scripts/scan_order_probe.py --chains $(SCAN_WORK)/netlist.chains --netlist $(SCAN_WORK)/netlist.v \
	  --instance scan_shift_tb.dut --output $(SCAN_WORK)/scan_order_probe.sv
	@printf '%s\n' $(SCAN_WORK)/cells.v $(SCAN_MODELS) $(SCAN_WORK)/netlist.v $(SCAN_WORK)/scan_order_probe.sv \
	  tb/scan_shift_tb.sv > $(SCAN_WORK)/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $(SCAN_WORK)/files.f --top scan_shift_tb --timescale 1ns/1ps --threads 1 \
	  --build-threads $(SCAN_JOBS) --cache $(SCAN_WORK)/poppy-cache --seed $(SCAN_SEED) \
	  +chains=$(SCAN_WORK)/netlist.chains > $(SCAN_WORK)/shift.log 2>&1 < /dev/null; \
	result=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	grep -E '^scan_shift_tb:|^SCAN SHIFT' $(SCAN_WORK)/shift.log; \
	echo "scan-shift: simulation took $$seconds s, exit $$result, log in $(SCAN_WORK)/shift.log"; \
	if [ $$result -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_WORK)/shift.log \
	    && grep -qx 'scan_shift_tb: 16 passed, 0 failed' $(SCAN_WORK)/shift.log \
	    && ! grep -qiE 'SCAN SHIFT FAIL|%Error|(^|[ :])error|Assertion failed' $(SCAN_WORK)/shift.log; then \
	  echo "PASS  scan shift through all 16 chains, every flop in chain file order"; \
	else \
	  grep -m 5 -iE '(^|[ :])error|fatal' $(SCAN_WORK)/shift.log; \
	  echo "FAIL  scan shift"; exit 1; \
	fi

# Self-test: the check must fail on a copy with chain 3 cut in its middle, on that chain alone
scan-shift-selftest:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-selftest: FAIL, netlist $(SCAN_NETLIST) is missing" >&2; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-shift-selftest: FAIL, chain file $(SCAN_CHAINS) is missing" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)/selftest
	@python3 scripts/cut_scan_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 3 \
	  --output $(SCAN_DIR)/selftest/cut.v
	@log=$(SCAN_DIR)/selftest/scan-shift.log; \
	if $(MAKE) --no-print-directory scan-shift NETLIST=$(SCAN_DIR)/selftest/cut.v \
	    SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_DIR)/selftest/work > $$log 2>&1; then \
	  echo "FAIL  scan-shift passed a netlist with chain 3 cut, see $$log"; exit 1; \
	fi; \
	grep -E '^scan_shift_tb: chain  3 |^scan_shift_tb:   chain 3|passed, [0-9]+ failed|simulation took' $$log; \
	if grep -qE '^scan_shift_tb: chain  3 .*FAIL$$' $$log && grep -qx 'scan_shift_tb: 15 passed, 1 failed' $$log; then \
	  echo "PASS  scan-shift failed on chain 3 alone"; \
	else \
	  echo "FAIL  scan-shift failed, but not on chain 3 alone, see $$log"; exit 1; \
	fi

# Self-test: the check must fail on a chain file copy with two flops of chain 6 swapped,
# on that chain's order alone, while every chain still shifts its pattern through
scan-order-selftest:
	@test -f $(SCAN_NETLIST) || { echo "scan-order-selftest: FAIL, netlist $(SCAN_NETLIST) is missing" >&2; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-order-selftest: FAIL, chain file $(SCAN_CHAINS) is missing" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)/order_selftest
	@python3 scripts/swap_scan_flops.py --chains $(SCAN_CHAINS) --chain 6 --output $(SCAN_DIR)/order_selftest/swapped.chains
	@log=$(SCAN_DIR)/order_selftest/scan-shift.log; \
	if $(MAKE) --no-print-directory scan-shift SCAN_CHAINS=$(SCAN_DIR)/order_selftest/swapped.chains \
	    SCAN_WORK=$(SCAN_DIR)/order_selftest/work > $$log 2>&1; then \
	  echo "FAIL  scan-shift passed a chain file with two flops of chain 6 swapped, see $$log"; exit 1; \
	fi; \
	grep -E '^scan_shift_tb: chain  6 |^scan_shift_tb:   chain 6|passed, [0-9]+ failed|simulation took' $$log; \
	shifted=$$(grep -cE '^scan_shift_tb: chain +[0-9]+ .* flops in the chain file, .*  PASS$$' $$log); \
	if [ "$$shifted" -eq 16 ] && grep -qx 'scan_shift_tb:   chain 6: flop order differs from the chain file' $$log \
	    && [ $$(grep -c 'flop order differs from the chain file' $$log) -eq 1 ] \
	    && grep -qx 'scan_shift_tb: 15 passed, 1 failed' $$log; then \
	  echo "PASS  scan-shift failed on the order of chain 6 alone"; \
	else \
	  echo "FAIL  scan-shift failed, but not on the order of chain 6 alone, see $$log"; exit 1; \
	fi
