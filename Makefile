# ------------------------------------------------------------------
# Makefile
# Layout flow of zaurak_tpf from netlist to views
# ------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FINAL_NETLIST = build/zaurak_tpf/views/zaurak_tpf.v
EQ_NETLIST   ?= $(FINAL_NETLIST)
SCAN_NETLIST ?= $(FINAL_NETLIST)

include tools/tools.mk
include scripts/checks.mk

PYTHON      ?= python3
KLAYOUT_PY  ?= $(PYTHON_EXE)
LOG_DIR     := $(BUILD_DIR)/logs
STAMP_DIR   := $(BUILD_DIR)/stamps
VIEW_DIR    := $(BUILD_DIR)/views
REPORT_DIR  := $(BUILD_DIR)/reports

FLOW_ENV = FLOW_DIR=flow BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
           NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) SCAN_CHAIN_FILE=$(SCAN_CHAINS)

SETUP_FILES := flow/setup.tcl flow/settings.tcl

# ==================================================================
# Stages
# ==================================================================
# A stage runs again only when the content of one of its inputs has
# changed: its stamp holds the digest of every input. The database of
# the stage before is an input, so an unchanged rerun stops there.
# $(1) database name, $(2) script, $(3) inputs
define run_stage
	@mkdir -p $(LOG_DIR) $(STAMP_DIR)
	@digest=$$(md5sum $(3) | md5sum | cut -d' ' -f1); \
	if [ -f $(BUILD_DIR)/$(1).odb ] && [ "$$digest" = "$$(cat $(STAMP_DIR)/$(1).md5 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMP_DIR)/$(1).md5; \
	  echo "$(1): running flow/$(2).tcl"; \
	  start=$$(date +%s); \
	  $(FLOW_ENV) $(PNR) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $(STAMP_DIR)/$(1).md5; \
	fi
	@cat $(REPORT_DIR)/$(1).figures
endef

.PHONY: floorplan place cts global-route route eco final views picture power-sources \
        check-floorplan check-floorplan-fault ci-flow ci signoff

floorplan: synth
	$(call run_stage,2_floorplan,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) $(SETUP_FILES) \
	  flow/floorplan.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl))

place: floorplan
	$(call run_stage,3_place,place,$(BUILD_DIR)/2_floorplan.odb $(FUNC_SDC) $(SETUP_FILES) \
	  flow/place.tcl $(wildcard flow/scan_stitch.tcl))

cts: place
	$(call run_stage,4_cts,cts,$(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(SETUP_FILES) flow/cts.tcl)

global-route: cts
	$(call run_stage,5_1_global_route,global_route,$(BUILD_DIR)/4_cts.odb $(FUNC_SDC) $(SETUP_FILES) \
	  flow/global_route.tcl)

route: global-route
	$(call run_stage,5_route,route,$(BUILD_DIR)/5_1_global_route.odb $(FUNC_SDC) $(SETUP_FILES) flow/route.tcl)

eco: route
	$(call run_stage,6_eco,eco,$(BUILD_DIR)/5_route.odb $(FUNC_SDC) $(SETUP_FILES) flow/eco.tcl)

# ==================================================================
# GDS and hand-off views
# ==================================================================
# The fakeram and fakeregfile macros ship no GDS. Their cells are
# written empty, as the kit's own flow streams them, and sign-off takes
# them as black boxes by their LEF pins.
final: eco
	$(call run_stage,7_final,finish,$(BUILD_DIR)/6_eco.odb $(FUNC_SDC) $(SETUP_FILES) flow/finish.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PY) flow/gds_merge.py $(BUILD_DIR)/7_final.def $(BUILD_DIR)/7_final.gds \
	  --allow-empty 'fake*'

# Each corner's timing view is written in a session of its own, so that
# no corner's clock-to-output leaks into another. The final stage has
# already written the netlist and the parasitics into the views folder.
# The timing model is written without the input driving cells, which the
# model would otherwise add to every arc from the clk port.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

views: final
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	cp $(BUILD_DIR)/7_final.gds $(VIEW_DIR)/$(DESIGN).gds
	@for view in $(DESIGN).v $(DESIGN).spef; do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $(VIEW_DIR)/$$view is missing"; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_DIR)/model.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) SDC_FILE=$(VIEW_DIR)/model.sdc VIEW_CORNER=$$corner $(PNR) flow/views.tcl \
	    > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(FLOW_ENV) SDC_FILE=constraints/$(DESIGN).$$mode.sdc VIEW_MODE=$$mode $(PNR) flow/view_sdc.tcl \
	    > $(LOG_DIR)/views_$$mode.log 2>&1 || { tail -n 30 $(LOG_DIR)/views_$$mode.log; exit 1; }; \
	done
	ls -l $(VIEW_DIR)

# ==================================================================
# Picture, feed points and floorplan check
# ==================================================================
PICTURE_DEF ?= $(BUILD_DIR)/7_final.def
PICTURE_PNG ?= $(BUILD_DIR)/layout.png

picture:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/picture.py $(PICTURE_DEF) $(PICTURE_PNG) 800

POWER_SOURCES ?= signoff/$(DESIGN).sources.toml

power-sources: floorplan
	$(PYTHON) scripts/bump_sources.py flow/settings.tcl $(BUILD_DIR)/2_floorplan.def > $(BUILD_DIR)/sources.toml
	mv $(BUILD_DIR)/sources.toml $(POWER_SOURCES)
	head -n 4 $(POWER_SOURCES)

CHECK_DEF ?= $(BUILD_DIR)/3_place.def
CHECK_ENV = $(FLOW_ENV) CHECK_DEF=$(CHECK_DEF) SCAN_CHAIN_FILE=$(SCAN_CHAINS)

check-floorplan:
	$(CHECK_ENV) $(PNR) scripts/check_floorplan.tcl

# A copy of the placed DEF with one row-data macro moved and one fill pin
# put on the north edge; the check must fail on it.
check-floorplan-fault:
	@mkdir -p $(BUILD_DIR)/check
	$(PYTHON) scripts/check_floorplan_fault.py $(CHECK_DEF) $(BUILD_DIR)/check/faulty.def
	@if $(CHECK_ENV) CHECK_DEF=$(BUILD_DIR)/check/faulty.def $(PNR) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/check/faulty.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a faulty floorplan"; exit 1; \
	else \
	  grep -E "^FAIL" $(BUILD_DIR)/check/faulty.log; \
	  echo "check-floorplan-fault: the check failed as it must"; \
	fi

# ==================================================================
# Continuous integration and sign-off
# ==================================================================
# The flow of CI runs at full size up to CI_STAGE; scripts/ci then holds
# that stage to the gate, the early sign-off, the floorplan check and
# equivalence.
CI_STAGE ?= 5_route
ci_target_3_place        = place
ci_target_4_cts          = cts
ci_target_5_1_global_route = global-route
ci_target_5_route        = route

ci-flow:
	$(MAKE) $(ci_target_$(CI_STAGE))

ci:
	scripts/ci

# The layout and its views from this checkout, then the sign-off
# command in both modes and the project's own checks. Outside CI.
signoff: views
	scripts/sign_off
