# hand-off views of the final database, each read back
VIEWS_DIR = $(OUT)/views
READBACK_DIR = $(VIEWS_DIR)/readback
VIEW_GDS = $(VIEWS_DIR)/$(DESIGN).gds
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIB_SS = $(VIEWS_DIR)/$(DESIGN)_ss.lib
VIEW_LIB_TT = $(VIEWS_DIR)/$(DESIGN)_tt.lib
VIEW_LIB_FF = $(VIEWS_DIR)/$(DESIGN)_ff.lib
VIEW_LIB_SS_EARLY = $(VIEWS_DIR)/$(DESIGN)_ss_early.lib
VIEW_LIB_TT_EARLY = $(VIEWS_DIR)/$(DESIGN)_tt_early.lib
VIEW_LIB_FF_EARLY = $(VIEWS_DIR)/$(DESIGN)_ff_early.lib
VIEW_NETLIST = $(VIEWS_DIR)/$(DESIGN).v
VIEW_CHAINS = $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt
VIEW_SDC_FUNC = $(VIEWS_DIR)/$(DESIGN)_func.sdc
VIEW_SDC_SHIFT = $(VIEWS_DIR)/$(DESIGN)_shift.sdc
VIEW_SPEF = $(VIEWS_DIR)/$(DESIGN).spef
VIEW_LANE_SS = $(VIEWS_DIR)/lane_capture_SS.txt
VIEW_LANE_FF = $(VIEWS_DIR)/lane_capture_FF.txt
VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIB_SS) $(VIEW_LIB_TT) $(VIEW_LIB_FF) \
	$(VIEW_LIB_SS_EARLY) $(VIEW_LIB_TT_EARLY) $(VIEW_LIB_FF_EARLY) $(VIEW_NETLIST) $(VIEW_CHAINS) \
	$(VIEW_SDC_FUNC) $(VIEW_SDC_SHIFT) $(VIEW_SPEF) $(VIEW_LANE_SS) $(VIEW_LANE_FF)

# Both stay with the views, so a selftest case that moves READBACK_DIR still finds them.
FLAT_PORTS = $(VIEWS_DIR)/readback/flat_ports.txt
SCAN_LOG = $(VIEWS_DIR)/readback/scan_shift.log

export VIEW_GDS VIEW_LEF VIEW_LIB_SS VIEW_LIB_TT VIEW_LIB_FF VIEW_LIB_SS_EARLY VIEW_LIB_TT_EARLY VIEW_LIB_FF_EARLY VIEW_NETLIST VIEW_CHAINS VIEW_SPEF VIEW_LANE_SS VIEW_LANE_FF FLAT_PORTS

STA := sta -no_init -no_splash -exit -threads $(THREADS)

# The views' prerequisites have brought the final database up to date by the
# time a nested make runs, so it takes the database as it is and does not hash
# the flow's inputs again.
VIEWS_MAKE = $(MAKE) --no-print-directory -o $(OUT)/6_final.odb

VIEW_CHECKS := gds lef liberty sdc-func sdc-shift spef scan lane
VIEW_CASES = $(sort $(wildcard tests/cases/views/*.py))

.PHONY: views views-selftest $(addprefix views-read-,$(VIEW_CHECKS) chains)

# A tool's own lines go to the log; the excerpt goes to the screen. A script
# that stops without its verdict still ends in a FAIL line.
define readback
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/$(1).txt
	@EXCERPT=$(READBACK_DIR)/$(1).txt $(2) > $(READBACK_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  if [ -s $(READBACK_DIR)/$(1).txt ]; then \
	    cat $(READBACK_DIR)/$(1).txt; \
	  else \
	    tail -n 20 $(READBACK_DIR)/$(1).log; \
	    echo "FAIL read_$(1): stopped without a verdict, see $(READBACK_DIR)/$(1).log"; \
	    status=1; \
	  fi; \
	  exit $$status
endef

# views written at the final stage
$(VIEW_GDS): $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final.gds $@

$(VIEW_LEF): $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final.lef $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final_$*.lib $@

$(VIEW_SPEF): $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final.spef $@

# views written here
$(VIEW_NETLIST) $(VIEW_CHAINS) &: $(OUT)/6_final.odb scripts/views/write_netlist.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_NETLIST=$(VIEW_NETLIST) VIEW_CHAINS=$(VIEW_CHAINS) $(OPENROAD) scripts/views/write_netlist.tcl \
	  > $(VIEWS_DIR)/logs/write_netlist.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/write_netlist.log; exit 1; }
	@grep "^write_netlist:" $(VIEWS_DIR)/logs/write_netlist.log

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(OUT)/6_final.odb scripts/views/write_sdc.tcl constraints/mode.tcl constraints/%.sdc constraints/common.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$* VIEW_SDC=$@ $(OPENROAD) scripts/views/write_sdc.tcl \
	  > $(VIEWS_DIR)/logs/write_sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/write_sdc_$*.log; exit 1; }
	@grep "^write_sdc:" $(VIEWS_DIR)/logs/write_sdc_$*.log

# The report script writes both corners and fails on a lane miss. A miss is a
# result, not a missing view, so only the read-back judges the reports.
$(VIEW_LANE_SS) $(VIEW_LANE_FF) &: $(OUT)/6_final.odb $(VIEW_SPEF) scripts/lane_capture.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	-$(VIEWS_MAKE) lane-capture REPORT_DIR=$(VIEWS_DIR) LOG_DIR=$(VIEWS_DIR)/logs SPEF=$(VIEW_SPEF) \
	  > $(VIEWS_DIR)/logs/lane_capture.log 2>&1

# flat arc figures beside which the models are read
$(FLAT_PORTS): $(VIEW_NETLIST) $(VIEW_SPEF) scripts/views/flat_ports.tcl scripts/views/readback.tcl
	@mkdir -p $(@D)
	EXCERPT=$@ $(STA) scripts/views/flat_ports.tcl > $(@D)/flat_ports.log 2>&1 || { tail -n 20 $(@D)/flat_ports.log; exit 1; }

# read-backs
views-read-gds:
	$(call readback,gds,$(PYTHON_EXE) scripts/views/read_gds.py)

views-read-lef:
	$(call readback,lef,FINAL_DEF=$(OUT)/6_final.def $(OPENROAD) scripts/views/read_lef.tcl)

views-read-liberty: $(FLAT_PORTS)
	$(call readback,liberty,$(STA) scripts/views/read_liberty.tcl)

views-read-sdc-func:
	$(call readback,sdc-func,VIEW_SDC=$(VIEW_SDC_FUNC) $(STA) scripts/views/read_sdc.tcl)

views-read-sdc-shift:
	$(call readback,sdc-shift,VIEW_SDC=$(VIEW_SDC_SHIFT) $(STA) scripts/views/read_sdc.tcl)

views-read-spef:
	$(call readback,spef,$(STA) scripts/views/read_spef.tcl)

# the shift simulation of the view's netlist, then its chains against the description
views-read-scan:
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/scan_shift.log
	-@$(VIEWS_MAKE) scan-shift NETLIST=$(VIEW_NETLIST) SCAN_SHIFT_DIR=$(READBACK_DIR)/scan_shift \
	  LOG_DIR=$(READBACK_DIR) > /dev/null 2>&1
	$(call readback,scan,SCAN_LOG=$(READBACK_DIR)/scan_shift.log tclsh scripts/views/check_chains.tcl)

views-read-chains:
	$(call readback,chains,SCAN_LOG=$(SCAN_LOG) tclsh scripts/views/check_chains.tcl)

views-read-lane:
	$(call readback,lane,tclsh scripts/views/check_lane.tcl)

# every view present and not empty, then every read-back, even after a failure
views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  [ -s $$file ] || { echo "FAIL views: $$file is missing or empty"; exit 1; }; \
	done
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  echo "read-back $$check"; \
	  start=$$(date +%s); \
	  $(VIEWS_MAKE) views-read-$$check || failed="$$failed $$check"; \
	  echo "time: $$(( $$(date +%s) - start )) s"; \
	  echo; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL views:$$failed"; exit 1; fi; \
	echo "PASS views"

# Each case writes a spoiled copy of one view, and its read-back must end in
# the finding the case names. A stop that says the check cannot run is no
# finding, because a broken case would give it too.
case_field = $(shell sed -n 's/^# $(2): //p' $(1))

define views_case
	@dir=$(VIEWS_DIR)/selftest/$(basename $(notdir $(1))); \
	good=$($(call case_field,$(1),view)); \
	bad=$$dir/$(notdir $($(call case_field,$(1),view))); \
	expect="$(call case_field,$(1),expect)"; \
	[ -n "$$expect" ] && [ -n "$$good" ] || { echo "$(1): names no view or no expected finding"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; \
	$(PYTHON_EXE) $(1) $$good $$bad > $$dir/case.log 2>&1 || { echo "$(1): cannot spoil $$good, see $$dir/case.log"; exit 1; }; \
	if $(VIEWS_MAKE) $(call case_field,$(1),check) $(call case_field,$(1),view)=$$bad READBACK_DIR=$$dir \
	  > $$dir/readback.log 2>&1; then \
	  echo "$(1): passed, but it must fail"; exit 1; \
	fi; \
	line=$$(grep "^FAIL " $$dir/readback.log | grep -v "cannot run"); \
	case "$$line" in \
	  *"$$expect"*) echo "$(1): $$line" ;; \
	  *) echo "$(1): expected a finding on '$$expect', see $$dir/readback.log"; exit 1 ;; \
	esac

endef

views-selftest: $(VIEW_FILES) $(FLAT_PORTS)
	@[ -n "$(VIEW_CASES)" ] || { echo "no cases in tests/cases/views"; exit 1; }
	@[ -s $(SCAN_LOG) ] || { echo "no shift simulation in $(SCAN_LOG); run make views first"; exit 1; }
	$(foreach case,$(VIEW_CASES),$(call views_case,$(case)))
