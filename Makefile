SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
.DEFAULT_GOAL := place

TOP := lemgo_daq
FLOW_DIR := build/flow
LOGS := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps

# the stub stands in until the RTL top exists
RTL ?= $(if $(wildcard rtl/$(TOP).sv),$(sort $(wildcard rtl/*.sv)),$(wildcard $(FLOW_DIR)/stub/*.sv))
SDC ?= $(if $(wildcard constraints/func.sdc),constraints/func.sdc,$(FLOW_DIR)/stub/stub.sdc)

NETLIST := $(FLOW_DIR)/synth/$(TOP).v
FLOORPLAN := $(FLOW_DIR)/2_1_floorplan.odb
PADS := $(FLOW_DIR)/2_2_pads.odb
MACROS := $(FLOW_DIR)/2_3_macros.odb
GRID := $(FLOW_DIR)/2_4_grid.odb
PLACED := $(FLOW_DIR)/3_place.odb

.PHONY: synth floorplan place equiv picture check-floorplan unit-counts clean-flow FORCE

synth: $(NETLIST)
floorplan: $(GRID)
place: $(PLACED)

# content stamps
# a stamp is rewritten only when the sum of its files or of its settings changes, so a stage
# restarts when its own scripts or settings change and not when a checkout touches them
config_section = sed -n '/^\# $(1)$$/,/^$$/p' flow/config.tcl
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) && $(foreach section,design views $(2),$(call config_section,$(section));) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,synthesis)
$(STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(SDC) flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pinout.tcl doc/interface.rst,scan floorplan pads)
$(STAMPS)/pads.sha: FORCE
	$(call stamp,flow/pads.tcl flow/pinout.tcl doc/interface.rst,pads)
$(STAMPS)/macros.sha: FORCE
	$(call stamp,flow/macros.tcl,macros)
$(STAMPS)/grid.sha: FORCE
	$(call stamp,flow/pdn.tcl,grid)
$(STAMPS)/place.sha: FORCE
	$(call stamp,flow/place.tcl,placement)

# stages
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	$(run_synth) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@grep -E 'FLOW-040' $(LOGS)/1_synth.log || true

$(FLOORPLAN): $(NETLIST) $(STAMPS)/floorplan.sha
	$(call run_pnr,$(NETLIST),$@,flow/floorplan.tcl) > $(LOGS)/2_1_floorplan.log 2>&1 || { tail -30 $(LOGS)/2_1_floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(LOGS)/2_1_floorplan.log

$(PADS): $(FLOORPLAN) $(STAMPS)/pads.sha
	$(call run_pnr,$(FLOORPLAN),$@,flow/pads.tcl) > $(LOGS)/2_2_pads.log 2>&1 || { tail -30 $(LOGS)/2_2_pads.log; exit 1; }

$(MACROS): $(PADS) $(STAMPS)/macros.sha
	$(call run_pnr,$(PADS),$@,flow/macros.tcl) > $(LOGS)/2_3_macros.log 2>&1 || { tail -30 $(LOGS)/2_3_macros.log; exit 1; }

$(GRID): $(MACROS) $(STAMPS)/grid.sha
	$(call run_pnr,$(MACROS),$@,flow/pdn.tcl) > $(LOGS)/2_4_grid.log 2>&1 || { tail -30 $(LOGS)/2_4_grid.log; exit 1; }

$(PLACED): $(GRID) $(STAMPS)/place.sha
	$(call run_pnr,$(GRID),$@,flow/place.tcl) > $(LOGS)/3_place.log 2>&1 || { tail -30 $(LOGS)/3_place.log; exit 1; }
	@grep -E '^place:' $(LOGS)/3_place.log

# equivalence of the synthesized netlist and the RTL
# the checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs one below
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
LIBERTY = $(shell FLOW_DIR=$(FLOW_DIR) tclsh <<< 'source flow/config.tcl; puts [join [lmap lib $$slow_libs {format "'"'%s'"'" $$lib}] ", "]')
CLOCKS = $(shell sed -nE 's/^create_clock .*\[get_ports \{?([A-Za-z_0-9]+)\}?\].*/'"'\1'"'/p' $(SDC) | paste -sd, -)

equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_DIR)/synth/reference.v $(FLOW_DIR)/synth/reference.v.boxes $(FLOW_DIR)/synth/hints $(EQUIV_DIR)/in/
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(LIBERTY)|" -e "s|@CLOCKS@|$(CLOCKS)|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(FLOW_DIR)/synth/reference_findings.txt && echo dont_care || echo free)|" \
	  tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	($(call run_equiv,$(EQUIV_DIR))) > $(LOGS)/equiv.log 2>&1 || { tail -20 $(LOGS)/equiv.log; exit 1; }
	@tail -3 $(LOGS)/equiv.log

# layout picture
PICTURE_DEF ?= $(FLOW_DIR)/3_place.def
picture: $(FLOW_DIR)/3_place.png
$(FLOW_DIR)/3_place.png: $(PICTURE_DEF) scripts/picture.tcl
	FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
check-floorplan: $(CHECK_DEF)
	FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_PENDING=scripts/check_floorplan.pending \
	  openroad -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|pending|check_floorplan)' $(LOGS)/check_floorplan.log; \
	  grep -q '^check_floorplan: passed' $(LOGS)/check_floorplan.log && exit $$status || exit 1

# cells by unit, from a build that keeps the units' hierarchy; the flow's netlist is flat
unit-counts: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	$(run_unit_counts) > $(LOGS)/unit_counts.log 2>&1 || { tail -30 $(LOGS)/unit_counts.log; exit 1; }
	@cat $(FLOW_DIR)/units/unit_counts.txt

clean-flow:
	rm -rf $(filter-out $(FLOW_DIR)/stub,$(wildcard $(FLOW_DIR)/*))

# reference model
model:
	python3 model/pad_edges.py
	python3 model/gen_cases.py
	python3 model/test_model.py
	git diff --exit-code --stat -- tests/cases

# The fast eye run on cases that a deliberately wrong rule wrote, which takes
# the later middle tap of an even run. It passes only if the run fails through
# the check of the cases. EYE_CASES_BAD_BIN names a bench already built.
EYE_CASES_BAD_DIR = build/eye_cases_bad
EYE_CASES_BAD_BIN ?=

eye-cases-bad:
	rm -rf $(EYE_CASES_BAD_DIR) && mkdir -p $(EYE_CASES_BAD_DIR)
	$(if $(EYE_CASES_BAD_BIN),,$(MAKE) --no-print-directory regress-build)
	python3 model/gen_cases.py --later-middle --output $(EYE_CASES_BAD_DIR)/cases > $(EYE_CASES_BAD_DIR)/gen_cases.log
	! $(or $(EYE_CASES_BAD_BIN),$(REGRESS_BIN)) +test=eye +corner=fast +seed=2 +cases=$(EYE_CASES_BAD_DIR)/cases \
	  +period_ns=10 > $(EYE_CASES_BAD_DIR)/run.log 2>&1
	grep -m3 '^FAILED eye_model_tap_case ' $(EYE_CASES_BAD_DIR)/run.log
	! grep -qx 'BENCH PASS' $(EYE_CASES_BAD_DIR)/run.log

# sign-off groups of a landing
SIGNOFF_CONFIG := signoff/lemgo_daq.toml
CI_DIR := build/ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(CI_DIR)/coverage

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CI_DIR)/early

# every check of a landing, counted
ci:
	bash scripts/ci_checks.sh model own-verdict signoff-summary-cases bench mutants coverage place equiv early check-floorplan

.PHONY: model eye-cases-bad bench mutants coverage early ci

# back end
SCAN := $(FLOW_DIR)/4_1_scan.odb
CTS := $(FLOW_DIR)/4_2_cts.odb
ROUTED := $(FLOW_DIR)/5_1_route.odb
ECO := $(FLOW_DIR)/5_2_eco.odb
FINAL := $(FLOW_DIR)/6_final.odb
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
BACKEND := flow/backend.tcl flow/config.tcl tools/pnr_steps.tcl constraints/shift.sdc

.PHONY: scan cts route eco final gds scan-shift slack signoff

scan: $(SCAN)
cts: $(CTS)
route: $(ROUTED)
eco: $(ECO)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(STAMPS)/scan.sha: FORCE
	$(call stamp,$(BACKEND) flow/scan_stitch.tcl,scan)
$(STAMPS)/cts.sha: FORCE
	$(call stamp,$(BACKEND) flow/cts.tcl)
$(STAMPS)/route.sha: FORCE
	$(call stamp,$(BACKEND) flow/route.tcl flow/trunks.tcl)
$(STAMPS)/eco.sha: FORCE
	$(call stamp,$(BACKEND) flow/eco.tcl flow/trunks.tcl)
$(STAMPS)/final.sha: FORCE
	$(call stamp,$(BACKEND) flow/finish.tcl)
$(STAMPS)/gds.sha: FORCE
	$(call stamp,flow/gds.py flow/metal_fill.py flow/fill.py)

$(SCAN): $(PLACED) $(STAMPS)/scan.sha
	$(call run_pnr,$(PLACED),$@,flow/scan_stitch.tcl) > $(LOGS)/4_1_scan.log 2>&1 || { tail -30 $(LOGS)/4_1_scan.log; exit 1; }
	@grep -E '^scan:' $(LOGS)/4_1_scan.log

$(CTS): $(SCAN) $(STAMPS)/cts.sha
	$(call run_pnr,$(SCAN),$@,flow/cts.tcl) > $(LOGS)/4_2_cts.log 2>&1 || { tail -30 $(LOGS)/4_2_cts.log; exit 1; }
	@grep -E '^cts:' $(LOGS)/4_2_cts.log

$(ROUTED): $(CTS) $(STAMPS)/route.sha
	$(call run_pnr,$(CTS),$@,flow/route.tcl) > $(LOGS)/5_1_route.log 2>&1 || { tail -30 $(LOGS)/5_1_route.log; exit 1; }
	@grep -E '^route:' $(LOGS)/5_1_route.log

$(ECO): $(ROUTED) $(STAMPS)/eco.sha
	$(call run_pnr,$(ROUTED),$@,flow/eco.tcl) > $(LOGS)/5_2_eco.log 2>&1 || { tail -30 $(LOGS)/5_2_eco.log; exit 1; }
	@grep -E '^eco:' $(LOGS)/5_2_eco.log

$(FINAL): $(FINAL_DEF) ;
$(FINAL_DEF): $(ECO) $(STAMPS)/final.sha
	$(call run_pnr,$(ECO),$(FLOW_DIR)/6_final.odb,flow/finish.tcl) > $(LOGS)/6_final.log 2>&1 || { tail -30 $(LOGS)/6_final.log; exit 1; }
	@grep -E '^finish:' $(LOGS)/6_final.log

# scan shift test on a layout's netlist
# The chains are those that the stitch planned, so a netlist that lost a link
# fails. scan-shift-cut cuts chain 2 and passes only if the test then fails.
SCAN_DB ?= $(SCAN)
SCAN_CUT ?=
SCAN_SIM_DIR = $(FLOW_DIR)/scan_shift$(if $(SCAN_CUT),_cut)
SCAN_SEED ?= 1
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

.PHONY: scan-shift scan-shift-cut
scan-shift: $(SCAN_DB)
	@mkdir -p $(SCAN_SIM_DIR) $(LOGS)
	FLOW_DIR=$(FLOW_DIR) SCAN_DB=$(SCAN_DB) SCAN_SIM_DIR=$(SCAN_SIM_DIR) SCAN_CUT=$(SCAN_CUT) \
	  SCAN_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt $(PNR) scripts/scan_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIB); \
	  read_liberty -ignore_miss_func -ignore_miss_dir $(IO_LIB); write_verilog -noattr $(SCAN_SIM_DIR)/cells.v" \
	  > $(SCAN_SIM_DIR)/cells.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/cells.log; exit 1; }
	printf '%s\n' +incdir+$(SCAN_SIM_DIR) $(SCAN_SIM_DIR)/cells.v scripts/sg13g2_slgcp_1.v scripts/sram_stub.v \
	  $(SCAN_SIM_DIR)/netlist.v scripts/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f
	$(call run_scan_shift,$(SCAN_SIM_DIR)/files.f,$(SCAN_SEED)) > $(SCAN_SIM_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^scan_shift|rror' $(SCAN_SIM_DIR)/sim.log | head -20; exit $$status

scan-shift-cut: $(SCAN_DB)
	! $(MAKE) --no-print-directory scan-shift SCAN_CUT=2
	grep -q 'chain 2 does not shift' $(FLOW_DIR)/scan_shift_cut/sim.log

# GDS, the cells' layouts merged with the final DEF, then the kit's seal ring and metal fill
# An own metal fill takes the gaps that the kit's leaves, and Activ and GatPoly get
# an own fill outside every cell's outline, since sign-off allows no device layer over a cell.
GDS_DIR = $(FLOW_DIR)/gds
FILL_WORKERS = 6
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout nice klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(FINAL_GDS): $(FINAL_DEF) $(STAMPS)/gds.sha
	@mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) flow/gds.py merge $(FINAL_DEF) $(GDS_DIR)/merged.gds > $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(GDS_DIR)/merged.gds -rd output=$(GDS_DIR)/sealed.gds \
	  $$($(PYTHON_EXE) flow/gds.py ring $(FINAL_DEF) -) >> $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(GDS_DIR)/filled.gds -rd no_activ $(GDS_DIR)/sealed.gds \
	  >> $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; }
	nice $(PYTHON_EXE) flow/metal_fill.py $(FINAL_DEF) $(GDS_DIR)/filled.gds $(GDS_DIR)/metal_filled.gds $(FILL_WORKERS) \
	  >> $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; }
	nice $(PYTHON_EXE) flow/fill.py $(FINAL_DEF) $(GDS_DIR)/metal_filled.gds $(GDS_DIR)/device_filled.gds >> $(LOGS)/7_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/7_gds.log; exit 1; }
	TOP=$(TOP) $(PYTHON_EXE) flow/gds.py check $(FINAL_DEF) $(GDS_DIR)/device_filled.gds >> $(LOGS)/7_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/7_gds.log; exit 1; }
	cp $(GDS_DIR)/device_filled.gds $@
	@grep -E '^(gds|fill):' $(LOGS)/7_gds.log

# sign-off
# slack judges timing between layouts. signoff runs every check on the final
# layout, then the project's own checks: scan shift, TAP and four-state
# simulations on the final netlist, the layout checks on the run's results,
# and each of them once more on an input made wrong on purpose.
SIGNOFF_DIR = build/signoff

include scripts/checks.mk
include scripts/layout.mk
include tools/netlist_sims.mk
include tools/handoff.mk
include scripts/growth.mk
include scripts/datasheet.mk
include scripts/eye.mk
include scripts/proofs.mk
include tools/regress.mk

slack: $(FINAL_DEF) $(NETLIST)
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_DIR)/slack

# The bad inputs' runs print FAIL and ERROR lines on purpose, so their output
# goes to files and one line tells whether each failed as it must.
SIGNOFF_LOG = $(SIGNOFF_DIR)/full.log
OWN_AFTER_DIR = build/own/after

signoff: $(FINAL_GDS) $(FINAL_DEF) $(NETLIST)
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/full 2>&1 | tee $(SIGNOFF_LOG); \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) --no-print-directory own-after-signoff; \
	  $(MAKE) --no-print-directory signoff-summary SIGNOFF_STATUS=$$status

# verdict, own checks and listed misses of the last make signoff
# Only SIGNOFF PASS with every own check passed signs the design off. A run
# whose own checks fail on listed misses only is not signed off, yet it exits
# 0 as the sign-off command does for SIGNOFF OPEN.
SIGNOFF_STATUS ?=

.PHONY: signoff-summary signoff-summary-cases
signoff-summary:
	@status=0; echo; echo "make signoff: summary"; \
	case "$(SIGNOFF_STATUS)" in 0|"") ;; *) echo "sign-off command: exit $(SIGNOFF_STATUS)"; status=1;; esac; \
	grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOG) || echo "sign-off command: no verdict line in $(SIGNOFF_LOG)"; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) 2>/dev/null || status=1; \
	grep -E '^own checks after sign-off: ' $(OWN_AFTER_DIR)/summary.txt 2>/dev/null \
	  || echo "own checks after sign-off: no summary in $(OWN_AFTER_DIR)"; \
	grep -qE '^own checks after sign-off: .*, 0 FAILED$$' $(OWN_AFTER_DIR)/summary.txt 2>/dev/null || status=1; \
	cat $(OWN_MISSES) 2>/dev/null; \
	misses=$$(cat $(OWN_MISSES) 2>/dev/null | wc -l); \
	missed=$$(grep -oE '[0-9]+ failed on listed misses only' $(OWN_AFTER_DIR)/summary.txt 2>/dev/null | cut -d' ' -f1); \
	if [ "$${missed:-0}" -gt 0 ] && [ $$misses -eq 0 ]; then \
	  echo "own checks after sign-off: listed misses counted, none in $(OWN_MISSES)"; status=1; fi; \
	names=$$(sed -nE 's/^listed miss ([^ ]+) .*/\1/p' $(OWN_MISSES) 2>/dev/null | paste -sd, - | sed 's/,/, /g'); \
	noun=misses; [ $$misses -eq 1 ] && noun=miss; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; \
	elif [ $$misses -gt 0 ]; then echo "make signoff: not signed off, $$misses listed $$noun ($$names)"; \
	else echo "make signoff: passed, signed off"; fi; \
	exit $$status

# the closing line and exit of make signoff-summary on the inputs of
# tests/cases/signoff_summary
SUMMARY_CASES = tests/cases/signoff_summary

signoff-summary-cases:
	@status=0; for folder in $(SUMMARY_CASES)/*/; do \
	  name=$$(basename $$folder); \
	  output=$$($(MAKE) --no-print-directory signoff-summary SIGNOFF_LOG=$${folder}full.log \
	    OWN_AFTER_DIR=$${folder%/} OWN_MISSES=$${folder}listed_misses.txt \
	    SIGNOFF_STATUS=$$(cat $${folder}status 2>/dev/null) 2>/dev/null); result="exit $$?"; \
	  closing=$$(tail -n 1 <<< "$$output"); \
	  if [ "$$result" = "$$(sed -n 1p $${folder}expected)" ] && [ "$$closing" = "$$(sed -n 2p $${folder}expected)" ]; then \
	    echo "signoff summary $$name: $$result, $$closing, as it must"; \
	  else echo "signoff summary $$name: $$result, $$closing, NOT as it must"; status=1; fi; \
	done; [ $$(ls -d $(SUMMARY_CASES)/*/ | wc -l) -ge 2 ] && exit $$status

OWN_AFTER_SIGNOFF = scan-shift scan-shift-cut tap-sim tap-sim-bad tap-lane-clock-bad xprop-sim xprop-sim-bad \
  xprop-traffic-bad xprop-tck-sim xprop-tck-sim-bad xprop-sim-kit xprop-sim-kit-bad \
  tap-sim-kit-none tap-sim-kit-slow tap-sim-kit-fast tap-sim-kit-bad \
  scan-shift-kit-none scan-shift-kit-slow scan-shift-kit-fast scan-shift-kit-cut kit-violations-bad kit-sync-bad \
  sync-names-bad kit-unapplied-bad \
  own-checks own-checks-bad

.PHONY: own-after-signoff
own-after-signoff:
	@rm -rf $(OWN_AFTER_DIR) $(OWN_MISSES); mkdir -p $(OWN_AFTER_DIR); passed=0; missed=0; caught=0; failed=0; \
	for target in $(OWN_AFTER_SIGNOFF); do \
	  arguments="$$target SCAN_DB=$(FINAL) SIM_DB=$(FINAL) SIGNOFF_OUT=$(SIGNOFF_DIR)/full"; \
	  case $$target in \
	  *-bad|*-cut) \
	    if $(MAKE) --no-print-directory $$arguments > $(OWN_AFTER_DIR)/$$target.out 2>&1; then caught=$$((caught + 1)); \
	      echo "own check $$target: passed, the bad input failed as it must (output in $(OWN_AFTER_DIR)/$$target.out)"; \
	    else failed=$$((failed + 1)); cat $(OWN_AFTER_DIR)/$$target.out; echo "own check $$target: FAILED"; fi;; \
	  *) \
	    before=$$(cat $(OWN_MISSES) 2>/dev/null | wc -l); \
	    if ! $(MAKE) --no-print-directory $$arguments; then failed=$$((failed + 1)); echo "own check $$target: FAILED"; \
	    elif [ $$(cat $(OWN_MISSES) 2>/dev/null | wc -l) -gt $$before ]; then missed=$$((missed + 1)); \
	      echo "own check $$target: failed on listed misses only"; \
	    else passed=$$((passed + 1)); echo "own check $$target: passed"; fi;; \
	  esac; \
	done; \
	echo "own checks after sign-off: $$passed passed, $$missed failed on listed misses only, $$caught bad inputs failed as they must, $$failed FAILED" \
	  | tee $(OWN_AFTER_DIR)/summary.txt; \
	[ $$failed -eq 0 ]
