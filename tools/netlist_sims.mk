FLOW_DIR ?= build/flow
SIM_DB ?= $(FLOW_DIR)/6_final.odb
SIGNOFF_OUT ?= build/signoff/full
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
# Each writes its netlist from SIM_DB, with one pin tied where a fault is
# named, builds the cells' models from the kit's typical Liberty and runs its
# bench. The four-state bench takes the kit's functional SRAM model, whose
# read data stays unknown until a read, in place of the stand-in.
# The -bad targets pass only if the bench fails for the fault's reason.
# No target names SIM_DB as a prerequisite, so that a run on another layout
# never sets the flow off to rebuild it.
TAP_SIM_FAULT ?=
XPROP_SIM_FAULT ?=
XPROP_SIM_ARGS ?=
TAP_BAD_FAULT = u_jtag_tap.idcode_shift_q[31]:D
TAP_LANE_CLOCK_FAULT = u_lane_clock_mux.u_cell:S:0
XPROP_BAD_FAULT = u_packetizer.word_q[0]:RESET_B
XPROP_TRAFFIC_FAULT = u_dp_ctrl.trained_q:RESET_B
NSIM_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# four-state resets
# Yosys writes a register's asynchronous reset as an if, which takes an
# unknown reset for an inactive one. The benches' models turn that case into
# an unknown state, so that a reset that is itself unknown is seen.
NSIM_RESET_X = s/if \((_[0-9]+_)\) (\w+) (<?=) (1'[bh][01]);/if (\1 !== 1'b0) \2 \3 \1 === 1'b1 ? \4 : 1'bx;/
NSIM_RESET_CELLS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dllrq_1

# run directory, bench, fault, models of the memories, simulator arguments
define netlist_sim
	@test -f $(SIM_DB) || { echo "netlist_sims: no layout $(SIM_DB)"; exit 1; }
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
	$(NSIM_SIM) -f $(NSIM_DIR)/$(1)/files.f --top $(2) --seed $(NSIM_SEED) $(5) > $(NSIM_DIR)/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(tap_sim|xprop_sim)|ERROR|rror' $(NSIM_DIR)/$(1)/sim.log | grep -v ': ok ' | head -40; \
	  [ $$status -eq 0 ] && grep -qE '^(tap_sim|xprop_sim): PASS' $(NSIM_DIR)/$(1)/sim.log
endef

.PHONY: tap-sim tap-sim-bad tap-lane-clock-bad xprop-sim xprop-sim-bad xprop-traffic-bad xprop-tck-sim \
  xprop-tck-sim-bad

tap-sim:
	$(call netlist_sim,tap$(if $(TAP_SIM_FAULT),_bad),tap_sim_tb,$(TAP_SIM_FAULT),scripts/sram_stub.v)

tap-sim-bad:
	! $(NSIM_SELF) tap-sim TAP_SIM_FAULT='$(TAP_BAD_FAULT)'
	grep -q 'tap_sim: FAIL idcode_after_reset: read 94c44001' $(NSIM_DIR)/tap_bad/sim.log

tap-lane-clock-bad:
	! $(NSIM_SELF) tap-sim TAP_SIM_FAULT='$(TAP_LANE_CLOCK_FAULT)'
	grep -q 'tap_sim: FAIL lane_clock_test_mode: lane_clk stopped: strobe counter 0,' $(NSIM_DIR)/tap_bad/sim.log

# The four-state bench runs idle, then configures over SPI, trains the lanes
# and takes eight blocks. xprop-tck-sim runs TCK from power-up through rst_n.
xprop-sim:
	$(call netlist_sim,xprop$(if $(XPROP_SIM_ARGS),_tck)$(if $(XPROP_SIM_FAULT),_bad),xprop_tb,$(XPROP_SIM_FAULT),$(XPROP_SRAM_MODELS),$(XPROP_SIM_ARGS))

xprop-sim-bad:
	! $(NSIM_SELF) xprop-sim XPROP_SIM_FAULT='$(XPROP_BAD_FAULT)'
	grep -q 'xprop_sim: out_valid unknown' $(NSIM_DIR)/xprop_bad/sim.log

xprop-traffic-bad:
	! $(NSIM_SELF) xprop-sim XPROP_SIM_FAULT='$(XPROP_TRAFFIC_FAULT)'
	grep -q 'xprop_sim: spi_miso unknown in .* in configuration' $(NSIM_DIR)/xprop_bad/sim.log
	! grep -q 'xprop_sim: out_valid unknown' $(NSIM_DIR)/xprop_bad/sim.log

xprop-tck-sim:
	$(NSIM_SELF) xprop-sim XPROP_SIM_ARGS=+tck_running=1
	grep -q 'xprop_sim: power-up with TCK running' $(NSIM_DIR)/xprop_tck/sim.log

xprop-tck-sim-bad:
	! $(NSIM_SELF) xprop-sim XPROP_SIM_ARGS=+tck_running=1 XPROP_SIM_FAULT='$(XPROP_BAD_FAULT)'
	grep -q 'xprop_sim: out_valid unknown' $(NSIM_DIR)/xprop_tck_bad/sim.log

# TAP, scan shift and four-state runs with the kit's cell models
# The kit's Verilog models replace the Liberty ones, with zero delay, or for
# the TAP and scan shift benches with the delays of the final layout at one
# corner. Each corner's SDF is written
# from SIM_DB with the corner's Liberty and the sign-off parasitics in
# SIGNOFF_OUT. A timing check that fires outside a window in which the bench
# holds the domains in reset fails the run. The TAP bench then takes its early
# sample 3.9 ns after the TCK edge, still before the next clk edge, and its SDF
# leaves out the timing checks of the synchronizers' first stages.
KIT_REFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS = $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REFS)/sg13g2_io/verilog/sg13g2_io.v
BOND_PAD_MODEL = scripts/bondpad_70x70.v
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB = $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
SDF_LIBS_slow = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_SRAM_LIB)_slow_1p08V_125C.lib
SDF_LIBS_fast = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_SRAM_LIB)_fast_1p32V_m55C.lib
SDF_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SDF_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
KIT_SIM_ARGS = +neg_tchk
KIT_EARLY_NS = 3.9
KIT_SIM_FAULT ?=
KIT_SCAN_CUT ?=
KIT_SIM_WINDOWS ?= held from
KIT_HOLD_FAULT ?=
KIT_SDF_FAULT ?=
PYTHON_EXE ?= python3

# timing checks outside the bench's held windows
# A line of the bench 'held from A to B ps' opens a window, and every timing
# check whose tick lies in none of them counts against the run.
define kit_violations
	awk '/^(tap_sim|scan_shift): $(KIT_SIM_WINDOWS) [0-9]+ to [0-9]+ ps/ { from[n] = $$4; to[n++] = $$6; next } \
	  /timing check .* failed/ { tick = $$0; sub(/.* at tick /, "", tick); sub(/[^0-9].*/, "", tick); \
	    ticks[m] = tick + 0; lines[m++] = $$0 } \
	  END { for (i = 0; i < m; i++) { inside = 0; \
	      for (j = 0; j < n; j++) { if (ticks[i] >= from[j] + 0 && ticks[i] <= to[j] + 0) inside = 1 } \
	      if (!inside && outside++ < 5) print lines[i] } \
	    printf "kit_sim: %d timing checks fired, %d inside %d held windows, %d outside\n", m, m - outside, n, outside; \
	    exit (outside > 0) }' $(1)
endef

# netlist writers: run directory, corner
kit_netlist_tap_sim_tb = FLOW_DIR=$(FLOW_DIR) SIM_DB=$(SIM_DB) SIM_NETLIST=$(NSIM_DIR)/$(1)/netlist.v \
  SIM_FAULT='$(KIT_SIM_FAULT)' SIM_SDF=$(filter-out none,$(2)) $(NSIM_PNR) scripts/sim_netlist.tcl
kit_netlist_xprop_tb = $(kit_netlist_tap_sim_tb)
kit_netlist_scan_shift_tb = FLOW_DIR=$(FLOW_DIR) SCAN_DB=$(SIM_DB) SCAN_SIM_DIR=$(NSIM_DIR)/$(1) \
  SCAN_CUT=$(KIT_SCAN_CUT) SCAN_SDF=$(filter-out none,$(2)) SCAN_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt \
  $(NSIM_PNR) scripts/scan_netlist.tcl

# memories: the stand-in, and for the four-state bench the kit's functional model
kit_memories = $(if $(filter xprop_tb,$(1)),$(XPROP_SRAM_MODELS),scripts/sram_stub.v)

# untimed synchronizer first stages
# Poppy has no option that turns timing checks off by instance, so the SDF that
# the bench annotates leaves out the TIMINGCHECK entries of the first stages.
# Their checks then keep the kit models' zero limits, which never fire, while
# their delays stay annotated. The first stages are traced in the router from
# the synchronizer sources that KIT_SYNC_CONFIG lists, and a name there that
# matches no register or input stops the run.
KIT_SYNC_CONFIG ?= signoff/lemgo_daq.toml
kit_untimed_tap_sim_tb = yes
kit_sdf = $(NSIM_DIR)/$(1)/$(3)$(if $(kit_untimed_$(2)),_untimed).sdf

# run directory
define kit_sync_stages
	$(PYTHON_EXE) scripts/sync_sources.py $(KIT_SYNC_CONFIG) > $(NSIM_DIR)/$(1)/sync_sources.txt
	FLOW_DIR=$(FLOW_DIR) SIM_DB=$(SIM_DB) SYNC_SOURCES=$(NSIM_DIR)/$(1)/sync_sources.txt \
	  SYNC_STAGES=$(NSIM_DIR)/$(1)/sync_stages.txt $(NSIM_PNR) scripts/sync_stages.tcl > $(NSIM_DIR)/$(1)/sync_stages.log 2>&1 \
	  || { grep -E '^sync_stages:|rror' $(NSIM_DIR)/$(1)/sync_stages.log | tail -5; exit 1; }
	@grep -E '^sync_stages:' $(NSIM_DIR)/$(1)/sync_stages.log
endef

# run directory, corner
# KIT_HOLD_FAULT, as REGISTER:PIN:NS, sets that pin's hold limit before the
# first stages are untimed, for the bad-input test.
define kit_untime
	$(call kit_sync_stages,$(1))
	$(if $(KIT_HOLD_FAULT),$(PYTHON_EXE) scripts/bad_inputs.py sdf $(NSIM_DIR)/$(1)/$(2).sdf $(NSIM_DIR)/$(1)/$(2)_hold.sdf \
	  --instance '$(word 1,$(subst :, ,$(KIT_HOLD_FAULT)))' --pin $(word 2,$(subst :, ,$(KIT_HOLD_FAULT))) \
	  --hold $(word 3,$(subst :, ,$(KIT_HOLD_FAULT))) && mv $(NSIM_DIR)/$(1)/$(2)_hold.sdf $(NSIM_DIR)/$(1)/$(2).sdf)
	$(PYTHON_EXE) scripts/sdf_untimed.py $(NSIM_DIR)/$(1)/$(2).sdf $(NSIM_DIR)/$(1)/sync_stages.txt \
	  $(NSIM_DIR)/$(1)/$(2)_untimed.sdf
endef

# SDF entries left unapplied
# Every entry that the simulator leaves unapplied must be a wire to an antenna
# diode or bond pad that the netlist leaves out, as write_sdf.tcl lists them.
# Poppy gives only their count, which a second line or another wording would
# leave unread, and that fails the run.
# run directory, annotated SDF, corner
define kit_unapplied
	@lines=$$(grep -c 'not applied' $(NSIM_DIR)/$(1)/sim.log); \
	  count=$$(sed -nE 's/^poppy: warning: .*: ([0-9]+) entr(y was|ies were) not applied$$/\1/p' $(NSIM_DIR)/$(1)/sim.log); \
	  [ "$$lines" -eq "$$(printf '%s' "$$count" | grep -c .)" ] \
	  || { echo "kit_sim: unread line on unapplied SDF entries in $(NSIM_DIR)/$(1)/sim.log"; exit 1; }; \
	  $(PYTHON_EXE) scripts/sdf_unapplied.py $(2) $(NSIM_DIR)/$(1)/netlist.v $(NSIM_DIR)/$(1)/$(3)_cells.txt \
	    --unapplied $${count:-0}
endef

# SDF, for a bad-input test: KIT_SDF_FAULT is a sed substitution that must change one line
define kit_sdf_fault
	sed -E '$(KIT_SDF_FAULT)' $(1) > $(1).fault
	test "$$(diff $(1) $(1).fault | grep -c '^>')" -eq 1 \
	  || { echo "kit_sim: KIT_SDF_FAULT must change one line of $(1)"; exit 1; }
	mv $(1).fault $(1)
endef

# run directory, bench, corner or none
define kit_sim
	@test -f $(SIM_DB) || { echo "netlist_sims: no layout $(SIM_DB)"; exit 1; }
	rm -rf $(NSIM_DIR)/$(1) && mkdir -p $(NSIM_DIR)/$(1)
	$(call kit_netlist_$(2),$(1),$(3)) > $(NSIM_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(NSIM_DIR)/$(1)/netlist.log; exit 1; }
	@grep -E '^(sim|scan)_netlist:' $(NSIM_DIR)/$(1)/netlist.log || true
	if [ $(3) != none ]; then \
	  FLOW_DIR=$(FLOW_DIR) SIM_DB=$(SIM_DB) SDF_LIBS='$(SDF_LIBS_$(3))' SDF_SPEF=$(SDF_SPEF_$(3)) \
	    SDF_OUT=$(NSIM_DIR)/$(1)/$(3).sdf SDF_CELLS=$(NSIM_DIR)/$(1)/$(3)_cells.txt $(NSIM_PNR) scripts/write_sdf.tcl \
	    > $(NSIM_DIR)/$(1)/sdf.log 2>&1 || { tail -20 $(NSIM_DIR)/$(1)/sdf.log; exit 1; }; \
	  grep -E '^write_sdf:|unannotated drivers|have no parasitics' $(NSIM_DIR)/$(1)/sdf.log; \
	fi
	$(if $(KIT_SDF_FAULT),$(call kit_sdf_fault,$(NSIM_DIR)/$(1)/$(3).sdf))
	$(if $(and $(filter-out none,$(3)),$(kit_untimed_$(2))),$(call kit_untime,$(1),$(3)))
	printf '%s\n' +incdir+$(NSIM_DIR)/$(1) $(KIT_CELL_MODELS) $(BOND_PAD_MODEL) $(call kit_memories,$(2)) $(NSIM_DIR)/$(1)/netlist.v \
	  scripts/$(2).sv > $(NSIM_DIR)/$(1)/files.f
	$(NSIM_SIM) -f $(NSIM_DIR)/$(1)/files.f --top $(2) --seed $(NSIM_SEED) $(KIT_SIM_ARGS) \
	  $(if $(filter-out none,$(3)),+sdf=$(call kit_sdf,$(1),$(2),$(3)) $(if $(filter tap_sim_tb,$(2)),+early_ns=$(KIT_EARLY_NS))) \
	  > $(NSIM_DIR)/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(tap_sim|scan_shift|xprop_sim)|^poppy|ERROR' $(NSIM_DIR)/$(1)/sim.log | grep -vE ': (ok|held|block) ' \
	  | head -20; [ $$status -eq 0 ] && grep -qE '^(tap_sim|scan_shift|xprop_sim): PASS' $(NSIM_DIR)/$(1)/sim.log
	$(if $(filter-out none,$(3)),$(call kit_unapplied,$(1),$(call kit_sdf,$(1),$(2),$(3)),$(3)))
	$(call kit_violations,$(NSIM_DIR)/$(1)/sim.log)
endef

KIT_CORNERS = none slow fast
KIT_TAP_TARGETS = $(addprefix tap-sim-kit-,$(KIT_CORNERS))
KIT_SCAN_TARGETS = $(addprefix scan-shift-kit-,$(KIT_CORNERS))

.PHONY: $(KIT_TAP_TARGETS) $(KIT_SCAN_TARGETS) tap-sim-kit-bad scan-shift-kit-cut kit-violations-bad xprop-sim-kit \
  xprop-sim-kit-bad sync-stages sync-names-bad kit-sync-bad kit-unapplied-bad

$(KIT_TAP_TARGETS): tap-sim-kit-%:
	$(call kit_sim,tap_kit_$*$(if $(KIT_SIM_FAULT),_bad)$(if $(filter-out held from,$(KIT_SIM_WINDOWS)),_nowindows)$(if $(KIT_HOLD_FAULT),_hold)$(if $(KIT_SDF_FAULT),_unapplied),tap_sim_tb,$*)

$(KIT_SCAN_TARGETS): scan-shift-kit-%:
	$(call kit_sim,scan_kit_$*$(if $(KIT_SCAN_CUT),_cut),scan_shift_tb,$*)

# the four-state bench with the kit's models, without delay
xprop-sim-kit:
	$(call kit_sim,xprop_kit$(if $(KIT_SIM_FAULT),_bad),xprop_tb,none)

xprop-sim-kit-bad:
	! $(NSIM_SELF) xprop-sim-kit KIT_SIM_FAULT='$(XPROP_TRAFFIC_FAULT)'
	grep -q 'xprop_sim: spi_miso unknown in .* in configuration' $(NSIM_DIR)/xprop_kit_bad/sim.log

tap-sim-kit-bad:
	! $(NSIM_SELF) tap-sim-kit-slow KIT_SIM_FAULT='$(TAP_BAD_FAULT)'
	grep -q 'tap_sim: FAIL idcode_after_reset: read 94c44001' $(NSIM_DIR)/tap_kit_slow_bad/sim.log

scan-shift-kit-cut:
	! $(NSIM_SELF) scan-shift-kit-slow KIT_SCAN_CUT=2
	grep -q 'chain 2 does not shift' $(NSIM_DIR)/scan_kit_slow_cut/sim.log

# the same slow run with no held window, whose power-up timing checks must then fail it
kit-violations-bad:
	! $(NSIM_SELF) tap-sim-kit-slow KIT_SIM_WINDOWS='no window' | tee $(NSIM_DIR)/kit_violations_bad.log
	grep -q '^tap_sim: PASS' $(NSIM_DIR)/tap_kit_slow_nowindows/sim.log
	grep -qE '^kit_sim: [1-9][0-9]* timing checks fired, 0 inside 0 held windows' $(NSIM_DIR)/kit_violations_bad.log

# the synchronizer first stages alone, in KIT_SYNC_DIR
KIT_SYNC_DIR ?= sync_stages
sync-stages:
	@test -f $(SIM_DB) || { echo "netlist_sims: no layout $(SIM_DB)"; exit 1; }
	rm -rf $(NSIM_DIR)/$(KIT_SYNC_DIR) && mkdir -p $(NSIM_DIR)/$(KIT_SYNC_DIR)
	$(call kit_sync_stages,$(KIT_SYNC_DIR))

# the sign-off configuration with one synchronizer source renamed to no register
KIT_SYNC_BAD_CONFIG = $(NSIM_DIR)/sync_names_bad.toml
sync-names-bad:
	mkdir -p $(NSIM_DIR)
	sed 's/"u_lane_ctrl.held_q\*"/"u_lane_ctrl.hold_q*"/' $(KIT_SYNC_CONFIG) > $(KIT_SYNC_BAD_CONFIG)
	! cmp -s $(KIT_SYNC_CONFIG) $(KIT_SYNC_BAD_CONFIG)
	! $(NSIM_SELF) sync-stages KIT_SYNC_CONFIG=$(KIT_SYNC_BAD_CONFIG) KIT_SYNC_DIR=sync_names_bad
	grep -q 'sync_stages: u_lane_ctrl.hold_q\* of crossing entry 4 matches no register or input' \
	  $(NSIM_DIR)/sync_names_bad/sync_stages.log

# the slow TAP run with a hold limit past the first stage's clock-to-output at
# the second stage of the SPI pin synchronizer, whose checks must stay on
KIT_HOLD_BAD_FAULT = u_spi_regs.u_pin_sync.stage2_q[1]:D:1.0
kit-sync-bad:
	! $(NSIM_SELF) tap-sim-kit-slow KIT_HOLD_FAULT='$(KIT_HOLD_BAD_FAULT)' | tee $(NSIM_DIR)/kit_sync_bad.log
	grep -q '^tap_sim: PASS' $(NSIM_DIR)/tap_kit_slow_hold/sim.log
	grep -qE '^kit_sim: [0-9]+ timing checks fired, [0-9]+ inside [0-9]+ held windows, [1-9][0-9]* outside' \
	  $(NSIM_DIR)/kit_sync_bad.log
	grep -q 'hold failed in tap_sim_tb.dut.u_spi_regs.u_pin_sync.stage2_q\[1\]' $(NSIM_DIR)/kit_sync_bad.log
	! grep -q 'failed in tap_sim_tb.dut.u_spi_regs.u_pin_sync.stage1_q' $(NSIM_DIR)/tap_kit_slow_hold/sim.log

# the slow TAP run with the wire from the clk pin to a pin that the clk pad has
# not, which only the simulator's count of unapplied entries shows
KIT_UNAPPLIED_BAD_FAULT = s/^( *\(INTERCONNECT clk u_pad_ring\\\.u_pad_clk)\.pad /\1.bond /
kit-unapplied-bad:
	! $(NSIM_SELF) tap-sim-kit-slow KIT_SDF_FAULT='$(KIT_UNAPPLIED_BAD_FAULT)' 2>&1 | tee $(NSIM_DIR)/kit_unapplied_bad.log
	grep -q '^tap_sim: PASS' $(NSIM_DIR)/tap_kit_slow_unapplied/sim.log
	grep -q '^sdf_unapplied: the simulator left 1 entries unapplied, 0 of them reach cells the netlist leaves out' \
	  $(NSIM_DIR)/kit_unapplied_bad.log
