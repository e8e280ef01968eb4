# Mutant equivalence proofs

# The top's control survivors 90 and 103 of the seed 2 draw and 100 of the
# seed 3 draw, each proved against the ECO's sources with a negative control
MUTANT_PROOFS ?= build/mutant_proofs
MUTANT_PROOF_NAMES := m90 m103 m100
MUTANT_PROOF_CASES := tests/cases

# Top and sources of each proof. Survivor 90 is proved with the identifier
# copies on the port's read bus, because the port alone shows select_q.
MUTANT_PROOF_TOP_m90 := id_port
MUTANT_PROOF_RTL_m90 := efpga_pkg.sv efpga_clock_gate.sv efpga_region_id.sv efpga_register_port.sv
MUTANT_PROOF_EXTRA_m90 := $(MUTANT_PROOF_CASES)/mutant_proof_id_port.sv
MUTANT_PROOF_TOP_m103 := efpga_register_port
MUTANT_PROOF_RTL_m103 := efpga_pkg.sv efpga_clock_gate.sv efpga_register_port.sv
MUTANT_PROOF_TOP_m100 := efpga_frame_decode
MUTANT_PROOF_RTL_m100 := efpga_pkg.sv efpga_clock_gate.sv efpga_crc32.sv efpga_frame_decode.sv

# Slow-corner LVT libraries only
MUTANT_PROOF_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))

# Synthesis by flags, without constraints. Registers keep their polarity,
# or the checker cannot pair a register that holds its complement.
MUTANT_PROOF_SYNTH = $(GATESYN) --same-polarity --threads 4

MUTANT_PROOF_RUN = env LIBERTY='$(MUTANT_PROOF_LIBERTY)' REFERENCE_CMD='$(REFERENCE_CMD) --threads 4' \
  SYNTH_CMD='$(MUTANT_PROOF_SYNTH)' EQUIV_CMD='$(EQUIV_CMD)' tools/mutant_proofs/prove.sh

# One proof: name, mutation, visible mutation, folder
mutant_proof = $(MUTANT_PROOF_RUN) $(1) $(MUTANT_PROOF_TOP_$(1)) tools/mutant_proofs/$(1).yaml $(2) $(3) $(4) \
  $(addprefix $(ECO1_SRC)/rtl/,$(MUTANT_PROOF_RTL_$(1))) $(MUTANT_PROOF_EXTRA_$(1))

.PHONY: mutant-proofs test-mutant-proofs

# Run every proof and control, then fail if any of them went wrong
mutant-proofs: $(ECO1_SRC)/applied
	@echo "mutant-proofs: sources from $(ECO1_SRC)/rtl, $(EQUIV_VERSION)"
	@start=$$SECONDS; failed=; \
	$(foreach name,$(MUTANT_PROOF_NAMES),$(call mutant_proof,$(name),\
	  $(MUTANT_PROOF_CASES)/mutant_proof_$(name).patch,$(MUTANT_PROOF_CASES)/mutant_proof_$(name)_visible.patch,\
	  $(MUTANT_PROOFS)/$(name)) || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then \
	  echo "mutant-proofs: FAIL  $${failed# }, in $$((SECONDS - start)) s"; exit 1; \
	fi; \
	echo "mutant-proofs: PASS  $(words $(MUTANT_PROOF_NAMES)) mutants proved equivalent, \
	$(words $(MUTANT_PROOF_NAMES)) negative controls different, in $$((SECONDS - start)) s"

# Survivor 103's proof must fail with the visible mutation in its place,
# and its control must fail when given the equivalent mutation
test-mutant-proofs: $(ECO1_SRC)/applied
	scripts/expect_failure.sh 'FAIL  m103: the mutant is not proved equivalent (not equivalent, exit 1)' \
	  $(call mutant_proof,m103,$(MUTANT_PROOF_CASES)/mutant_proof_m103_visible.patch,\
	  $(MUTANT_PROOF_CASES)/mutant_proof_m103_visible.patch,$(MUTANT_PROOFS)/test_visible_mutant)
	scripts/expect_failure.sh 'FAIL  m103: the negative control is not found different (equivalent, exit 0)' \
	  $(call mutant_proof,m103,$(MUTANT_PROOF_CASES)/mutant_proof_m103.patch,\
	  $(MUTANT_PROOF_CASES)/mutant_proof_m103.patch,$(MUTANT_PROOFS)/test_equivalent_control)
