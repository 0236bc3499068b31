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
	python3 model/gen_cases.py
	python3 model/test_model.py
	git diff --exit-code --stat -- tests/cases

# sign-off groups of a landing
SIGNOFF_CONFIG := signoff/lemgo_daq.toml
CI_DIR := build/ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/bench

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CI_DIR)/early

# every check of a landing, counted
ci:
	bash scripts/ci_checks.sh model bench place equiv early check-floorplan

.PHONY: model bench early ci
