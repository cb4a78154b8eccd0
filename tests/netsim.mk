NETSIM_WORK := build/netsim
NETSIM_DB ?= build/str_channel/placed.odb
NETSIM_DEFAULT := $(NETSIM_WORK)/placed.v
NETSIM_NETLIST ?= $(NETSIM_DEFAULT)
NETSIM_CHAINS ?= build/str_channel/scan_chains.txt
NETSIM_SOURCE = $(if $(filter $(NETSIM_DEFAULT),$(NETSIM_NETLIST)),netsim-netlist)
NETSIM_RUN = python3 -u tests/netsim
NETSIM_FAULTS := $(NETSIM_WORK)/fault

.PHONY: netsim netsim-netlist scan-shift four-state clock-phase \
	scan-shift-fault four-state-fault clock-phase-fault

netsim: scan-shift four-state clock-phase scan-shift-fault four-state-fault clock-phase-fault

# written again on every run, since it takes a second
netsim-netlist:
	@mkdir -p $(NETSIM_WORK)
	@NETSIM_DB=$(NETSIM_DB) NETSIM_VERILOG=$(NETSIM_DEFAULT) openroad -no_init -exit tests/netsim/write_netlist.tcl \
		> $(NETSIM_WORK)/write_netlist.log 2>&1 && test -s $(NETSIM_DEFAULT) || \
		{ tail -n 20 $(NETSIM_WORK)/write_netlist.log; echo "no netlist from $(NETSIM_DB)"; rm -f $(NETSIM_DEFAULT); exit 1; }
	@echo "$(NETSIM_DEFAULT) written from $(NETSIM_DB)"

scan-shift: $(NETSIM_SOURCE)
	@$(NETSIM_RUN)/scan_shift.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) --work $(NETSIM_WORK)/scan_shift

four-state: $(NETSIM_SOURCE)
	@$(NETSIM_RUN)/four_state.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/four_state

clock-phase: $(NETSIM_SOURCE)
	@$(NETSIM_RUN)/clock_phase.py --netlist $(NETSIM_NETLIST) --work $(NETSIM_WORK)/clock_phase

# each check must fail on a damaged copy, and on the damage itself
scan-shift-fault: $(NETSIM_SOURCE)
	@mkdir -p $(NETSIM_FAULTS)
	@$(NETSIM_RUN)/damage.py --fault scan-invert --chain 5 --netlist $(NETSIM_NETLIST) --out $(NETSIM_FAULTS)/scan_invert.v
	@if $(NETSIM_RUN)/scan_shift.py --netlist $(NETSIM_FAULTS)/scan_invert.v --chains $(NETSIM_CHAINS) \
		--work $(NETSIM_FAULTS)/scan_shift > $(NETSIM_FAULTS)/scan_shift.log 2>&1; then \
		echo "scan shift passed a chain with an inverted link"; exit 1; fi
	@grep -q "^FAIL  shift chain  5:" $(NETSIM_FAULTS)/scan_shift.log || \
		{ echo "scan shift failed, but not on chain 5"; exit 1; }
	@grep "^FAIL" $(NETSIM_FAULTS)/scan_shift.log
	@echo "scan shift failed on the inverted link, as it should"

four-state-fault: $(NETSIM_SOURCE)
	@mkdir -p $(NETSIM_FAULTS)
	@$(NETSIM_RUN)/damage.py --fault eq-valid-reset --netlist $(NETSIM_NETLIST) --out $(NETSIM_FAULTS)/eq_valid_reset.v
	@if $(NETSIM_RUN)/four_state.py --netlist $(NETSIM_FAULTS)/eq_valid_reset.v \
		--work $(NETSIM_FAULTS)/four_state > $(NETSIM_FAULTS)/four_state.log 2>&1; then \
		echo "four-state passed an eq_valid register without reset"; exit 1; fi
	@grep -q "^FAIL .*eq_valid unknown" $(NETSIM_FAULTS)/four_state.log || \
		{ echo "four-state failed, but not on eq_valid"; exit 1; }
	@grep "^FAIL" $(NETSIM_FAULTS)/four_state.log
	@echo "four-state failed on the eq_valid register without reset, as it should"

clock-phase-fault: $(NETSIM_SOURCE)
	@mkdir -p $(NETSIM_FAULTS)
	@$(NETSIM_RUN)/damage.py --fault half-divider-reset --netlist $(NETSIM_NETLIST) --out $(NETSIM_FAULTS)/half_divider_reset.v
	@if $(NETSIM_RUN)/clock_phase.py --netlist $(NETSIM_FAULTS)/half_divider_reset.v \
		--work $(NETSIM_FAULTS)/clock_phase_divider > $(NETSIM_FAULTS)/clock_phase_divider.log 2>&1; then \
		echo "clock-phase passed a half divider without reset"; exit 1; fi
	@grep -q "^FAIL .*clk_half at u_half_buf" $(NETSIM_FAULTS)/clock_phase_divider.log || \
		{ echo "clock-phase failed, but not on clk_half"; exit 1; }
	@grep -m 3 "^FAIL" $(NETSIM_FAULTS)/clock_phase_divider.log
	@echo "clock-phase failed on the half divider without reset, as it should"
	@$(NETSIM_RUN)/damage.py --fault phy-phase-invert --netlist $(NETSIM_NETLIST) --out $(NETSIM_FAULTS)/phy_phase_invert.v
	@if $(NETSIM_RUN)/clock_phase.py --netlist $(NETSIM_FAULTS)/phy_phase_invert.v \
		--work $(NETSIM_FAULTS)/clock_phase_phy > $(NETSIM_FAULTS)/clock_phase_phy.log 2>&1; then \
		echo "clock-phase passed an inverted phy_phase register"; exit 1; fi
	@grep -q "^FAIL .*phy_phase" $(NETSIM_FAULTS)/clock_phase_phy.log || \
		{ echo "clock-phase failed, but not on phy_phase"; exit 1; }
	@grep -m 3 "^FAIL" $(NETSIM_FAULTS)/clock_phase_phy.log
	@echo "clock-phase failed on the inverted phy_phase register, as it should"
