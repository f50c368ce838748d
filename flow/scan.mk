# -----------------------------------------------------------------------------
# scan.mk : scan stitching, shift test and four-state reset test
# -----------------------------------------------------------------------------

# Under the back end's folder (BACK, by default the build folder), so that
# a back end run into another folder stitches its own clock tree.
BACK         ?= $(BUILD)
SCAN         ?= $(BACK)/scan
SCAN_STAMPS   = $(SCAN)/stamps
# Chains are stitched on the clock tree's database, so that they can
# follow its leaf nets.
SCAN_INPUT   ?= $(BACK)/6_1_cts.odb
SCAN_DB       = $(SCAN)/$(TOP)_stitched.odb
SCAN_CHAINS   = $(SCAN)/chains.txt
SCAN_ORDER    = $(SCAN)/chain_order.txt
SCAN_NETLIST  = $(SCAN)/$(TOP)_stitched.v
SCAN_CHECK   ?= $(SCAN_DB)
# the shift simulations run beside the sign-off command in make signoff
SIM_THREADS  ?= 4

SHIFT_SIM      = $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
                 --order $(SCAN_ORDER) --threads $(SIM_THREADS)
FOUR_STATE_SIM = $(PYTHON) scripts/four_state_sim.py --netlist $(NETLIST)

.PHONY: scan-stitch scan-check scan-shift scan-shift-final four-state scan-selftest

# =============================================================================
# Stitching
# =============================================================================

scan-stitch: $(SCAN_DB)

$(SCAN_STAMPS)/stitch: $(SCAN_INPUT) FORCE
	$(STAMP) $@ flow/scan_stitch.py $(SCAN_INPUT)

# The chain report, chain order and netlist are written with the database.
$(SCAN_DB): $(SCAN_STAMPS)/stitch
	@mkdir -p $(SCAN)
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -python flow/scan_stitch.py \
	    $(SCAN_INPUT) $@ --report $(SCAN_CHAINS) --order $(SCAN_ORDER) --verilog $(SCAN_NETLIST) \
	    $(if $(wildcard $(NETLIST)),--netlist $(NETLIST)) 2>&1 | tee $(SCAN)/stitch.log

# Traces the chains of a later database, after repair or the clock tree
scan-check: $(SCAN_DB)
	$(OPENROAD) -no_init -no_splash -exit -python flow/scan_stitch.py $(SCAN_CHECK) --check $(SCAN_CHAINS) \
	    2>&1 | tee $(SCAN)/check.log | tail -2

# =============================================================================
# Simulations
# =============================================================================

scan-shift: $(SCAN)/shift/passed

$(SCAN)/shift/passed: $(SCAN_DB) scripts/scan_shift_sim.py tb/scan/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(SHIFT_SIM) --work $(@D) | tee $(@D)/summary.txt
	touch $@

# the same test on the netlist of the sign-off database
scan-shift-final: $(SCAN)/shift_final/passed

$(SCAN)/shift_final/passed: $(BACK)/eco.odb $(SCAN_DB) scripts/scan_shift_sim.py tb/scan/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(BACK)/eco.v --chains $(SCAN_CHAINS) --order $(SCAN_ORDER) \
	    --threads $(SIM_THREADS) --work $(@D) | tee $(@D)/summary.txt
	touch $@

four-state: $(SCAN)/four_state/passed

$(SCAN)/four_state/passed: $(NETLIST) scripts/four_state_sim.py tb/scan/four_state_tb.sv
	@mkdir -p $(@D)
	$(FOUR_STATE_SIM) --work $(@D) | tee $(@D)/summary.txt
	touch $@

# -----------------------------------------------------------------------------
# Broken copies, each of which must fail for its own reason
# -----------------------------------------------------------------------------

scan-selftest: $(SCAN)/selftest/passed

$(SCAN)/selftest/passed: $(SCAN_DB) $(NETLIST) scripts/scan_shift_sim.py scripts/four_state_sim.py \
                         tb/scan/scan_shift_tb.sv tb/scan/four_state_tb.sv
	@mkdir -p $(@D)
	if $(SHIFT_SIM) --work $(@D)/cut --break cut --break-chain 3 --break-position 40 > $(@D)/cut.txt; then \
	    echo "scan-selftest: a cut chain passed"; exit 1; fi
	grep -q "^  chain  3 .* errors from cycle" $(@D)/cut.txt
	if $(SHIFT_SIM) --work $(@D)/swap --break swap --break-chain 16 --break-position 20 > $(@D)/swap.txt; then \
	    echo "scan-selftest: two swapped flops passed"; exit 1; fi
	grep -q "^  load mismatch: chain 16 position 2[01] " $(@D)/swap.txt
	if $(FOUR_STATE_SIM) --work $(@D)/hold --break-flop 'pix_valid\$$' > $(@D)/hold.txt; then \
	    echo "scan-selftest: a pix_valid flop without reset passed"; exit 1; fi
	grep -q "^  unknown pix_valid " $(@D)/hold.txt
	touch $@
