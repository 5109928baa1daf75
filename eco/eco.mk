# Release 1.2: a functional ECO on release 1.1's final database. The frozen RTL
# and bench stay as they are; make patches copies of them here.
ECO_OUT := $(BUILD)/$(DESIGN)_eco
ECO_SRC := $(ECO_OUT)/src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: eco-src eco-synth eco-bench

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: eco/rtl.patch eco/tb.patch $(wildcard rtl/*.v tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -s -p1 -d $(ECO_SRC) < eco/tb.patch; fi
	touch $@

# the patched RTL through the frozen synthesis script
eco-synth: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory synth OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL_FILES)"

eco-bench: $(ECO_SRC)/.patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench
