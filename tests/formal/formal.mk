# Equivalence proofs of the mutants that the bench leaves alive, included
# from the top Makefile. The sby files name the mutated copies under
# build/formal, so that folder is fixed here.
FORMAL_BUILD := build/formal
EQUALIZER_MUTANT ?= tests/cases/mutants/mutant_093.patch
FFT_MUTANT ?= tests/cases/mutants/mutant_110.patch

FORMAL_PROOFS := equalizer_facts equalizer_bmc equalizer_prove equalizer_cover fft_bmc fft_prove fft_cover fft_split

.PHONY: prove_mutants

prove_mutants: $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_BUILD)/$(proof).pass)
	@echo "prove_mutants: $(FORMAL_PROOFS) passed"

# mutated copies, renamed so that both units can be read together
define mutate
	rm -rf $(FORMAL_BUILD)/$(1)
	mkdir -p $(FORMAL_BUILD)/$(1)/rtl
	cp rtl/$(2).sv $(FORMAL_BUILD)/$(1)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FORMAL_BUILD)/$(1) < $(3)
	! cmp -s rtl/$(2).sv $(FORMAL_BUILD)/$(1)/rtl/$(2).sv
	sed 's/^module $(2)$$/module $(2)_mutant/' $(FORMAL_BUILD)/$(1)/rtl/$(2).sv > $(FORMAL_BUILD)/$(1)/$(2)_mutant.sv
	grep -q '^module $(2)_mutant$$' $(FORMAL_BUILD)/$(1)/$(2)_mutant.sv
endef

$(FORMAL_BUILD)/equalizer/lms_equalizer_mutant.sv: FORCE
	$(call mutate,equalizer,lms_equalizer,$(EQUALIZER_MUTANT))

$(FORMAL_BUILD)/fft/fft32_real_mutant.sv: FORCE
	$(call mutate,fft,fft32_real,$(FFT_MUTANT))

# The miter assumes the facts, so they are proved first. A bounded search
# runs ahead of each proof because the proof engine is slow to find a deep
# counterexample. The covers show that the compared cases are reached.
$(FORMAL_BUILD)/equalizer_bmc.pass: $(FORMAL_BUILD)/equalizer_facts.pass $(FORMAL_BUILD)/equalizer/lms_equalizer_mutant.sv
$(FORMAL_BUILD)/equalizer_prove.pass: $(FORMAL_BUILD)/equalizer_bmc.pass
$(FORMAL_BUILD)/equalizer_cover.pass: $(FORMAL_BUILD)/equalizer_prove.pass
$(FORMAL_BUILD)/fft_bmc.pass: $(FORMAL_BUILD)/fft/fft32_real_mutant.sv
$(FORMAL_BUILD)/fft_prove.pass: $(FORMAL_BUILD)/fft_bmc.pass
$(FORMAL_BUILD)/fft_cover.pass: $(FORMAL_BUILD)/fft_prove.pass

# A task passes only when sby ends in PASS. A failure, a time-out (1800 s
# in the sby files), an undecided engine and an unreached cover all stop
# make. The bounded searches only look for counterexamples, so their pass
# proves nothing.
$(FORMAL_BUILD)/%.pass: FORCE
	@rm -f $@
	@mkdir -p $(FORMAL_BUILD)
	@echo "sby $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*))"
	@status=0; \
	sby -f -d $(FORMAL_BUILD)/$* tests/formal/$(word 1,$(subst _, ,$*)).sby $(word 2,$(subst _, ,$*)) > $(FORMAL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'summary: (Elapsed clock|engine_0|counterexample|cover trace|unreached|  failed|  reached)' $(FORMAL_BUILD)/$*.log; \
	tail -n 1 $(FORMAL_BUILD)/$*.log; \
	test $$status -eq 0 && test "$$(cut -d ' ' -f 1 $(FORMAL_BUILD)/$*/status)" = PASS
	@touch $@
