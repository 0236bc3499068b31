# proofs of the argued survivors and the TAP probe ties
# Each proof builds a miter of two designs in Yosys, whose one output rises
# where they differ, and asks ABC whether that output can rise. A proof passes
# only where ABC proves it low, and each bad input passes only where ABC finds
# a counterexample. A time-out or no answer fails both.
PROOF_DIR ?= build/proofs
PROOF_TIMEOUT ?= 1200
PROOF_NETLIST ?= $(FLOW_DIR)/6_final.v
PROOF_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PROOF_CELLS = $(PROOF_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
PROOF_IO = $(PROOF_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib
PROOF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
PROVE = python3 scripts/proofs/prove.py --timeout $(PROOF_TIMEOUT) --memory-gb 10
MUTATE = python3 scripts/proofs/mutate.py
PROOF_CASES = tests/cases/proofs

# units
# The lane receiver and lane_ctrl take the cells that their RTL instantiates,
# with the Liberty functions and the clock gate's latch, and run on every edge
# of each clock.
RX_RTL = rtl/sync_2ff.sv rtl/clk_gate.sv rtl/delay_line.sv rtl/lane_fifo.sv rtl/lane_rx.sv
RX_CLOCKS = --liberty $(PROOF_CELLS) --verilog scripts/sg13g2_slgcp_1.v \
  --clock lane_clock --clock clk --reset-low lane_rst_n --reset-low rst_n --multiclock
CTRL_RTL = rtl/sync_2ff.sv rtl/clk_gate.sv rtl/lane_ctrl.sv
CTRL_CLOCKS = --verilog scripts/sg13g2_slgcp_1.v --clock lane_clock --reset-low lane_rst_n --multiclock
BANK_SHARED = $(foreach bank,0 1 2 3 4 5 6 7, \
  --connect '\g_mutant[$(bank)].u_sram_bank.u_macro.read_value=\g_original[$(bank)].u_sram_bank.u_macro.read_value')
RX_IDLE = --connect 'state=\u_miter.u_original.state_q' --connect 'result_valid=\u_miter.u_original.result_valid_q'
RX_PICK = $(foreach signal,cycle result_valid usable_found in_run run_start run_length, \
  --connect '$(signal)=\u_miter.u_original.$(signal)_q') \
  $(foreach copy,original mutant,$(foreach signal,best_start best_length, \
  --connect '$(copy)_$(signal)=\u_miter.u_$(copy).$(signal)_q'))

# case, expected verdict: the mutated unit in the case's folder
define mutant
	@mkdir -p $(PROOF_DIR)/$(1)
	$(MUTATE) $(PROOF_CASES)/$(1).txt $(PROOF_DIR)/$(1)/mutant.sv
endef

# case of a single receiver's property, with the RTL unit or a bad copy of it
define lane_property
	@mkdir -p $(PROOF_DIR)/$(1)
	$(if $(4),$(MUTATE) --keep-name $(PROOF_CASES)/$(4).txt $(PROOF_DIR)/$(1)/lane_rx.sv)
	$(PROVE) --name $(1) --out $(PROOF_DIR)/$(1) --harness scripts/proofs/$(2).sv --top $(2) --unit lane_rx \
	  --rtl $(filter-out $(if $(4),rtl/lane_rx.sv),$(RX_RTL)) $(if $(4),$(PROOF_DIR)/$(1)/lane_rx.sv) $(RX_CLOCKS) $(5) \
	  --expect $(3)
endef

# case, harness, expected verdict, internal signals, constraint
define lane_miter
	$(call mutant,$(1))
	$(PROVE) --name $(1)_$(2) --out $(PROOF_DIR)/$(1)_$(2) --harness scripts/proofs/lane_rx_miter_$(2).sv \
	  --top lane_rx_miter_$(2) --unit lane_rx --unit lane_rx_mutant --rtl $(RX_RTL) $(PROOF_DIR)/$(1)/mutant.sv \
	  --verilog scripts/proofs/lane_rx_miter.sv \
	  $(RX_CLOCKS) $(4) --constraint $(5) --expect $(3)
endef

PROOF_TARGETS = proof-mutant-103 proof-mutant-23 \
  proof-mutant-21 proof-mutant-25 proof-packetizer proof-packetizer-bad \
  proof-lane-done proof-lane-done-bad proof-mutant-6 proof-mutant-6-any-lanes proof-mutant-29 \
  proof-lane-idle proof-lane-idle-bad proof-mutant-13 proof-mutant-24-idle \
  proof-lane-cycle proof-lane-cycle-bad proof-mutant-18 proof-mutant-24-pick proof-mutant-18-shadow \
  proof-mutant-18-shadow-unset proof-mutant-18-state proof-mutant-24-state proof-mutant-109-state \
  proof-mutant-18-state-equal proof-mutant-18-state-2 proof-mutant-109-state-2 \
  proof-ties

.PHONY: proofs $(PROOF_TARGETS) proof-ties-caught

# chan_asm: mutant 103, and mutant 23, which the bench catches
proof-mutant-103 proof-mutant-23: proof-mutant-%:
	$(call mutant,mutant_$*)
	$(PROVE) --name mutant_$* --out $(PROOF_DIR)/mutant_$* --harness scripts/proofs/chan_asm_miter.sv --top chan_asm_miter \
	  --unit chan_asm --unit chan_asm_mutant --rtl rtl/chan_asm.sv $(PROOF_DIR)/mutant_$*/mutant.sv \
	  --clock clk --reset-low rst_n --expect $(if $(filter 103,$*),proved,counterexample)

# buf_mgr with the memory banks: mutant 21, and mutant 25, which the bench catches
proof-mutant-21 proof-mutant-25: proof-mutant-%:
	$(call mutant,mutant_$*)
	$(PROVE) --name mutant_$* --out $(PROOF_DIR)/mutant_$* --harness scripts/proofs/bank_miter.sv --top bank_miter \
	  --unit buf_mgr --unit buf_mgr_mutant --unit sram_bank --rtl rtl/buf_mgr.sv rtl/sram_bank.sv \
	  $(PROOF_DIR)/mutant_$*/mutant.sv --verilog scripts/proofs/sram_read_value.sv $(BANK_SHARED) --free u_macro.read_value \
	  --clock clk --reset-low rst_n --expect $(if $(filter 21,$*),proved,counterexample)

# the packetizer takes read_data only with read_data_valid, which mutant 21 assumes
proof-packetizer proof-packetizer-bad: proof-packetizer%:
	@mkdir -p $(PROOF_DIR)/packetizer$*
	$(if $*,$(MUTATE) --keep-name $(PROOF_CASES)/bad_packetizer.txt $(PROOF_DIR)/packetizer$*/packetizer.sv)
	$(PROVE) --name packetizer$* --out $(PROOF_DIR)/packetizer$* --harness scripts/proofs/packetizer_read_data.sv \
	  --top packetizer_read_data --unit packetizer --rtl $(if $*,$(PROOF_DIR)/packetizer$*/packetizer.sv,rtl/packetizer.sv) \
	  --clock clk --reset-low rst_n --expect $(if $*,counterexample,proved)

# lane_ctrl: mutant 6 with the lanes' side, which proof-lane-done proves; the same
# with any lanes, and mutant 29, which the bench catches
proof-lane-done:
	$(call lane_property,lane_rx_done,lane_rx_done,proved)

proof-lane-done-bad:
	$(call lane_property,lane_rx_done_bad,lane_rx_done,counterexample,bad_lane_rx_done)

proof-mutant-6 proof-mutant-29: proof-mutant-%:
	$(call mutant,mutant_$*)
	$(PROVE) --name mutant_$* --out $(PROOF_DIR)/mutant_$* --harness scripts/proofs/lane_ctrl_miter.sv --top lane_ctrl_miter \
	  --unit lane_ctrl --unit lane_ctrl_mutant --rtl $(CTRL_RTL) $(PROOF_DIR)/mutant_$*/mutant.sv $(CTRL_CLOCKS) \
	  --expect $(if $(filter 6,$*),proved,counterexample)

proof-mutant-6-any-lanes:
	$(call mutant,mutant_6)
	$(PROVE) --name mutant_6_any_lanes --out $(PROOF_DIR)/mutant_6_any_lanes --harness scripts/proofs/lane_ctrl_miter.sv \
	  --top lane_ctrl_miter --define ANY_LANES --unit lane_ctrl --unit lane_ctrl_mutant --rtl $(CTRL_RTL) \
	  $(PROOF_DIR)/mutant_6/mutant.sv $(CTRL_CLOCKS) --expect counterexample

# lane receiver: mutant 13 given that an idle receiver holds no scan result,
# mutant 18 given that no scan result stands in cycle 1 of a tap, each property
# proved of the receiver alone, and mutant 24, which the bench catches, on both
proof-lane-idle:
	$(call lane_property,lane_rx_idle,lane_rx_idle,proved,,--connect 'state=\u_lane_rx.state_q' \
	  --connect 'result_valid=\u_lane_rx.result_valid_q')

proof-lane-idle-bad:
	$(call lane_property,lane_rx_idle_bad,lane_rx_idle,counterexample,bad_lane_rx_idle,--connect 'state=\u_lane_rx.state_q' \
	  --connect 'result_valid=\u_lane_rx.result_valid_q')

proof-lane-cycle:
	$(call lane_property,lane_rx_cycle,lane_rx_cycle,proved,,--connect 'cycle=\u_lane_rx.cycle_q' \
	  --connect 'result_valid=\u_lane_rx.result_valid_q')

proof-lane-cycle-bad:
	$(call lane_property,lane_rx_cycle_bad,lane_rx_cycle,counterexample,bad_lane_rx_idle,--connect 'cycle=\u_lane_rx.cycle_q' \
	  --connect 'result_valid=\u_lane_rx.result_valid_q')

proof-mutant-13:
	$(call lane_miter,mutant_13,idle,proved,$(RX_IDLE),zz_idle_fails)

proof-mutant-24-idle:
	$(call lane_miter,mutant_24,idle,counterexample,$(RX_IDLE),zz_idle_fails)

proof-mutant-18:
	$(call lane_miter,mutant_18,pick,proved,$(RX_PICK),zz_cycle_fails)

proof-mutant-24-pick:
	$(call lane_miter,mutant_24,pick,counterexample,$(RX_PICK),zz_cycle_fails)

# mutant 18 on one receiver, with the mutant's best run computed beside it
RX_SHADOW = $(foreach signal,train_clock candidate_valid candidate_usable, --connect '$(signal)=\u_lane_rx.$(signal)') \
  $(foreach signal,state cycle result_valid usable_found in_run run_start run_length best_start best_length, \
  --connect '$(signal)=\u_lane_rx.$(signal)_q')

proof-mutant-18-shadow:
	$(call lane_property,mutant_18_shadow,lane_rx_shadow,proved,,$(RX_SHADOW) --constraint zz_cycle_fails)

# the same miter joined as proofs-1 first built it, where the joins cut the
# selects of the harness's ifs on candidate_usable loose, which must be refused
proof-mutant-18-shadow-unset:
	$(call lane_property,mutant_18_shadow_unset,lane_rx_shadow,free-wire,,$(RX_SHADOW) --constraint zz_cycle_fails --unset)

# mutant 18 with every register of both copies but the best run compared,
# the best runs related and the original's invariants that the relation needs,
# all in the one miter output, and mutant 109, which the flush run catches
comma := ,
space := $(subst ,, )
RX_STATE_REGS = capture_fall_q capture_rise_q fall_hold_q shift_q word_q word_valid_q word_write_q phase_q \
  state_q cycle_q tap_q mismatch_q snapshot_q changed_q result_valid_q result_pass_q result_changed_q \
  result_tap_q in_run_q run_bounded_q run_start_q run_length_q usable_found_q no_pass_q slip_q \
  search_count_q matched_q index_q done_q error_q u_fifo.write_gray_q u_fifo.word_q \
  u_fifo.read_gray_q u_fifo.u_read_sync.stage1_q \
  u_fifo.u_read_sync.stage2_q u_fifo.u_write_sync.stage1_q u_fifo.u_write_sync.stage2_q \
  u_train_gate.u_cell.enable
rx_state = $(subst $(space),$(comma),$(strip $(foreach reg,$(RX_STATE_REGS),\u_miter.u_$(1).$(reg))))
RX_STATE = $(foreach copy,original mutant,--connect '$(copy)_state=$(call rx_state,$(copy))') \
  $(foreach signal,state cycle tap result_valid result_tap usable_found in_run run_start run_length, \
  --connect '$(signal)=\u_miter.u_original.$(signal)_q') \
  $(foreach copy,original mutant,$(foreach signal,best_start best_length, \
  --connect '$(copy)_$(signal)=\u_miter.u_$(copy).$(signal)_q'))

proof-mutant-18-state proof-mutant-24-state proof-mutant-109-state: proof-mutant-%-state:
	$(call mutant,mutant_$*)
	$(PROVE) --name mutant_$*_state --out $(PROOF_DIR)/mutant_$*_state --harness scripts/proofs/lane_rx_miter_state.sv \
	  --top lane_rx_miter_state --unit lane_rx --unit lane_rx_mutant --rtl $(RX_RTL) $(PROOF_DIR)/mutant_$*/mutant.sv \
	  --verilog scripts/proofs/lane_rx_miter.sv $(RX_CLOCKS) $(RX_STATE) --same-start \
	  --expect $(if $(filter 18,$*),proved,counterexample)

# mutant 18 with the best runs required equal in every step, which its added
# offers break one step after the first passing tap
proof-mutant-18-state-equal:
	$(call mutant,mutant_18)
	$(PROVE) --name mutant_18_state_equal --out $(PROOF_DIR)/mutant_18_state_equal \
	  --harness scripts/proofs/lane_rx_miter_state.sv --top lane_rx_miter_state --define BEST_EQUAL \
	  --unit lane_rx --unit lane_rx_mutant --rtl $(RX_RTL) $(PROOF_DIR)/mutant_18/mutant.sv \
	  --verilog scripts/proofs/lane_rx_miter.sv $(RX_CLOCKS) $(RX_STATE) --same-start --expect counterexample

# the same with receivers of two taps, where mutant 109 shows within reach of
# the proof: at 56 taps its difference lies some 14,400 steps from reset
proof-mutant-18-state-2 proof-mutant-109-state-2: proof-mutant-%-state-2:
	$(call mutant,mutant_$*)
	$(PROVE) --name mutant_$*_state_2 --out $(PROOF_DIR)/mutant_$*_state_2 --harness scripts/proofs/lane_rx_miter_state.sv \
	  --top lane_rx_miter_state --define TWO_TAPS --parameter LANE_TAPS=2 --unit lane_rx --unit lane_rx_mutant \
	  --rtl $(RX_RTL) $(PROOF_DIR)/mutant_$*/mutant.sv --verilog scripts/proofs/lane_rx_miter.sv $(RX_CLOCKS) $(RX_STATE) \
	  --same-start --expect $(if $(filter 18,$*),proved,counterexample)

# TAP probe ties on a layout's netlist, with the ties that the TAP test catches as bad inputs
proof-ties:
	@test -f $(PROOF_NETLIST) || { echo "proofs: no netlist $(PROOF_NETLIST)"; exit 1; }
	python3 scripts/proofs/prove_ties.py --netlist $(PROOF_NETLIST) --stdcell-lib $(PROOF_CELLS) --io-lib $(PROOF_IO) \
	  --sram-lib $(PROOF_SRAM) --ties $(PROOF_CASES)/tap_ties.txt --out $(PROOF_DIR)/ties --timeout $(PROOF_TIMEOUT)

# the other 68 ties of the netlist simulations' probe, which the TAP test catches
proof-ties-caught:
	@test -f $(PROOF_NETLIST) || { echo "proofs: no netlist $(PROOF_NETLIST)"; exit 1; }
	python3 scripts/proofs/prove_ties.py --netlist $(PROOF_NETLIST) --stdcell-lib $(PROOF_CELLS) --io-lib $(PROOF_IO) \
	  --sram-lib $(PROOF_SRAM) --ties $(PROOF_CASES)/tap_ties_caught.txt --out $(PROOF_DIR)/ties_caught \
	  --timeout $(PROOF_TIMEOUT)

# every proof and bad input, one at a time, with a verdict line each
proofs:
	@mkdir -p $(PROOF_DIR)/logs
	@status=0; for target in $(PROOF_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(PROOF_DIR)/logs/$$target.log 2>&1; \
	  then echo "$$target: passed"; else echo "$$target: FAILED"; status=1; fi; \
	  grep -h '^proof' $(PROOF_DIR)/logs/$$target.log; \
	done; exit $$status
