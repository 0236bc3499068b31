# cells that the back end adds, by stage and reason
# The stage DEFs come from FLOW_DIR and the hold paths from the layout and
# parasitics of the sign-off run in SIGNOFF_OUT. Four timing sessions of one
# thread each run side by side. growth-repairs needs the stage DEFs alone.
FLOW_DIR ?= build/flow
SIGNOFF_OUT ?= build/signoff/full
GROWTH_DIR ?= build/growth
GROWTH_STAGES := 2_4_grid 3_place 4_1_scan 4_2_cts 5_1_route 5_2_eco 6_final
GROWTH_SCENES := func_slow func_fast shift_slow shift_fast
GROWTH_RUN = FLOW_DIR=$(FLOW_DIR) GROWTH_DIR=$(GROWTH_DIR) nice openroad -threads 1 -no_splash -exit scripts/cell_growth.tcl

.PHONY: growth growth-cells growth-hold growth-repairs

growth: growth-cells growth-hold
	@GROWTH_JOB=table GROWTH_STAGES="$(GROWTH_STAGES)" $(GROWTH_RUN) > $(GROWTH_DIR)/table.txt 2> $(GROWTH_DIR)/table.log \
	  || { cat $(GROWTH_DIR)/table.log; exit 1; }
	@cat $(GROWTH_DIR)/table.txt

# cells that each stage adds by repair, from the stage DEFs alone
growth-repairs: growth-cells
	@GROWTH_JOB=table GROWTH_PARTS=repairs GROWTH_STAGES="$(GROWTH_STAGES)" $(GROWTH_RUN) > $(GROWTH_DIR)/repairs.txt \
	  2> $(GROWTH_DIR)/repairs.log || { cat $(GROWTH_DIR)/repairs.log; exit 1; }
	@grep -E '^(stage|repair|limit)' $(GROWTH_DIR)/repairs.txt

growth-cells:
	@mkdir -p $(GROWTH_DIR)
	@for stage in $(GROWTH_STAGES); do \
	  GROWTH_JOB=cells GROWTH_DEF=$(FLOW_DIR)/$$stage.def GROWTH_LIST=$(GROWTH_DIR)/$$stage.cells \
	    $(GROWTH_RUN) > $(GROWTH_DIR)/$$stage.log 2>&1 || { tail -5 $(GROWTH_DIR)/$$stage.log; exit 1; }; \
	  tail -1 $(GROWTH_DIR)/$$stage.log; \
	done

growth-hold:
	@mkdir -p $(GROWTH_DIR)
	@pids=""; for scene in $(GROWTH_SCENES); do \
	  GROWTH_JOB=hold GROWTH_MODE=$${scene%_*} GROWTH_CORNER=$${scene#*_} SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(GROWTH_RUN) > $(GROWTH_DIR)/hold_$$scene.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for scene in $(GROWTH_SCENES); do grep -h '^growth:' $(GROWTH_DIR)/hold_$$scene.log \
	  || { echo "hold paths of $$scene failed:"; tail -5 $(GROWTH_DIR)/hold_$$scene.log; status=1; }; done; \
	exit $$status
