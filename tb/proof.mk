# STALL_COUNT saturation and clear, proved on the RTL

# The bench cannot reach 2^32 stall edges, so the count's top is proved. The
# proof's tools are given a short TMPDIR and a terminal type, without which
# the model checker was seen to hang, and a time-out fails the run.
PROOF_OUT = $(BUILD)/proof
PROOF := timeout 900 env TMPDIR=/tmp TERM=xterm sby

.PHONY: stall-proof test-stall-proof

stall-proof:
	@rm -rf $(PROOF_OUT)/rtl && mkdir -p $(PROOF_OUT)/rtl
	@$(call stall_prove,rtl,.,,stall_proof,0)

# Copies that must fail: one that wraps, and the one counter mutant that the
# sign-off's mutants leave alive, since the bench cannot reach the count's top
PROOF_WRAP_EDIT := s/ \&\& count_q != '1)/)/
PROOF_BIT10_EDIT := s/count_q != '1/count_q != 32'hFFFFFBFF/

test-stall-proof:
	@$(call broken_stall_proof,wrap,$(PROOF_WRAP_EDIT))
	@$(call broken_stall_proof,bit10,$(PROOF_BIT10_EDIT))

# Run the proof from FOLDER, which holds rtl/ and tb/, with its results in
# $(PROOF_OUT)/NAME, and judge its exit code:
# $(call stall_prove,NAME,FOLDER,TASKS,CHECK,EXIT)
stall_prove = ( cd $(2) && { $(PROOF) -f --prefix $(abspath $(PROOF_OUT))/$(1)/run tb/swi_stall_count.sby $(3) \
	    > $(abspath $(PROOF_OUT))/$(1)/proof.log 2>&1; echo $$? > $(abspath $(PROOF_OUT))/$(1)/exit_code; } ) && \
	{ grep -h "DONE" $(PROOF_OUT)/$(1)/proof.log || true; } && \
	$(PYTHON) checks/proof.py $(4) $(PROOF_OUT)/$(1)/exit_code $(PROOF_OUT)/$(1)/proof.log $(5)

# Prove a copy of the counter changed by a sed expression, which must fail:
# $(call broken_stall_proof,NAME,EXPRESSION)
broken_stall_proof = rm -rf $(PROOF_OUT)/$(1) && mkdir -p $(PROOF_OUT)/$(1)/rtl $(PROOF_OUT)/$(1)/tb && \
	cp tb/swi_stall_count.sby tb/swi_stall_count_proof.sv $(PROOF_OUT)/$(1)/tb/ && \
	sed "$(2)" rtl/swi_stall_count.sv > $(PROOF_OUT)/$(1)/rtl/swi_stall_count.sv && \
	{ ! cmp -s rtl/swi_stall_count.sv $(PROOF_OUT)/$(1)/rtl/swi_stall_count.sv \
	    || { echo "test-stall-proof: $(1): the copy is unchanged"; exit 1; }; } && \
	$(call stall_prove,$(1),$(PROOF_OUT)/$(1),prove_z3,test_stall_proof_$(1),2)
