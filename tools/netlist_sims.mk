FLOW_DIR ?= build/flow
SIM_DB ?= $(FLOW_DIR)/6_final.odb
NSIM_DIR ?= build/nsim
NSIM_SEED ?= 1
NSIM_THREADS = 3
STDCELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_SRAM_MODELS = +define+FUNCTIONAL $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

NSIM_PNR = nice laypnr -threads $(NSIM_THREADS) -no_splash -exit
NSIM_SIM = nice poppy sim --threads $(NSIM_THREADS) --build-threads $(NSIM_THREADS)

# TAP and four-state simulations on a layout's netlist
# Each writes its netlist from SIM_DB, with one register pin tied high where a
# fault is named, builds the cells' models from the kit's typical Liberty and
# runs its bench. The four-state bench takes the kit's functional SRAM model,
# whose read data stays unknown until a read, in place of the stand-in.
# The -bad targets pass only if the bench fails for the fault's reason.
TAP_SIM_FAULT ?=
XPROP_SIM_FAULT ?=
TAP_BAD_FAULT = u_jtag_tap.idcode_shift_q[31]:D
XPROP_BAD_FAULT = u_packetizer.word_q[0]:RESET_B
NSIM_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# four-state resets
# Yosys writes a register's asynchronous reset as an if, which takes an
# unknown reset for an inactive one. The benches' models turn that case into
# an unknown state, so that a reset that is itself unknown is seen.
NSIM_RESET_X = s/if \((_[0-9]+_)\) (\w+) (<?=) (1'[bh][01]);/if (\1 !== 1'b0) \2 \3 \1 === 1'b1 ? \4 : 1'bx;/
NSIM_RESET_CELLS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dllrq_1

# run directory, bench, fault, models of the memories
define netlist_sim
	rm -rf $(NSIM_DIR)/$(1) && mkdir -p $(NSIM_DIR)/$(1)
	FLOW_DIR=$(FLOW_DIR) SIM_DB=$(SIM_DB) SIM_NETLIST=$(NSIM_DIR)/$(1)/netlist.v SIM_FAULT='$(3)' \
	  $(NSIM_PNR) scripts/sim_netlist.tcl > $(NSIM_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(NSIM_DIR)/$(1)/netlist.log; exit 1; }
	@grep -E '^sim_netlist:' $(NSIM_DIR)/$(1)/netlist.log || true
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIB); \
	  read_liberty -ignore_miss_func -ignore_miss_dir $(IO_LIB); write_verilog -noattr $(NSIM_DIR)/$(1)/liberty_cells.v" \
	  > $(NSIM_DIR)/$(1)/cells.log 2>&1 || { tail -20 $(NSIM_DIR)/$(1)/cells.log; exit 1; }
	sed -E "$(NSIM_RESET_X)" $(NSIM_DIR)/$(1)/liberty_cells.v > $(NSIM_DIR)/$(1)/cells.v
	@for cell in $(NSIM_RESET_CELLS); do \
	  sed -n "/^module $$cell(/,/^endmodule/p" $(NSIM_DIR)/$(1)/cells.v | grep -q "=== 1'b1 ?" \
	  || { echo "netlist_sims: the reset of $$cell was not made four-state"; exit 1; }; \
	done
	printf '%s\n' $(NSIM_DIR)/$(1)/cells.v scripts/sg13g2_slgcp_1.v $(4) $(NSIM_DIR)/$(1)/netlist.v \
	  scripts/$(2).sv > $(NSIM_DIR)/$(1)/files.f
	$(NSIM_SIM) -f $(NSIM_DIR)/$(1)/files.f --top $(2) --seed $(NSIM_SEED) > $(NSIM_DIR)/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(tap_sim|xprop_sim)|ERROR|rror' $(NSIM_DIR)/$(1)/sim.log | grep -v ': ok ' | head -40; \
	  [ $$status -eq 0 ] && grep -qE '^(tap_sim|xprop_sim): PASS' $(NSIM_DIR)/$(1)/sim.log
endef

.PHONY: tap-sim tap-sim-bad xprop-sim xprop-sim-bad

tap-sim: $(SIM_DB)
	$(call netlist_sim,tap$(if $(TAP_SIM_FAULT),_bad),tap_sim_tb,$(TAP_SIM_FAULT),scripts/sram_stub.v)

tap-sim-bad: $(SIM_DB)
	! $(NSIM_SELF) tap-sim TAP_SIM_FAULT='$(TAP_BAD_FAULT)'
	grep -q 'tap_sim: FAIL idcode_after_reset: read 94c44001' $(NSIM_DIR)/tap_bad/sim.log

xprop-sim: $(SIM_DB)
	$(call netlist_sim,xprop$(if $(XPROP_SIM_FAULT),_bad),xprop_tb,$(XPROP_SIM_FAULT),$(XPROP_SRAM_MODELS))

xprop-sim-bad: $(SIM_DB)
	! $(NSIM_SELF) xprop-sim XPROP_SIM_FAULT='$(XPROP_BAD_FAULT)'
	grep -q 'xprop_sim: out_valid unknown' $(NSIM_DIR)/xprop_bad/sim.log
