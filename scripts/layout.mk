# layout against the released one, by a digest of the final DEF and GDS
# The digest sorts every statement and shape before hashing, so it is
# independent of the order in which the layout was written.
SHELL := bash
FLOW_DIR ?= build/flow
PYTHON_EXE ?= python3
LAYOUT_DIR := build/layout
LAYOUT_REFERENCE ?= tests/cases/release_1_6_layout.digest

.PHONY: layout-compare layout-compare-bad layout-reference

layout-compare:
	@mkdir -p $(LAYOUT_DIR)
	nice $(PYTHON_EXE) scripts/layout_digest.py --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def \
	  --out $(LAYOUT_DIR)/final.digest --against $(LAYOUT_REFERENCE) | tail -20

# writes the reference from a build of the release commit
layout-reference:
	nice $(PYTHON_EXE) scripts/layout_digest.py --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def \
	  --out $(LAYOUT_REFERENCE)

# one component moved by one site in the DEF and one shape added to the GDS's top cell
layout-compare-bad:
	@mkdir -p $(LAYOUT_DIR)/bad
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&0"); done = 1} {print}' \
	  $(FLOW_DIR)/final.def > $(LAYOUT_DIR)/bad/final.def
	@$(PYTHON_EXE) -c 'import klayout.db as db, sys; l = db.Layout(); l.read(sys.argv[1]); \
	  l.top_cell().shapes(l.layer(8, 0)).insert(db.Box(0, 0, 160, 160)); l.write(sys.argv[2])' \
	  $(FLOW_DIR)/final.gds $(LAYOUT_DIR)/bad/final.gds
	@! nice $(PYTHON_EXE) scripts/layout_digest.py --gds $(LAYOUT_DIR)/bad/final.gds --def $(LAYOUT_DIR)/bad/final.def \
	  --out $(LAYOUT_DIR)/bad/final.digest --against $(LAYOUT_REFERENCE) > $(LAYOUT_DIR)/bad/compare.log
	@grep '^layout_digest: ' $(LAYOUT_DIR)/bad/compare.log
	@grep -q 'only in this layout: def section COMPONENTS' $(LAYOUT_DIR)/bad/compare.log
	@grep -q 'only in this layout: gds cell lemgo_daq layer 8/0' $(LAYOUT_DIR)/bad/compare.log
