# ==============================================================================
# formal.mk: mutant equivalence proofs and their failing controls
# ==============================================================================

# Included by the Makefile, and run outside CI. SBY returns 0 only when a
# task ends with its expected status, so a timeout, an error or an undecided
# engine fails the target. Every proof is also run on a mutation that does
# change an output, and that run must end in FAIL.

FORMAL_DIR      = build/formal
BANK_PROOFS     = delay_banks:window_reset delay_banks:window_slicer delay_banks:window_final \
                  delay_banks:energy_reset delay_banks:sample_reset delay_banks:sample_ring \
                  delay_banks:terms
BANK_CONTROLS   = delay_banks:window_reset_control delay_banks:window_slicer_control \
                  delay_banks:window_final_control delay_banks:energy_reset_control \
                  delay_banks:sample_reset_control delay_banks:sample_ring_control \
                  delay_banks:terms_control
FORMAL_PROOFS   = live_environment:proof m091_err_ram1_wen:proof m102_sym_ram1_wen:proof \
                  m109_valid_pipe_reset:window m109_valid_pipe_reset:slicer \
                  m109_valid_pipe_reset:final m109_valid_pipe_reset:terms \
                  divider_gates:valid1_high divider_gates:gate2_open \
                  divider_gates:valid_reset divider_gates:solver_reset $(BANK_PROOFS)
FORMAL_CONTROLS = live_environment:control m091_err_ram1_wen:control \
                  m091_err_ram1_wen:control_outputs m102_sym_ram1_wen:control \
                  m109_valid_pipe_reset:control m109_valid_pipe_reset:slicer_control \
                  m109_valid_pipe_reset:final_control m109_valid_pipe_reset:terms_control \
                  divider_gates:valid1_control divider_gates:gate2_control \
                  divider_gates:valid_reset_control divider_gates:solver_reset_control \
                  $(BANK_CONTROLS)
FORMAL_SBY      = nice -n 10 sby -f

.PHONY: mutant-proofs mutant-proofs-bad bank-proofs bank-proofs-bad formal-generated

formal-generated:
	python3 formal/generate.py --rtl rtl --out $(FORMAL_DIR)/generated

mutant-proofs: formal-generated
	@for run in $(FORMAL_PROOFS); do \
	    name=$${run%%:*}; task=$${run##*:}; \
	    $(FORMAL_SBY) -d $(FORMAL_DIR)/$${name}_$${task} formal/$${name}.sby $${task} \
	        > $(FORMAL_DIR)/$${name}_$${task}.log 2>&1 \
	        || { echo "mutant-proofs: $$name $$task did not pass, see $(FORMAL_DIR)/$${name}_$${task}.log"; exit 1; }; \
	    grep -h 'summary: Elapsed clock time\|DONE' $(FORMAL_DIR)/$${name}_$${task}.log; \
	done
	@echo "mutant-proofs: every proof passed"

mutant-proofs-bad: formal-generated
	@for run in $(FORMAL_CONTROLS); do \
	    name=$${run%%:*}; task=$${run##*:}; \
	    $(FORMAL_SBY) -d $(FORMAL_DIR)/$${name}_$${task} formal/$${name}.sby $${task} \
	        > $(FORMAL_DIR)/$${name}_$${task}.log 2>&1 \
	        || { echo "mutant-proofs-bad: $$name $$task did not fail, see $(FORMAL_DIR)/$${name}_$${task}.log"; exit 1; }; \
	    grep -h 'failed assertion\|DONE' $(FORMAL_DIR)/$${name}_$${task}.log; \
	done
	@echo "mutant-proofs-bad: every control failed"

# The rotating bank proofs alone, with the environment proof that the
# window_slicer task assumes. The proofs took 48 minutes and the controls 24.
bank-proofs:
	$(MAKE) mutant-proofs FORMAL_PROOFS="live_environment:proof $(BANK_PROOFS)"

bank-proofs-bad:
	$(MAKE) mutant-proofs-bad FORMAL_CONTROLS="live_environment:control $(BANK_CONTROLS)"
