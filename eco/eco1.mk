# ECO 1 sources

# The released sources stay as they are. ECO 1 applies its patches to a
# copy of them, and everything of the ECO reads that copy.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO1_COPIED := rtl tb model tests/cases
ECO1_RESULTS := build/fabric/orfs/results/asap7/fabric/eco1
ECO1_REPORTS := build/fabric/orfs/reports/asap7/fabric/eco1

.PHONY: eco1-sources check-barred-eco1

$(ECO1)/stamps/src: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc') FORCE
	$(call stamp)

# Copy the released sources and patch the copy
$(ECO1_SRC)/applied: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do echo "eco1: $$patch"; patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	find $(ECO1_SRC) -name '*.orig' -delete
	python3 $(ECO1_SRC)/model/generate.py --run first_drop --run first_drop_resets --run first_drop_count
	touch $@

eco1-sources: $(ECO1_SRC)/applied

# Fail on any cell that the layout may not use in the ECO's top
check-barred-eco1:
	scripts/check_barred.sh $(ECO1_RESULTS)/6_final.v '$(FABRIC_DONT_USE)' '$(BARRED_KEPT)'

# Patch, layout, views and pictures of ECO 1
include flow/eco1/eco1.mk
