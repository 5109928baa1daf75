# Release 1.2: a functional ECO on release 1.1's final database. The frozen RTL
# and bench stay as they are; make patches copies of them here.
ECO_OUT := $(BUILD)/$(DESIGN)_eco
ECO_SRC := $(ECO_OUT)/src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: eco-src eco-synth eco-bench eco-patch eco-targets eco-final eco-signoff eco-patch-check eco-patch-selftest eco-abstract eco-abstract-selftest

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: eco/rtl.patch eco/tb.patch eco/xprop_tb.patch $(wildcard rtl/*.v tb/*.sv) scripts/reset_xprop_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb $(ECO_SRC)/
	cp scripts/reset_xprop_tb.sv $(ECO_SRC)/scripts/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	patch -s -p1 -d $(ECO_SRC) < eco/xprop_tb.patch
	touch $@

# the patched RTL through the frozen synthesis script
eco-synth: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory synth OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL_FILES)"

eco-bench: $(ECO_SRC)/.patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# The patch: the start netlist against the patched synthesis, register by
# register, written as Tcl for the ECO stage.
ECO_START := $(OUT)/6_final.odb
ECO_LIBERTY = $(sort $(wildcard $(LIB_DIR)/*_SS_*.lib)) \
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib))
ECO_PATCH_INPUTS = eco/eco_patch.py $(ECO_OUT)/1_synth.v $(OUT)/6_final.v $(sort $(wildcard macros/*.v))

ifneq ($(OUT),$(ECO_OUT))
$(ECO_OUT)/1_synth.v: $(ECO_SRC)/.patched FORCE
	$(MAKE) --no-print-directory synth OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL_FILES)"
endif

$(ECO_OUT)/stamps/patch: FORCE | $(ECO_OUT)/1_synth.v $(ECO_START)
	@mkdir -p $(dir $@)
	@new=$@.$$$$; cat $(ECO_PATCH_INPUTS) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_OUT)/patch.tcl: $(ECO_OUT)/stamps/patch
	@mkdir -p $(ECO_OUT)/reports $(ECO_OUT)/logs
	$(PYTHON_EXE) eco/eco_patch.py --start $(OUT)/6_final.v --synth $(ECO_OUT)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --macro-models $(sort $(wildcard macros/*.v)) \
	  --tcl $@.part --report $(ECO_OUT)/reports/patch.json 2>&1 | tee $(ECO_OUT)/logs/patch.log
	mv $@.part $@

eco-patch: $(ECO_OUT)/patch.tcl

# The patch applied to the start database's layout: new cells placed with
# every start cell locked, their nets routed, repair on the new logic only,
# then the outputs of the frozen final stage. The start is release 1.1's
# final database, which make brings up to date first.
ECO_START_SPEF := $(OUT)/6_final.spef
ECO_PATCH := $(ECO_OUT)/patch.tcl
ECO_ENV := OUT_DIR=$(ECO_OUT) LOG_DIR=$(ECO_OUT)/logs REPORT_DIR=$(ECO_OUT)/reports
ECO_TARGETS := signoff/$(DESIGN)_eco.frozen.toml
ECO_FUNCTION_INPUTS = eco/eco_function.tcl eco/eco_vt_stage.tcl eco/vt_swap.tcl eco/settings.tcl $(ECO_TARGETS) $(FLOW_DIR)/settings/place.tcl \
	$(FLOW_DIR)/settings/route.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/extract.tcl \
	$(FLOW_DIR)/views.tcl $(FLOW_DIR)/stream.py $(OPEN) $(SDC_FILES) $(ECO_START) $(ECO_START_SPEF) $(ECO_PATCH)

# With OUT set to the ECO's folder, the frozen flow's rules name the same
# database, and the own checks take it as it is.
ifneq ($(OUT),$(ECO_OUT))
$(ECO_OUT)/stamps/eco_function: FORCE | $(ECO_START) $(ECO_PATCH) $(LIB_DIR)/.unpacked
	@mkdir -p $(dir $@)
	@new=$@.$$$$; cat $(ECO_FUNCTION_INPUTS) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_OUT)/6_final.odb: $(ECO_OUT)/stamps/eco_function
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_PATCH=$(ECO_PATCH) ECO_TARGETS=$(ECO_TARGETS) \
	  $(OPENROAD) eco/eco_function.tcl 2>&1 | tee $(ECO_OUT)/logs/6_eco_function.log
	for corner in SS TT FF; do \
	  $(ECO_ENV) VIEW_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl 2>&1 | tee $(ECO_OUT)/logs/6_views_$$corner.log || exit 1; \
	done
endif

eco-final: $(ECO_OUT)/6_final.odb

# sign-off of the ECO: the signoff command on its configuration and the own
# checks on its final database
# Both databases are taken as they are: with OUT set to the ECO's folder the
# frozen rules would otherwise make them again from the release 1.1 RTL.
ECO_CHECK_ARGS = OUT=$(ECO_OUT) -o $(ECO_OUT)/6_final.odb -o $(ECO_OUT)/1_synth.v DESIGN_JSON=eco/design.json \
	XPROP_DIR=$(ECO_OUT)/xprop \
	XPROP_TB=$(ECO_SRC)/scripts/reset_xprop_tb.sv

eco-signoff: $(ECO_OUT)/6_final.odb
	SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_LOGS=$(BUILD)/signoff_logs_eco CHECK_ARGS="$(ECO_CHECK_ARGS)" \
	  THREADS=$(THREADS) bash scripts/signoff.sh
	$(MAKE) --no-print-directory eco-abstract eco-abstract-selftest

# The generator on the two syntheses, which CI can build, and its failing
# cases: each leaves one command out, and the check must then fail.
ECO_CHECK_DIR = $(ECO_OUT)/patch_check
ECO_PATCH_ARGS = --synth $(ECO_OUT)/1_synth.v --liberty $(ECO_LIBERTY) --macro-models $(sort $(wildcard macros/*.v))

eco-patch-check: $(ECO_OUT)/1_synth.v $(OUT)/1_synth.v
	@mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON_EXE) eco/eco_patch.py --start $(OUT)/1_synth.v $(ECO_PATCH_ARGS) \
	  --tcl $(ECO_CHECK_DIR)/patch.tcl --report $(ECO_CHECK_DIR)/patch.json

eco-patch-selftest: $(ECO_OUT)/1_synth.v $(OUT)/1_synth.v
	@mkdir -p $(ECO_CHECK_DIR)
	@for case in tests/cases/eco_patch/*.case; do \
	  name=$$(basename $$case .case); \
	  log=$(ECO_CHECK_DIR)/selftest_$$name.log; \
	  if $(PYTHON_EXE) eco/eco_patch.py --start $(OUT)/1_synth.v $(ECO_PATCH_ARGS) --drop-first "$$(cat $$case)" \
	    --tcl $(ECO_CHECK_DIR)/$$name.tcl --report $(ECO_CHECK_DIR)/$$name.json > $$log 2>&1; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  grep "FAIL" $$log | grep -q -f tests/cases/eco_patch/$$name.expect || \
	    { echo "$$case: no FAIL line with '$$(cat tests/cases/eco_patch/$$name.expect)', see $$log"; exit 1; }; \
	  grep "FAIL" $$log | sed "s|^|$$case: |"; \
	done

# The abstract keeps release 1.1's pins, supply pins and obstructions.
ECO_ABSTRACT_DIR = $(ECO_OUT)/abstract

eco-abstract: $(ECO_OUT)/6_final.odb
	@mkdir -p $(ECO_ABSTRACT_DIR)
	$(PYTHON_EXE) eco/compare_abstract.py $(OUT)/6_final.lef $(ECO_OUT)/6_final.lef | tee $(ECO_ABSTRACT_DIR)/compare.txt

# each case edits the ECO's abstract and must fail with the finding in its .expect file
eco-abstract-selftest: $(ECO_OUT)/6_final.odb
	@mkdir -p $(ECO_ABSTRACT_DIR)
	@for case in tests/cases/abstract/*.py; do \
	  name=$$(basename $$case .py); \
	  log=$(ECO_ABSTRACT_DIR)/selftest_$$name.log; \
	  $(PYTHON_EXE) $$case $(ECO_OUT)/6_final.lef $(ECO_ABSTRACT_DIR)/$$name.lef > $$log 2>&1 || { echo "$$case: cannot edit the abstract"; exit 1; }; \
	  if $(PYTHON_EXE) eco/compare_abstract.py $(OUT)/6_final.lef $(ECO_ABSTRACT_DIR)/$$name.lef >> $$log 2>&1; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  grep "^compare_abstract: " $$log | grep -q -f tests/cases/abstract/$$name.expect || \
	    { echo "$$case: no finding with '$$(cat tests/cases/abstract/$$name.expect)', see $$log"; exit 1; }; \
	  grep "^FAIL" $$log | sed "s|^|$$case: |"; \
	done

# the ECO configuration's frozen table and own targets, from the patch; the
# written file is committed
eco-targets: $(ECO_OUT)/patch.tcl
	$(PYTHON_EXE) eco/eco_targets.py $(ECO_OUT)/reports/patch.json signoff/$(DESIGN)_eco.frozen.toml
	sed -i "1s|from .*|from $(ECO_OUT)/reports/patch.json (make eco-targets)|" signoff/$(DESIGN)_eco.frozen.toml

# the layout picture of the ECO's final database, drawn as release 1.1's
.PHONY: picture-eco
picture-eco: $(ECO_OUT)/6_final.odb
	@mkdir -p $(BUILD)/picture $(ECO_OUT)/logs
	PICTURE_ODB=$(ECO_OUT)/6_final.odb PICTURE_CSV=$(BUILD)/picture/eco.csv $(OPENROAD) scripts/layout_picture.tcl > $(ECO_OUT)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/eco.csv runs/layout_eco.png
