# ------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off does not measure
# ------------------------------------------------------------------

# Gate-level simulation command, the same as the scan simulation's
GATE_SIM    ?= $(SCAN_SIM)
CHECK_DIR   := $(BUILD_DIR)/checks
CHECK_NET   ?= $(SYNTH_NETLIST)
VT_DESIGN   ?= $(BUILD_DIR)/7_final.def
TREE_DEF    ?= $(BUILD_DIR)/4_cts.def
PLACED_DEF  ?= $(BUILD_DIR)/3_place.def
POWER_DIR   := $(BUILD_DIR)/power
CASES       := tests/cases/own_checks

.PHONY: own-checks own-checks-fault reset-xcheck gated-flops vt-share sram-enables power-runs \
        power-ratio clock-report stream-rate reset-xcheck-fault gated-flops-fault vt-share-fault \
        sram-enables-fault power-ratio-fault clock-report-fault power-reports check-views \
        check-views-fault

own-checks: reset-xcheck gated-flops vt-share sram-enables power-ratio clock-report stream-rate

own-checks-fault: reset-xcheck-fault gated-flops-fault vt-share-fault sram-enables-fault \
                  power-ratio-fault clock-report-fault

reset-xcheck:
	SIM="$(SIM)" scripts/reset_xcheck $(CHECK_DIR)/reset_rtl
	GATE_SIM="$(GATE_SIM)" scripts/reset_xcheck --netlist $(CHECK_NET) $(CHECK_DIR)/reset_netlist

gated-flops:
	scripts/gated_flops $(CHECK_NET)

vt-share:
	scripts/vt_share $(VT_DESIGN)

sram-enables:
	GATE_SIM="$(GATE_SIM)" scripts/sram_enables --netlist $(CHECK_NET) $(CHECK_DIR)/sram_enables

# One power run of the sign-off command for each workload
power-runs:
	for workload in workload partial idle; do \
	  signoff run signoff/$(DESIGN).toml --only power -j 4 -D workload=$$workload --out $(POWER_DIR)/$$workload; \
	done

power-ratio:
	scripts/power_ratio $(POWER_DIR)

# Skew at every corner, slew at the typical one. The tree's own stage
# is judged on estimated wires, the final layout on its SPEF.
CLOCK_SPEF ?= none

clock-report:
	@status=0; \
	for corner in slow fast typical; do \
	  DEF=$(TREE_DEF) SPEF=$(CLOCK_SPEF) CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# The bench's stream_rate run with one, two and three streams at 100 and
# 200 cycles of read latency. It fails while a stream waits longer than N
# cycles between prefetches, which is open for these counts, so it stands
# outside the sign-off bench and CI.
RATE_DIR     := $(BUILD_DIR)/stream_rate
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS := $(wildcard macros/*.v)

stream-rate:
	@mkdir -p $(RATE_DIR)
	@printf '%s\n' $(abspath $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)) +incdir+$(abspath tb) > $(RATE_DIR)/files.f
	@status=0; \
	for streams in 1 2 3; do \
	  for latency in 100 200; do \
	    log=$(RATE_DIR)/streams$${streams}_latency$${latency}.log; \
	    $(SIM) -f $(RATE_DIR)/files.f --top tb_zaurak_tpf +test=stream_rate +streams=$$streams +latency=$$latency \
	      > $$log 2>&1; \
	    grep -h "^stream_gap" $$log; \
	    grep -q "^BENCH PASS" $$log || { status=1; grep -m 1 "^BENCH FAIL" $$log || tail -n 3 $$log; }; \
	  done; \
	done; \
	exit $$status

# Bad inputs, each of which must fail its check
reset-xcheck-fault:
	SIM="$(SIM)" scripts/reset_xcheck --drop-reset tpf_issue.sv:queue_valid_q --expect-fail $(CHECK_DIR)/reset_fault

gated-flops-fault:
	scripts/gated_flops --expect-fail $(CASES)/gated_flops_ungated.v

vt-share-fault:
	scripts/vt_share --expect-fail $(CASES)/vt_share_over.def

sram-enables-fault:
	GATE_SIM="$(GATE_SIM)" scripts/sram_enables --netlist $(CHECK_NET) --tests idle \
	  --open-gate 'u_issue.g_bank[1].u_filter.u_gate.u_icg' --expect-fail $(CHECK_DIR)/sram_enables_fault

power-ratio-fault:
	scripts/power_ratio --expect-fail $(CASES)/power_ratio_idle_over

clock-report-fault:
	DEF=$(PLACED_DEF) CORNER=slow EXPECT_FAIL=1 PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) scripts/clock_report.tcl

# ==================================================================
# Workload power reports
# ==================================================================
# The three workloads simulated on the final netlist, their activity
# over the bench's measurement window read with the final parasitics at
# the typical corner. POWER_RUN names the layout run in the reports and
# in the figures and tables that the documents include, and POWER_COMMIT
# its commit where that is not the checkout's own.
POWER_NETLIST ?= $(BUILD_DIR)/views/$(DESIGN).v
POWER_SPEF    ?= $(BUILD_DIR)/views/$(DESIGN).spef

power-reports:
	@test -n "$(POWER_RUN)" || { echo "power-reports: name the layout run, e.g. POWER_RUN='run 25'"; exit 1; }
	GATE_SIM="$(GATE_SIM)" POWER_STA="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  scripts/power_reports $(BUILD_DIR)/power_reports --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --run "$(POWER_RUN)" $(if $(POWER_COMMIT),--commit "$(POWER_COMMIT)") \
	  --values doc/power_figures.rst --tables doc/power_tables.rst

# ==================================================================
# Hand-off views
# ==================================================================
# The abstract against the pin table of the interface, the timing views
# against the port budgets, and the netlist against the RTL. The views
# are checked as built, so synthesis is not rerun for the equivalence.
check-views:
	scripts/check_views $(BUILD_DIR)/views
	$(MAKE) -o $(SYNTH_NETLIST) equivalence EQ_NETLIST=$(BUILD_DIR)/views/$(DESIGN).v EQ_DIR=$(BUILD_DIR)/eq_views

# A copy of the abstract with trig_valid moved to the south edge
check-views-fault:
	scripts/check_views $(BUILD_DIR)/views --move-pin trig_valid --expect-fail

# ==================================================================
# CI gate on a stage database
# ==================================================================
GATE_STAGE   ?= 3_place
ROUTED_STAGE ?= 5_route
GATE_ENV      = FLOW_DIR=flow BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) \
                SHIFT_SDC_FILE=$(SHIFT_SDC)
GATE_FAULT   := $(BUILD_DIR)/gate_fault
GATE_CASES   := $(CASES)/flow_gate

.PHONY: flow-gate flow-gate-fault

flow-gate:
	$(GATE_ENV) GATE_STAGE=$(GATE_STAGE) $(PNR) scripts/flow_gate.tcl

# The gate on a bad input, which must fail with each of the messages
# given. $(1) case, $(2) gate variables, $(3) message patterns
define gate_case
	@log=$(GATE_FAULT)/$(1).log; \
	if $(GATE_ENV) $(2) $(PNR) scripts/flow_gate.tcl > $$log 2>&1; then \
	  echo "flow-gate-fault: case $(1) passed the gate"; exit 1; \
	fi; \
	grep -E "^FAIL|^GATE" $$log; \
	for pattern in $(3); do \
	  grep -qE "^FAIL .*$$pattern" $$log || { tail -n 5 $$log; echo "flow-gate-fault: case $(1) lacks '$$pattern'"; exit 1; }; \
	done
endef

# Three bad inputs: a copy of the stage with two macros on one place and
# a cell without ground; a pending list whose slack rows give no figure;
# and one whose figures are better than the routed stage can reach
database_fails      := 'overlap' 'supply pins are on no net'
no_figure_fails     := 'row flow_setup_slack gives no' 'row flow_hold_slack gives no'
better_figure_fails := 'func setup slack .* worse' 'func hold slack .* worse' \
                       'shift setup slack .* worse' 'shift hold slack .* worse'

flow-gate-fault:
	@mkdir -p $(GATE_FAULT)/reports
	GATE_SOURCE=$(BUILD_DIR)/$(GATE_STAGE).odb GATE_TARGET=$(GATE_FAULT)/$(GATE_STAGE).odb \
	  $(PNR) scripts/flow_gate_fault.tcl > $(GATE_FAULT)/copy.log 2>&1 || { tail -n 20 $(GATE_FAULT)/copy.log; exit 1; }
	$(call gate_case,database,BUILD_DIR=$(GATE_FAULT) GATE_STAGE=$(GATE_STAGE),$(database_fails))
	$(call gate_case,no_figure,GATE_STAGE=$(GATE_STAGE) PENDING=$(GATE_CASES)/pending_no_figure,$(no_figure_fails))
	$(call gate_case,better_figure,GATE_STAGE=$(ROUTED_STAGE) PENDING=$(GATE_CASES)/pending_better_figure,$(better_figure_fails))
	@echo "flow-gate-fault: every bad input failed the gate as it must"

# ==================================================================
# Parasitic estimates against extraction
# ==================================================================
# The routed stage's wire by layer from its DEF, its estimates at
# placement and global routing, a fit of the extracted SPEF per layer,
# and its timing on each source and on the fitted values.
RC_STAGE  ?= 5_route
RC_DIR    := $(BUILD_DIR)/rc_correlation
RC_SPEF   := $(BUILD_DIR)/$(RC_STAGE).spef
RC_ENV     = $(GATE_ENV) RC_STAGE=$(RC_STAGE) RC_DIR=$(RC_DIR)
RC_CASES  := $(CASES)/rc_correlation

.PHONY: rc-correlation rc-correlation-fault

rc-correlation:
	rm -rf $(RC_DIR)
	$(PYTHON) scripts/rc_correlation.py lengths $(BUILD_DIR)/$(RC_STAGE).def $(RC_DIR)
	$(RC_ENV) RC_STEP=estimates $(PNR) scripts/rc_correlation.tcl > $(RC_DIR)/estimates.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/estimates.log; exit 1; }
	$(PYTHON) scripts/rc_correlation.py fit $(RC_DIR) --extracted $(RC_SPEF) \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl > $(RC_DIR)/fit.txt || { cat $(RC_DIR)/fit.txt; exit 1; }
	@cat $(RC_DIR)/fit.txt
	$(RC_ENV) RC_STEP=timing $(PNR) scripts/rc_correlation.tcl > $(RC_DIR)/timing.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/timing.log; exit 1; }
	$(PYTHON) scripts/rc_correlation.py report $(RC_DIR) --extracted $(RC_SPEF) > $(RC_DIR)/report.txt \
	  || { cat $(RC_DIR)/report.txt; exit 1; }
	@cat $(RC_DIR)/report.txt

# A DEF cut off inside its NETS section, and a SPEF that lacks one of
# the routed nets; each must stop the script with its own message
rc-correlation-fault:
	@rm -rf $(BUILD_DIR)/rc_fault
	@if $(PYTHON) scripts/rc_correlation.py lengths $(RC_CASES)/truncated.def $(BUILD_DIR)/rc_fault/truncated \
	    > $(BUILD_DIR)/rc_fault.log 2>&1 || ! grep -q "truncated file" $(BUILD_DIR)/rc_fault.log; then \
	  cat $(BUILD_DIR)/rc_fault.log; echo "rc-correlation-fault: a truncated DEF was not refused"; exit 1; \
	fi
	@grep "^RC CORRELATION FAIL" $(BUILD_DIR)/rc_fault.log
	$(PYTHON) scripts/rc_correlation.py lengths $(RC_CASES)/routed.def $(BUILD_DIR)/rc_fault/missing
	@if $(PYTHON) scripts/rc_correlation.py fit $(BUILD_DIR)/rc_fault/missing --extracted $(RC_CASES)/missing_net.spef \
	    --layer-rc $(PLATFORM_DIR)/setRC.tcl > $(BUILD_DIR)/rc_fault.log 2>&1 \
	    || ! grep -q "have no \*D_NET" $(BUILD_DIR)/rc_fault.log; then \
	  cat $(BUILD_DIR)/rc_fault.log; echo "rc-correlation-fault: a SPEF without a routed net was not refused"; exit 1; \
	fi
	@grep "^RC CORRELATION FAIL" $(BUILD_DIR)/rc_fault.log
	@echo "rc-correlation-fault: both bad inputs failed as they must"

# ==================================================================
# DRC on the windows that sign-off draws never reach
# ==================================================================
# The kit's deck on each window of the die's grid of 27 by 17, clipped
# with a halo of 1 um. A marker in a rule outside the stock list fails.
DRC_GDS      ?= $(BUILD_DIR)/7_final.gds
DRC_WINDOWS  ?= (0,10) (5,5) (5,6) (6,0) (14,2) (14,4) (14,6) (15,2) (15,3) (19,4) (23,5) (24,5) (26,15)
DRC_DECK     ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STOCK    ?= scripts/drc_stock_rules.txt
DRC_THREADS  ?= 4
DRC_DIR      := $(BUILD_DIR)/drc_windows
DRC_CHECK     = $(KLAYOUT_PY) scripts/drc_windows --deck $(DRC_DECK) --stock $(DRC_STOCK) --threads $(DRC_THREADS)

.PHONY: drc-windows drc-windows-fault

drc-windows:
	$(DRC_CHECK) --top $(DESIGN) --work $(DRC_DIR) $(DRC_GDS) '$(DRC_WINDOWS)'

# A small GDS with M2 spacing and M3 width faults in window (3,2), the
# same GDS asked for a window off the die, and a deck run that exits
# with an error
drc-windows-fault:
	@mkdir -p $(DRC_DIR)_fault
	$(KLAYOUT_PY) $(CASES)/drc_windows/m2_spacing.py $(DRC_DIR)_fault/m2_spacing.gds
	$(DRC_CHECK) --top $(DESIGN) --work $(DRC_DIR)_fault --expect-fail $(DRC_DIR)_fault/m2_spacing.gds '(3,2)'
	@for case in "off_die (27,2)" "no_deck (3,2) --klayout false"; do \
	  set -- $$case; name=$$1; shift; \
	  if $(DRC_CHECK) --top $(DESIGN) --work $(DRC_DIR)_fault $(DRC_DIR)_fault/m2_spacing.gds "$$@" \
	      > $(DRC_DIR)_fault/$$name.log 2>&1; then \
	    echo "drc-windows-fault: case $$name passed"; exit 1; \
	  fi; \
	  grep "^DRC WINDOWS FAIL" $(DRC_DIR)_fault/$$name.log; \
	done
	@echo "drc-windows-fault: every bad input failed as it must"
