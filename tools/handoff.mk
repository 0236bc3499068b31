# hand-off views of the final layout and their cross-check
# The views come from the flow's final database, GDS and a sign-off run's
# parasitics (SIGNOFF_OUT), so both must exist: make gds and a sign-off run.
# handoff-check-bad passes only if the check fails on views made wrong on purpose.
SHELL := bash
FLOW_DIR ?= build/flow
SIGNOFF_OUT ?= build/signoff/full
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP = lemgo_daq
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
PYTHON_EXE ?= python3

HANDOFF_PNR = nice laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_LINES = grep -E '^(PASS|FAIL|Error|check_views)'

# corner, its Liberty files and the SPEF's name, from the same lists as the flow
HANDOFF_LIBS = $(shell FLOW_DIR=$(FLOW_DIR) tclsh <<< 'source flow/config.tcl; \
  regexp {set fast_libs \[list[^]]*\]} [read [open flow/backend.tcl]] command; eval $$command; \
  set typ_libs [list $$platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $$platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $$sram_dir/lib/$${sram_master}_typ_1p20V_25C.lib]; \
  puts [set $(1)_libs]')
HANDOFF_CORNER_NAME = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(call HANDOFF_LIBS,$(1)))))
HANDOFF_CHECK_ARGS = --top $(HANDOFF_TOP) --spec doc/spec.rst --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
  --modes $(HANDOFF_MODES) --threads 1 \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(call HANDOFF_CORNER_NAME,$(corner)) $(call HANDOFF_LIBS,$(corner)))

.PHONY: handoff handoff-check handoff-check-bad

# timing model of one corner, in a session of its own
# With several corners loaded, the fast model would get the slow corner's delays.
define handoff_model
	FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_DIR)/6_final.odb HANDOFF_STEP=model \
	  HANDOFF_CORNER=$(1) HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(call HANDOFF_CORNER_NAME,$(1)).spef \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/model_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/model_$(1).log; exit 1; }

endef

handoff:
	@for file in $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(call HANDOFF_CORNER_NAME,$(corner)).spef); do \
	  [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_LOGS)
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(mode).sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode).sdc;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/parasitics/$(call HANDOFF_CORNER_NAME,$(corner)).spef \
	  $(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(call HANDOFF_CORNER_NAME,$(corner)).spef;)
	FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_DIR)/6_final.odb HANDOFF_STEP=views \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/views.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(corner)))
	@grep -h '^handoff:' $(HANDOFF_LOGS)/*.log
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/spef | grep -v '^total'

handoff-check:
	@nice $(PYTHON_EXE) scripts/check_views.py --handoff $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) \
	  > $(HANDOFF_LOGS)/check_views.log 2>&1; status=$$?; $(HANDOFF_LINES) $(HANDOFF_LOGS)/check_views.log; exit $$status

# views made wrong on purpose: pin tdo moved 10 um in the LEF, and pins tdi and tms swapped in the slow model
HANDOFF_BAD = $(HANDOFF_DIR)/bad
HANDOFF_SLOW = $(HANDOFF_TOP)_$(call HANDOFF_CORNER_NAME,slow).lib
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/logs
	@for view in $(HANDOFF_DIR)/*.gds $(HANDOFF_DIR)/*.v $(HANDOFF_DIR)/*.sdc $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/spef; do \
	  ln -s $$(realpath $$view) $(HANDOFF_BAD)/; \
	done
	@awk '/^  PIN tdo$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 10; $$4 += 10; pin = 0; print "        " $$0; next} {print}' \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP).lef > $(HANDOFF_BAD)/$(HANDOFF_TOP).lef
	@rm $(HANDOFF_BAD)/$(HANDOFF_SLOW)
	@sed -e 's/pin("tdi")/pin("swapped")/' -e 's/pin("tms")/pin("tdi")/' -e 's/pin("swapped")/pin("tms")/' \
	  $(HANDOFF_DIR)/$(HANDOFF_SLOW) > $(HANDOFF_BAD)/$(HANDOFF_SLOW)
	@! nice $(PYTHON_EXE) scripts/check_views.py --handoff $(HANDOFF_BAD) $(HANDOFF_CHECK_ARGS) \
	  > $(HANDOFF_BAD)/logs/check_views.log 2>&1
	@$(HANDOFF_LINES) $(HANDOFF_BAD)/logs/check_views.log
	@grep -q '^FAIL pin_shapes .*differing .*tdo' $(HANDOFF_BAD)/logs/check_views.log
	@grep -q '^FAIL arcs_slow .* off: .*\(tdi\|tms\) setup' $(HANDOFF_BAD)/logs/check_views.log
