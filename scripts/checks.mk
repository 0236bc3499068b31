# project's own checks on the final layout and a sign-off run
# Each reads the run's layout, parasitics and supply solution, so SIGNOFF_OUT
# names a whole sign-off run. Each bad-input target passes only if its check
# fails on an input made wrong on purpose.
SHELL := bash
FLOW_DIR ?= build/flow
SIGNOFF_OUT ?= build/signoff/full
PYTHON_EXE ?= python3
OWN_DIR := build/own
OWN_CHECKS := delay-line port-clock utilization supply-em clock-trunks tm2-spacing

OWN_CONFIG = $(shell FLOW_DIR=$(FLOW_DIR) tclsh <<< 'source flow/config.tcl; puts [$(1)]')
OWN_TECH_LEF = $(call OWN_CONFIG,set tech_lef)
OWN_CELL_LEFS = $(call OWN_CONFIG,set cell_lefs)
OWN_SLOW_LIBS = $(call OWN_CONFIG,set slow_libs)
OWN_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
OWN_SUPPLY_ARGS = --def $(SIGNOFF_OUT)/layout/final.def --tech-lef $(OWN_TECH_LEF) --cell-lef $(OWN_CELL_LEFS) \
  --spec doc/spec.rst
OWN_LINES = grep -E '^(PASS|FAIL|SKIP|Error|check_[a-z_]+: )'
OWN_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_PENDING = tb/pending
OWN_MISSES = $(OWN_DIR)/listed_misses.txt

# timing checks, one openroad session per corner
# run_timing_check: script, corner, log, sign-off run, constraints, specification
define run_timing_check
	FLOW_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(4) CHECK_CORNER=$(2) CHECK_SDC=$(5) CHECK_SPEC=$(6) \
	  nice openroad -threads 2 -no_splash -exit $(1) > $(3) 2>&1
endef

.PHONY: own-checks own-checks-bad own-verdict own-maps $(addprefix own-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# An item with nothing to judge prints SKIP, and it is counted apart from the passes.
# A check whose FAIL items all stand in tb/pending as own: rows, and whose runs
# all reached their verdict, fails on listed misses only and fails no target.
own-checks:
	@rm -f $(OWN_MISSES); passed=0; missed=0; failed=0; unjudged=0; for check in $(OWN_CHECKS); do \
	  output=$$($(OWN_SUBMAKE) own-$$check 2>&1); status=$$?; echo "$$output"; \
	  skips=$$(grep -c '^SKIP' <<< "$$output"); unjudged=$$((unjudged + skips)); \
	  runs=1; case $$check in delay-line) runs=2;; port-clock) runs=4;; esac; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); result=passed; \
	  elif $(PYTHON_EXE) scripts/own_verdict.py --pending $(OWN_PENDING) --check $$check --runs $$runs \
	    --misses $(OWN_MISSES) <<< "$$output"; then missed=$$((missed + 1)); result="failed on listed misses only"; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "own check $$check: $$result, $$skips items not judged"; \
	done; echo "own checks: $$passed passed, $$missed failed on listed misses only, $$failed failed, $$unjudged items not judged"; \
	[ $$failed -eq 0 ]

own-checks-bad:
	@mkdir -p $(OWN_DIR)/bad; passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  if $(OWN_SUBMAKE) own-$$check-bad > $(OWN_DIR)/bad/$$check.out 2>&1; then passed=$$((passed + 1)); \
	    echo "bad input of $$check: failed as it must (output in $(OWN_DIR)/bad/$$check.out)"; \
	  else failed=$$((failed + 1)); echo "bad input of $$check: NOT caught"; cat $(OWN_DIR)/bad/$$check.out; fi; \
	done; echo "own checks on bad inputs: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the judgement of listed misses on the inputs of tests/cases/own_verdict
OWN_VERDICT_CASES = tests/cases/own_verdict

own-verdict:
	@status=0; for file in $(OWN_VERDICT_CASES)/*.pass $(OWN_VERDICT_CASES)/*.fail; do \
	  name=$$(basename $$file); runs=$$(cut -d. -f2 <<< "$$name"); expected=$${name##*.}; \
	  if $(PYTHON_EXE) scripts/own_verdict.py --pending $(OWN_VERDICT_CASES)/pending --check $${name%%.*} --runs $$runs \
	    < $$file > /dev/null; then judged=pass; else judged=fail; fi; \
	  if [ $$judged = $$expected ]; then echo "own verdict $$name: $$judged as it must"; \
	  else echo "own verdict $$name: judged $$judged, NOT as it must"; status=1; fi; \
	done; [ $$(ls $(OWN_VERDICT_CASES)/*.pass $(OWN_VERDICT_CASES)/*.fail | wc -l) -ge 2 ] && exit $$status

# delay line span at the fast corner and step at the slow corner
own-delay-line:
	@mkdir -p $(OWN_DIR)
	@status=0; for corner in fast slow; do \
	  $(call run_timing_check,scripts/check_delay_line.tcl,$$corner,$(OWN_DIR)/delay_line_$$corner.log,$(SIGNOFF_OUT),constraints/func.sdc,doc/spec.rst) \
	    || status=1; $(OWN_LINES) $(OWN_DIR)/delay_line_$$corner.log; \
	done; exit $$status

# the tap nets' capacitance twentyfold at the slow corner
OWN_BAD_DELAY = $(OWN_DIR)/bad/delay_line
own-delay-line-bad:
	@mkdir -p $(OWN_BAD_DELAY)/parasitics
	@ln -sfn $(abspath $(SIGNOFF_OUT))/layout $(OWN_BAD_DELAY)/layout
	@spef=$$(basename $(SIGNOFF_OUT)/parasitics/slow_*.spef); \
	  $(PYTHON_EXE) scripts/bad_inputs.py spef $(SIGNOFF_OUT)/parasitics/$$spef $(OWN_BAD_DELAY)/parasitics/$$spef \
	    --pin '*u_delay_line.g_tap*/X' --factor 20
	@! $(call run_timing_check,scripts/check_delay_line.tcl,slow,$(OWN_DIR)/delay_line_bad.log,$(OWN_BAD_DELAY),constraints/func.sdc,doc/spec.rst)
	@$(OWN_LINES) $(OWN_DIR)/delay_line_bad.log
	@grep -qE '^FAIL step +longest ' $(OWN_DIR)/delay_line_bad.log

# output port skew, and clock slew at both corners in both modes
PORT_CLOCK_SPEC ?= doc/spec.rst
own-port-clock:
	@mkdir -p $(OWN_DIR)
	@status=0; for mode in func shift; do for corner in fast slow; do \
	  CHECK_MODE=$$mode $(call run_timing_check,scripts/check_port_clock.tcl,$$corner,$(OWN_DIR)/port_clock_$${mode}_$$corner.log,$(SIGNOFF_OUT),constraints/$$mode.sdc,$(PORT_CLOCK_SPEC)) \
	    || status=1; $(OWN_LINES) $(OWN_DIR)/port_clock_$${mode}_$$corner.log; \
	done; done; exit $$status

# constraints with a clock slew limit that no clock pin meets
own-port-clock-bad:
	@mkdir -p $(OWN_DIR)/bad
	@{ cat constraints/func.sdc; echo 'set_max_transition 0.010 -clock_path [all_clocks]'; } > $(OWN_DIR)/bad/func.sdc
	@! CHECK_MODE=func $(call run_timing_check,scripts/check_port_clock.tcl,slow,$(OWN_DIR)/port_clock_bad.log,$(SIGNOFF_OUT),$(OWN_DIR)/bad/func.sdc,$(PORT_CLOCK_SPEC))
	@$(OWN_LINES) $(OWN_DIR)/port_clock_bad.log
	@grep -q '^FAIL clock_slew ' $(OWN_DIR)/port_clock_bad.log

# utilization of the final layout
own-utilization:
	@mkdir -p $(OWN_DIR)
	@SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_SPEC=doc/spec.rst nice openroad -threads 1 -no_splash -exit scripts/check_utilization.tcl \
	  > $(OWN_DIR)/utilization.log 2>&1; status=$$?; $(OWN_LINES) $(OWN_DIR)/utilization.log; exit $$status

# a specification that asks for 40%
own-utilization-bad:
	@mkdir -p $(OWN_DIR)/bad
	@sed 's/follows from 52% utilization/follows from 40% utilization/' doc/spec.rst > $(OWN_DIR)/bad/spec.rst
	@! SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_SPEC=$(OWN_DIR)/bad/spec.rst nice openroad -threads 1 -no_splash -exit \
	  scripts/check_utilization.tcl > $(OWN_DIR)/utilization_bad.log 2>&1
	@$(OWN_LINES) $(OWN_DIR)/utilization_bad.log
	@grep -q '^FAIL utilization .*target 40%' $(OWN_DIR)/utilization_bad.log

# supply current density at the scaled workload
own-supply-em:
	@mkdir -p $(OWN_DIR)
	@nice $(PYTHON_EXE) scripts/check_supply_em.py --ir $(SIGNOFF_OUT)/ir $(OWN_SUPPLY_ARGS) > $(OWN_DIR)/supply_em.log 2>&1; \
	  status=$$?; $(OWN_LINES) $(OWN_DIR)/supply_em.log; exit $$status

# both supplies' currents twentyfold, enough to break the rails, grid straps, ring and pad straps of VDD
own-supply-em-bad:
	@mkdir -p $(OWN_DIR)/bad/ir
	@for net in VDD VSS; do \
	  $(PYTHON_EXE) scripts/bad_inputs.py current $(SIGNOFF_OUT)/ir/$$net.current.csv $(OWN_DIR)/bad/ir/$$net.current.csv --factor 20; \
	done
	@! nice $(PYTHON_EXE) scripts/check_supply_em.py --ir $(OWN_DIR)/bad/ir $(OWN_SUPPLY_ARGS) > $(OWN_DIR)/supply_em_bad.log 2>&1
	@$(OWN_LINES) $(OWN_DIR)/supply_em_bad.log
	@for group in rail grid_strap ring pad_strap via; do grep -q "^FAIL VDD_$$group " $(OWN_DIR)/supply_em_bad.log || exit 1; done

# clock trunks, and the load current of every clock net
OWN_CLOCK_ARGS = --def $(SIGNOFF_OUT)/layout/final.def --tech-lef $(OWN_TECH_LEF) --cell-lef $(OWN_CELL_LEFS) \
  --liberty $(OWN_SLOW_LIBS) --sdc constraints/func.sdc --spec doc/spec.rst
own-clock-trunks:
	@mkdir -p $(OWN_DIR)
	@nice $(PYTHON_EXE) scripts/check_clock_trunks.py $(OWN_CLOCK_ARGS) --spef $(wildcard $(SIGNOFF_OUT)/parasitics/slow_*.spef) \
	  > $(OWN_DIR)/clock_trunks.log 2>&1; status=$$?; $(OWN_LINES) $(OWN_DIR)/clock_trunks.log; exit $$status

# the clock tree's capacitance a hundredfold
own-clock-trunks-bad:
	@mkdir -p $(OWN_DIR)/bad
	@$(PYTHON_EXE) scripts/bad_inputs.py spef $(wildcard $(SIGNOFF_OUT)/parasitics/slow_*.spef) $(OWN_DIR)/bad/clock.spef \
	  --pin 'clkbuf_*/A' --factor 100
	@! nice $(PYTHON_EXE) scripts/check_clock_trunks.py $(OWN_CLOCK_ARGS) --spef $(OWN_DIR)/bad/clock.spef \
	  > $(OWN_DIR)/clock_trunks_bad.log 2>&1
	@$(OWN_LINES) $(OWN_DIR)/clock_trunks_bad.log
	@grep -q '^FAIL clock_current' $(OWN_DIR)/clock_trunks_bad.log

# spacing beside wide TopMetal2 lines on the final GDS
own-tm2-spacing:
	@mkdir -p $(OWN_DIR)
	@nice $(PYTHON_EXE) scripts/check_tm2_spacing.py --gds $(FLOW_DIR)/final.gds --spec doc/spec.rst --layer-map $(OWN_LAYER_MAP) \
	  > $(OWN_DIR)/tm2_spacing.log 2>&1; status=$$?; $(OWN_LINES) $(OWN_DIR)/tm2_spacing.log; exit $$status

# two wide lines 4 um apart
own-tm2-spacing-bad:
	@mkdir -p $(OWN_DIR)/bad
	@$(PYTHON_EXE) scripts/bad_inputs.py gds $(OWN_DIR)/bad/narrowed.gds \
	  $$(awk '$$1 == "TopMetal2" && $$2 ~ /NET/ {print "--layer", $$3, "--datatype", $$4}' $(OWN_LAYER_MAP))
	@! nice $(PYTHON_EXE) scripts/check_tm2_spacing.py --gds $(OWN_DIR)/bad/narrowed.gds --spec doc/spec.rst \
	  --layer-map $(OWN_LAYER_MAP) > $(OWN_DIR)/tm2_spacing_bad.log 2>&1
	@$(OWN_LINES) $(OWN_DIR)/tm2_spacing_bad.log
	@grep -q '^FAIL tm2_bR' $(OWN_DIR)/tm2_spacing_bad.log

# maps of the static drop and the current density, committed under runs/
OWN_RUN ?= $(notdir $(SIGNOFF_OUT))
own-maps:
	nice $(PYTHON_EXE) scripts/ir_em_maps.py --ir $(SIGNOFF_OUT)/ir $(OWN_SUPPLY_ARGS) --run $(OWN_RUN) --out runs
