SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

-include model/model.mk

DESIGN := mcl_engine
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OUT ?= $(BUILD)/$(DESIGN)
LOG_DIR := $(OUT)/logs
REPORT_DIR := $(OUT)/reports
STAMP_DIR := $(OUT)/stamps
LIB_DIR := $(BUILD)/kit/lib
RTL_FILES ?= $(filter-out rtl/mcl_icg.v,$(sort $(wildcard rtl/*.v)))
SDC ?= constraints/func.sdc
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

PYTHON_EXE ?= python3
export DESIGN FLOW_HOME LIB_DIR RTL_FILES SDC THREADS PYTHON_EXE
export FLOW_DIR ?= flow
export OUT_DIR := $(OUT)
export LOG_DIR REPORT_DIR

OPENROAD := openroad -exit -no_init -threads $(THREADS)
PLATFORM := $(FLOW_DIR)/platform.tcl
OPEN := $(PLATFORM) $(FLOW_DIR)/open.tcl

.PHONY: all synth floorplan pdn place cts global_route route eco final ci ci-flow early signoff bench picture picture-final clean \
	check-floorplan check-floorplan-selftest FORCE

all: final

include scripts/reports.mk scripts/scan.mk scripts/xprop.mk scripts/views.mk scripts/abstract.mk eco/eco.mk

# run-time copies of the gzipped Liberty files
KIT_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_[STF][STF]_nldm_2111*.lib.gz) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_*_nldm_220122.lib.gz)

$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	@for file in $(KIT_LIBS); do gunzip -c $$file > $(LIB_DIR)/$$(basename $$file .gz); done
	@touch $@

# A stage reruns when the content of its inputs changes: each stamp holds their hash
# and is rewritten only when the hash differs.
define stamp
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)
	@new=$@.$$$$; { echo "$(RTL_FILES) $(SDC)"; cat $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

SYNTH_INPUTS := $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/settings/synth.tcl $(FLOW_DIR)/mcl_icg_cell.v $(PLATFORM) $(RTL_FILES)
FLOORPLAN_INPUTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/scan.tcl $(OPEN) $(SDC_FILES) $(OUT)/1_synth.v
PDN_INPUTS := $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/settings/pdn.tcl $(FLOW_DIR)/settings/pins.tcl $(OPEN) $(OUT)/2_1_floorplan.odb
PLACE_INPUTS := $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/settings/spares.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/scan.tcl $(OPEN) $(SDC_FILES) $(OUT)/2_2_pdn.odb
CTS_INPUTS := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/settings/cts.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/settings/floorplan.tcl $(OPEN) $(SDC_FILES) $(OUT)/3_place.odb
GLOBAL_ROUTE_INPUTS := $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/settings/route.tcl $(FLOW_DIR)/settings/cts.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/settings/floorplan.tcl $(OPEN) $(SDC_FILES) $(OUT)/4_cts.odb
ROUTE_INPUTS := $(FLOW_DIR)/route.tcl $(FLOW_DIR)/settings/route.tcl $(OPEN) $(OUT)/5_1_global_route.odb
ECO_INPUTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/settings/eco.tcl $(FLOW_DIR)/settings/route.tcl $(FLOW_DIR)/settings/cts.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/settings/floorplan.tcl $(OPEN) $(SDC_FILES) $(OUT)/5_route.odb
ECO2_INPUTS := $(filter-out $(OUT)/5_route.odb,$(ECO_INPUTS)) $(OUT)/5_3_eco.odb
CLOCK_PIN_INPUTS := $(FLOW_DIR)/clock_pin.tcl $(FLOW_DIR)/settings/clock_pin.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/settings/route.tcl $(FLOW_DIR)/settings/place.tcl $(OPEN) $(SDC_FILES) $(OUT)/5_4_eco.odb $(OUT)/5_4_eco.spef
ECO_VT_INPUTS := $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/settings/cts.tcl $(OPEN) $(SDC_FILES) $(OUT)/5_5_clock_pin.odb $(OUT)/5_5_clock_pin.spef
FINAL_INPUTS := $(FLOW_DIR)/final.tcl $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/views.tcl $(FLOW_DIR)/stream.py $(OPEN) $(SDC_FILES) $(OUT)/5_6_eco.odb

$(STAMP_DIR)/synth: FORCE | $(LIB_DIR)/.unpacked
	$(call stamp,$(SYNTH_INPUTS))
$(STAMP_DIR)/floorplan: FORCE | $(OUT)/1_synth.v
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMP_DIR)/pdn: FORCE | $(OUT)/2_1_floorplan.odb
	$(call stamp,$(PDN_INPUTS))
$(STAMP_DIR)/place: FORCE | $(OUT)/2_2_pdn.odb
	$(call stamp,$(PLACE_INPUTS))
$(STAMP_DIR)/cts: FORCE | $(OUT)/3_place.odb
	$(call stamp,$(CTS_INPUTS))
$(STAMP_DIR)/global_route: FORCE | $(OUT)/4_cts.odb
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))
$(STAMP_DIR)/route: FORCE | $(OUT)/5_1_global_route.odb
	$(call stamp,$(ROUTE_INPUTS))
$(STAMP_DIR)/eco: FORCE | $(OUT)/5_route.odb
	$(call stamp,$(ECO_INPUTS))
$(STAMP_DIR)/eco2: FORCE | $(OUT)/5_3_eco.odb
	$(call stamp,$(ECO2_INPUTS))
$(STAMP_DIR)/clock_pin: FORCE | $(OUT)/5_4_eco.odb
	$(call stamp,$(CLOCK_PIN_INPUTS))
$(STAMP_DIR)/eco_vt: FORCE | $(OUT)/5_5_clock_pin.odb
	$(call stamp,$(ECO_VT_INPUTS))
$(STAMP_DIR)/final: FORCE | $(OUT)/5_6_eco.odb
	$(call stamp,$(FINAL_INPUTS))

# stages
$(OUT)/1_synth.v: $(STAMP_DIR)/synth
	TMPDIR=/tmp yosys -q -l $(LOG_DIR)/1_synth.log -c $(FLOW_DIR)/synth.tcl
	@cat $(REPORT_DIR)/synth_area.txt

$(OUT)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log

$(OUT)/2_2_pdn.odb: $(STAMP_DIR)/pdn
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_2_pdn.log

$(OUT)/3_place.odb: $(STAMP_DIR)/place
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

$(OUT)/4_cts.odb: $(STAMP_DIR)/cts
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

$(OUT)/5_1_global_route.odb: $(STAMP_DIR)/global_route
	$(OPENROAD) $(FLOW_DIR)/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_global_route.log

$(OUT)/5_route.odb: $(STAMP_DIR)/route
	$(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# Repair on the routed database, in two rounds: the second one sees the wires
# of the nets that the first one added.
$(OUT)/5_3_eco.odb: $(STAMP_DIR)/eco
	ECO_INPUT=5_route ECO_OUTPUT=5_3_eco $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log

$(OUT)/5_4_eco.odb: $(STAMP_DIR)/eco2
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log

# a buffer at the core clock's pin, on the routed database
$(OUT)/5_5_clock_pin.odb: $(STAMP_DIR)/clock_pin
	$(OPENROAD) $(FLOW_DIR)/clock_pin.tcl 2>&1 | tee $(LOG_DIR)/5_5_clock_pin.log

# Vt swaps only, on the wires as routed
$(OUT)/5_6_eco.odb: $(STAMP_DIR)/eco_vt
	$(OPENROAD) $(FLOW_DIR)/eco_vt.tcl 2>&1 | tee $(LOG_DIR)/5_6_eco.log

$(OUT)/6_final.odb: $(STAMP_DIR)/final
	$(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOG_DIR)/6_views_$$corner.log || exit 1; \
	done

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_1_floorplan.odb
pdn: $(OUT)/2_2_pdn.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
global_route: $(OUT)/5_1_global_route.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_6_eco.odb
final: $(OUT)/6_final.odb

# floorplan and scan targets on the placed database
check-floorplan: $(OUT)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

ci-flow: check-floorplan

check-floorplan-selftest: $(OUT)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@for case in tests/cases/floorplan/*.tcl; do \
	  if CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/selftest_$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  grep "^FAIL" $(LOG_DIR)/selftest_$$(basename $$case .tcl).log | sed "s|^|$$case: |" || \
	    { echo "$$case: the check stopped without a finding"; exit 1; }; \
	done

early: $(OUT)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# what CI runs on every landing
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# the layout picture of the placed database
picture: $(OUT)/3_place.odb
	@mkdir -p $(BUILD)/picture
	PICTURE_ODB=$(OUT)/3_place.odb PICTURE_CSV=$(BUILD)/picture/place.csv $(OPENROAD) scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/place.csv runs/place.png

# the layout picture of the final database
picture-final: $(OUT)/6_final.odb
	@mkdir -p $(BUILD)/picture
	PICTURE_ODB=$(OUT)/6_final.odb PICTURE_CSV=$(BUILD)/picture/final.csv $(OPENROAD) scripts/layout_picture.tcl > $(LOG_DIR)/picture_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/final.csv runs/layout.png

# the signoff command and the project's own checks on the final layout
signoff: $(OUT)/6_final.odb check-floorplan
	THREADS=$(THREADS) bash scripts/signoff.sh

clean:
	rm -rf $(OUT) $(BUILD)/kit

FORCE:
