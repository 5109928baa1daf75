# The LEF abstract against release 1.1's. Release 2.1 has a larger outline, so
# pins are compared by edge, order, layer and size, and obstructions by what
# they cover.
ABSTRACT_DIR = $(OUT)/abstract
ABSTRACT_REFERENCE = tests/cases/abstract/release_1_1.lef

.PHONY: abstract-check abstract-selftest

abstract-check: $(OUT)/6_final.odb
	@mkdir -p $(ABSTRACT_DIR)
	$(PYTHON_EXE) scripts/compare_abstract.py --outline $(ABSTRACT_REFERENCE) $(OUT)/6_final.lef | tee $(ABSTRACT_DIR)/compare.txt

# each case edits the new abstract and must fail with the finding in its .expect file
abstract-selftest: $(OUT)/6_final.odb
	@mkdir -p $(ABSTRACT_DIR)
	@for case in tests/cases/abstract/*.py; do \
	  name=$$(basename $$case .py); \
	  log=$(ABSTRACT_DIR)/selftest_$$name.log; \
	  $(PYTHON_EXE) $$case $(OUT)/6_final.lef $(ABSTRACT_DIR)/$$name.lef > $$log 2>&1 || { echo "$$case: cannot edit the abstract"; exit 1; }; \
	  if $(PYTHON_EXE) scripts/compare_abstract.py --outline $(ABSTRACT_REFERENCE) $(ABSTRACT_DIR)/$$name.lef >> $$log 2>&1; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  grep "^compare_abstract: " $$log | grep -q -f tests/cases/abstract/$$name.expect || \
	    { echo "$$case: no finding with '$$(cat tests/cases/abstract/$$name.expect)', see $$log"; exit 1; }; \
	  grep "^FAIL" $$log | sed "s|^|$$case: |"; \
	done
