# ==============================================================================
# scan_entry.mk: functional use of a netlist after a scan load
# ==============================================================================

.PHONY: scan-entry scan-entry-bad

SCAN_ENTRY_DIR   ?= build/scan_entry
SCAN_ENTRY_CASE  ?= $(ECO_SRC)/tests/cases/workload
SCAN_ENTRY_SEED  ?= 1
SCAN_ENTRY_SHORT ?= 6
SCAN_ENTRY_RUN    = bash tests/scan_entry/run.sh $(SCAN_ENTRY_NETLIST) $(SCAN_ENTRY_DIR) \
                    +seed=$(SCAN_ENTRY_SEED) +case=$(SCAN_ENTRY_CASE)

# The released netlist and the patched copy's workload case
SCAN_ENTRY_NETLIST ?= $(FINAL_DIR)/final.v

scan-entry scan-entry-bad: $(ECO_SRC)/applied

# Both resets at the specification's minimum lengths, the bench's defaults
scan-entry:
	@mkdir -p $(SCAN_ENTRY_DIR)
	$(SCAN_ENTRY_RUN) 2>&1 | tee $(SCAN_ENTRY_DIR)/scan_entry.log

# The running sums start to add two edges after rst_n rises, while the nine
# registers of their net change still hold what the scan load left for nine
# edges after the reset starts. A core reset of 6 cycles therefore lets that
# into the sums, and the outputs must differ from the model's.
scan-entry-bad:
	@mkdir -p $(SCAN_ENTRY_DIR)
	! $(SCAN_ENTRY_RUN) +core_reset=$(SCAN_ENTRY_SHORT) 2>&1 | tee $(SCAN_ENTRY_DIR)/scan_entry_bad.log
	grep -qE "^SCAN ENTRY FAIL: .*, [1-9][0-9]* of [0-9]+ beats wrong$$" $(SCAN_ENTRY_DIR)/scan_entry_bad.log
	@echo "scan-entry-bad: a core reset of $(SCAN_ENTRY_SHORT) cycles failed as it must"
