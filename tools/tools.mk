SYNTH_THREADS = 8
PNR_THREADS = 8
EQUIV_THREADS = 8
EQUIV_WALL_S = 1800

SYNTH = nice gatesyn
PNR = nice laypnr -threads $(PNR_THREADS) -no_splash -exit
EQCHECK = nice eqcheck

# synthesis
# gatesyn runs its Tcl script from the repository root and reads the design from the environment
define run_synth
	RTL_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) FLOW_DIR=$(FLOW_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/synth.tcl
endef

# place and route
define run_pnr
	FLOW_DIR=$(FLOW_DIR) FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) SDC_FILE=$(abspath $(SDC)) \
	  $(PNR) $(3)
endef

# equivalence
define run_equiv
	cd $(1) && $(EQCHECK) --config job.yaml
endef

# cells by unit
define run_unit_counts
	UNIT_COUNTS=1 RTL_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) FLOW_DIR=$(FLOW_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/synth.tcl
endef

# tools that the flow and its checks need on the machine
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy verilator openroad klayout signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"
.PHONY: tools-present

# simulation
SIM_THREADS = 8
SIM = nice poppy

# scan shift test: file list, seed
define run_scan_shift
	$(SIM) sim --threads $(SIM_THREADS) -f $(1) --top scan_shift_tb --seed $(2)
endef

# sign-off
SIGNOFF_THREADS = 8
SIGNOFF = nice signoff
