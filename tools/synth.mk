# Synthesis with gatesyn

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/mrc_func.sdc
SYNTH_EFFORT ?= high
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(addprefix $(ASAP7_DIR)/lib/NLDM/, \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  fakeram7_64x256.lib fakeram_256x64.lib fakeram7_256x32.lib)
LEF := $(addprefix $(ASAP7_DIR)/lef/, \
  asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram7_64x256.lef fakeram_256x64.lef fakeram7_256x32.lef)

.PHONY: synth cells FORCE

synth: $(SYNTH_NETLIST)

# Stamp the content of every input, so that a new date alone rebuilds nothing
$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC) $(LIBERTY); \
	   echo "LANES=$(LANES) CORE_PERIOD_PS=$(CORE_PERIOD_PS) effort=$(SYNTH_EFFORT)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(@D)
	@rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)/stages
	@echo "synth: $(LEVEL), LANES=$(LANES), core period $(CORE_PERIOD_PS) ps, $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl \
	  threads=$(THREADS) lanes=$(LANES) period=$(CORE_PERIOD_PS) effort=$(SYNTH_EFFORT) \
	  "liberty=$(LIBERTY)" "lef=$(LEF)" "files=$(SYNTH_RTL)" sdc=$(SYNTH_SDC) \
	  stages=$(SYNTH_DIR)/stages reports=$(SYNTH_DIR) netlist=$@ \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; echo "synth: failed" >&2; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

cells: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/summary.txt
	@sed -n '/cells$$/,/^$$/p' $(SYNTH_DIR)/cell_usage.txt
