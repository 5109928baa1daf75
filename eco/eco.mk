# Netlist patches for a fix on the routed database. The generator compares a
# start netlist with the synthesis of the changed RTL and writes the cells and
# connections to change as Tcl; a metal-only fix maps them onto spare cells.
ECO_OUT := $(BUILD)/$(DESIGN)_eco
ECO_START_NETLIST ?=
ECO_SYNTH ?=
ECO_LIBERTY = $(sort $(wildcard $(LIB_DIR)/*_SS_*.lib)) \
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib))
ECO_PATCH_ARGS = --start $(ECO_START_NETLIST) --synth $(ECO_SYNTH) --liberty $(ECO_LIBERTY) --macro-models $(sort $(wildcard macros/*.v))
ECO_CHECK_DIR = $(ECO_OUT)/patch_check

.PHONY: eco-inputs eco-patch eco-patch-selftest eco-targets

eco-inputs:
	@test -n "$(ECO_START_NETLIST)" -a -n "$(ECO_SYNTH)" || \
	  { echo "FAIL eco-patch: give ECO_START_NETLIST (the routed netlist) and ECO_SYNTH (the changed RTL's synthesis)"; exit 1; }

eco-patch: eco-inputs $(LIB_DIR)/.unpacked
	@mkdir -p $(ECO_OUT)/reports $(ECO_OUT)/logs
	$(PYTHON_EXE) eco/eco_patch.py $(ECO_PATCH_ARGS) \
	  --tcl $(ECO_OUT)/patch.tcl --report $(ECO_OUT)/reports/patch.json 2>&1 | tee $(ECO_OUT)/logs/patch.log

# each case leaves one command out, and the generator's check must then fail
eco-patch-selftest: eco-inputs $(LIB_DIR)/.unpacked
	@mkdir -p $(ECO_CHECK_DIR)
	@for case in tests/cases/eco_patch/*.case; do \
	  name=$$(basename $$case .case); \
	  log=$(ECO_CHECK_DIR)/selftest_$$name.log; \
	  if $(PYTHON_EXE) eco/eco_patch.py $(ECO_PATCH_ARGS) --drop-first "$$(cat $$case)" \
	    --tcl $(ECO_CHECK_DIR)/$$name.tcl --report $(ECO_CHECK_DIR)/$$name.json > $$log 2>&1; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  grep "FAIL" $$log | grep -q -f tests/cases/eco_patch/$$name.expect || \
	    { echo "$$case: no FAIL line with '$$(cat tests/cases/eco_patch/$$name.expect)', see $$log"; exit 1; }; \
	  grep "FAIL" $$log | sed "s|^|$$case: |"; \
	done

# an ECO configuration's frozen table and own targets, from the patch, written
# to the file that ECO_TARGETS names
ECO_TARGETS ?=
eco-targets: $(ECO_OUT)/reports/patch.json
	@test -n "$(ECO_TARGETS)" || { echo "FAIL eco-targets: give ECO_TARGETS, the table to write"; exit 1; }
	$(PYTHON_EXE) eco/eco_targets.py $(ECO_OUT)/reports/patch.json $(ECO_TARGETS)
