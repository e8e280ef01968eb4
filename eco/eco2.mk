# ECO 2 sources, bench and synthesis

# ECO 2 patches a copy of the released sources after ECO 1's patches, and
# everything of ECO 2 reads that copy. It builds on eco/eco1.mk. The model
# holds no register values, so a model patch is taken only where one
# exists, and the first-drop vectors are written again as ECO 1 writes them.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/eco2_rtl.patch eco/eco2_tb.patch eco/eco2_model.patch) eco/eco2_slot_clock_tb.patch
ECO2_DESIGN := designs/fabric_983_eco2.json
ECO2_VECTORS := first_drop first_drop_resets first_drop_count

.PHONY: eco2-sources eco2-bench eco2-synth

$(ECO2)/stamps/src: $(ECO1_PATCHES) $(ECO2_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc') FORCE
	$(call stamp)

# Copy the released sources, patch the copy and write its vectors
$(ECO2_SRC)/applied: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do echo "eco2: $$patch"; patch -s -p1 -d $(ECO2_SRC) < $$patch; done
	find $(ECO2_SRC) -name '*.orig' -delete
	python3 $(ECO2_SRC)/model/generate.py $(addprefix --run ,$(ECO2_VECTORS))
	touch $@

eco2-sources: $(ECO2_SRC)/applied

# Sources of the top, in the order that the design lists them
ECO2_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))")
ECO2_TB := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['bench']['files']))")

$(ECO2_RTL) $(ECO2_TB): $(ECO2_SRC)/applied ;

# Bench at both fabric periods, every run of the design. The bench is
# built once, as sign-off builds it, and each run starts from the project's
# root. ECO2_PHASES may list clock offsets in ps, for a sweep of phases;
# empty, each run takes the bench's own.
ECO2_BENCH := $(ECO2)/bench
ECO2_PERIODS := 1.16257 1.01725
ECO2_PHASES ?=
ECO2_BENCH_JOBS ?= 4

$(ECO2)/stamps/bench: $(ECO2_RTL) $(ECO2_TB) tb/models/ICGx1_ASAP7_75t_L.v FORCE
	$(call stamp,$(shell verilator --version))

$(ECO2_BENCH)/Vefpga_tb: $(ECO2)/stamps/bench
	rm -rf $(ECO2_BENCH)
	mkdir -p $(ECO2_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-LATCH \
	  --x-initial unique --x-assign unique --top-module efpga_tb -Mdir $(ECO2_BENCH) -j $(ECO2_BENCH_JOBS) \
	  tb/models/ICGx1_ASAP7_75t_L.v $(ECO2_RTL) $(ECO2_TB) > $(ECO2_BENCH)/build.log 2>&1 \
	  || { tail -n 30 $(ECO2_BENCH)/build.log; exit 1; }

eco2-bench: $(ECO2_BENCH)/Vefpga_tb
	@python3 -c "import json; print('\n'.join(json.load(open('$(ECO2_DESIGN)'))['bench']['plusargs']))" \
	  | sed 's/ *+period_ns=[^ ]*//' > $(ECO2_BENCH)/runs.txt
	@[ -s $(ECO2_BENCH)/runs.txt ] || { echo "eco2-bench: FAIL  $(ECO2_DESIGN) lists no bench run"; exit 1; }
	@passed=0; failed=0; \
	for period in $(ECO2_PERIODS); do \
	  for phase in $(or $(ECO2_PHASES),-); do \
	    while read -r plusargs; do \
	      extra=$$([ "$$phase" = - ] || echo "+phase_ps=$$phase"); \
	      name=$$(echo "$$plusargs" | sed 's/.*+test=\([^ ]*\).*/\1/')_$$period$${extra:+_$$phase}; \
	      log=$(ECO2_BENCH)/$$name.log; \
	      $(ECO2_BENCH)/Vefpga_tb $$plusargs $$extra +period_ns=$$period > $$log 2>&1 || true; \
	      if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        passed=$$((passed + 1)); echo "eco2-bench: pass  $$name"; \
	      else \
	        failed=$$((failed + 1)); echo "eco2-bench: FAIL  $$name: $$(grep -m 1 -E 'BENCH FAIL|%Error' $$log)"; \
	      fi; \
	    done < $(ECO2_BENCH)/runs.txt; \
	  done; \
	done; \
	echo "eco2-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Synthesis of the patched sources at the grade, with the grade's tile as
# a black box bound to its slow view
ECO2_SDC := constraints/fabric_983_func.sdc
ECO2_TILE_LIB := build/tile983/views/efpga_tile_slow.lib

$(ECO2)/stamps/synth: $(ECO2_RTL) $(ECO2_SDC) $(ECO2_TILE_LIB) tools/fabric_synth.tcl FORCE
	$(call stamp,$(FABRIC_SYNTH_VERSION) $(FABRIC_SYNTH) $(FLOW_HOME))

$(ECO2)/synth/efpga_fabric.v: $(ECO2)/stamps/synth
	mkdir -p $(ECO2)/synth
	printf '%s\n' $(abspath $(ECO2_RTL)) > $(ECO2)/synth/rtl.f
	FLOW_HOME=$(FLOW_HOME) $(FABRIC_SYNTH) $(ECO2)/synth/rtl.f $(ECO2_SDC) $(ECO2_TILE_LIB) $@.tmp $(ECO2)/synth \
	  > $(ECO2)/synth/synth.log 2>&1 || { tail -n 5 $(ECO2)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	cat $(ECO2)/synth/results.txt

eco2-synth: $(ECO2)/synth/efpga_fabric.v

# The load run, which ends in test mode, against a live plane that loads
# slot 2 on the falling fabric edge in every tile, as mutant 9 of the
# seed-2 draw does. It must fail at both periods.
SLOT_CLOCK := $(ECO2)/slot_clock
SLOT_CLOCK_REASON := two edges after the live plane takes the shadow write

.PHONY: test-slot-clock

test-slot-clock: $(ECO2_SRC)/applied
	rm -rf $(SLOT_CLOCK)
	mkdir -p $(SLOT_CLOCK)/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(SLOT_CLOCK)/src/
	sed -i 's/^      \.clk      (clk),$$/      .clk      (!STORE_CLAMPS \&\& s == 2 ? ~clk : clk),/' \
	  $(SLOT_CLOCK)/src/rtl/efpga_config_plane.sv
	grep -qF 's == 2 ? ~clk : clk' $(SLOT_CLOCK)/src/rtl/efpga_config_plane.sv \
	  || { echo "test-slot-clock: the slot gates of efpga_config_plane.sv were not found"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-LATCH \
	  --x-initial unique --x-assign unique --top-module efpga_tb -Mdir $(SLOT_CLOCK)/bench -j $(ECO2_BENCH_JOBS) \
	  tb/models/ICGx1_ASAP7_75t_L.v $(subst $(ECO2_SRC)/,$(SLOT_CLOCK)/src/,$(ECO2_RTL) $(ECO2_TB)) \
	  > $(SLOT_CLOCK)/build.log 2>&1 || { tail -n 30 $(SLOT_CLOCK)/build.log; exit 1; }
	for period in $(ECO2_PERIODS); do \
	  scripts/expect_failure.sh '$(SLOT_CLOCK_REASON)' \
	    $(SLOT_CLOCK)/bench/Vefpga_tb +test=load +period_ns=$$period || exit 1; \
	done
