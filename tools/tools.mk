# ------------------------------------------------------------------
# tools.mk
# Tool commands and the rules that call them
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Commands, each pinned to four threads
# ------------------------------------------------------------------

THREADS       := 4
SYNTH         := SYNTH_THREADS=$(THREADS) gatesyn
PNR           := laypnr -threads $(THREADS) -no_splash -exit
EQCHECK       := EQCHECK_THREADS=$(THREADS) tools/eqcheck.sh
SIM           := poppy sim --threads $(THREADS)
SCAN_SIM      := $(SIM) -nospecify
GATE_SIM      := $(SIM) -nospecify

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

DESIGN        ?= zaurak_tpf
BUILD_DIR     ?= build/$(DESIGN)
SYNTH_DIR     ?= $(BUILD_DIR)/synth
SCAN_DIR      ?= $(BUILD_DIR)/scan
EQ_DIR        ?= $(BUILD_DIR)/eq

ifndef RTL_FILES
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FUNC_SDC      := constraints/$(DESIGN).func.sdc
SHIFT_SDC     := constraints/$(DESIGN).shift.sdc

# The layout flow sets these to its last netlist and chain order
EQ_NETLIST    ?= $(SYNTH_NETLIST)
CI_NETLIST    ?= $(BUILD_DIR)/5_route.v
SCAN_NETLIST  ?= $(BUILD_DIR)/final.v
SCAN_CHAINS   ?= $(SCAN_DIR)/scan_chains.txt
BROKEN_CHAIN  ?= 7

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

.PHONY: synth equivalence equivalence-ci scan-sim scan-sim-cut

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) design.json
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(DESIGN) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------
# Equivalence of the RTL and a netlist
# ------------------------------------------------------------------

equivalence: $(SYNTH_NETLIST)
	$(EQCHECK) $(EQ_NETLIST) $(SYNTH_DIR)/hints $(EQ_DIR)/full $(RTL_FILES)

# The last netlist of the CI flow, after detailed routing
equivalence-ci: $(SYNTH_NETLIST)
	$(EQCHECK) $(CI_NETLIST) $(SYNTH_DIR)/hints $(EQ_DIR)/ci $(RTL_FILES)

# ------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------

scan-sim:
	SCAN_SIM="$(SCAN_SIM)" scripts/scan_shift_sim $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/sim

# The same run on a copy with one chain cut, which must fail
scan-sim-cut:
	SCAN_SIM="$(SCAN_SIM)" scripts/scan_shift_sim $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/sim_cut $(BROKEN_CHAIN)
