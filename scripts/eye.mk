# eye margins of the lane receivers on a sign-off run's layout
# The lags come from the run's layout and parasitics (SIGNOFF_OUT) without
# derates, the delay change with temperature from SPICE runs of the kit's
# cells on the lane paths. The input pad is shifted by its change of delay,
# since its rise delay from the pad's 50% point is near zero. The slow and
# fast lags must match the delay line check on the same run, which runs first.
# eye-margins fails where a corner's largest step that keeps the required
# margin is under the specification's retraining step.
# eye-margins-bad passes only if the generator fails on lags with a tap left out
# and the lags fail against a delay line check with one lane's step moved.
EYE_DIR ?= build/eye
EYE_CORNERS = slow typ fast
EYE_JOBS ?= 3
EYE_PYTHON = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3
EYE_CLOCK_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_mux2_2
EYE_MARGIN_ARGS = --coefficients $(EYE_DIR)/cells/cell_temperature.csv --additive sg13g2_IOPadIn

# eye-1's estimates, for the clock tree cells that it had no SPICE run of
EYE_ESTIMATES = sg13g2_buf_1=sg13g2_buf_8 sg13g2_buf_2=sg13g2_buf_8 sg13g2_buf_4=sg13g2_buf_8 \
  sg13g2_inv_2=sg13g2_buf_8 sg13g2_inv_8=sg13g2_buf_8 sg13g2_inv_16=sg13g2_buf_16 sg13g2_mux2_2=sg13g2_mux2_1

.PHONY: eye-margins eye-margins-estimated eye-pad eye-margins-pad eye-margins-bad

eye-margins:
	rm -rf $(EYE_DIR) && mkdir -p $(EYE_DIR)
	$(MAKE) --no-print-directory own-delay-line SIGNOFF_OUT=$(SIGNOFF_OUT)
	python3 scripts/cell_temperature.py $(EYE_DIR)/cells --jobs $(EYE_JOBS) --buffers $(EYE_CLOCK_CELLS) \
	  > $(EYE_DIR)/cell_temperature.log 2>&1 \
	  || { tail -20 $(EYE_DIR)/cell_temperature.log; exit 1; }
	for corner in $(EYE_CORNERS); do \
	  if [ $$corner = typ ]; then unset EYE_CHECK_LOG; else export EYE_CHECK_LOG=$(OWN_DIR)/delay_line_$$corner.log; fi; \
	  FLOW_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_CORNER=$$corner CHECK_SDC=constraints/func.sdc \
	    EYE_OUT=$(EYE_DIR) nice openroad -threads 2 -no_splash -exit scripts/eye_delays.tcl \
	    > $(EYE_DIR)/eye_delays_$$corner.log 2>&1 || { tail -20 $(EYE_DIR)/eye_delays_$$corner.log; exit 1; }; \
	done
	$(EYE_PYTHON) scripts/eye_margin.py $(foreach corner,$(EYE_CORNERS),$(EYE_DIR)/eye_delays_$(corner).csv) \
	  $(EYE_MARGIN_ARGS) --report $(EYE_DIR)/eye_margin_report.txt > $(EYE_DIR)/eye_margin.log 2>&1; status=$$?; \
	  if [ -f $(EYE_DIR)/eye_margin_report.txt ]; then \
	    sed -n '/^New rule/,/^Old rule/p;/all corners and lanes/p;/retraining step:/p' $(EYE_DIR)/eye_margin_report.txt; \
	  else tail -20 $(EYE_DIR)/eye_margin.log; fi; \
	  exit $$status

eye-margins-estimated:
	$(EYE_PYTHON) scripts/eye_margin.py $(foreach corner,$(EYE_CORNERS),$(EYE_DIR)/eye_delays_$(corner).csv) \
	  $(EYE_MARGIN_ARGS) $(addprefix --estimate ,$(EYE_ESTIMATES)) --report $(EYE_DIR)/estimated/eye_margin_report.txt \
	  > $(EYE_DIR)/eye_margin_estimated.log 2>&1 || { tail -20 $(EYE_DIR)/eye_margin_estimated.log; exit 1; }
	@sed -n '/all corners and lanes/p' $(EYE_DIR)/estimated/eye_margin_report.txt

# input pad at each corner's process and temperature over the Liberty's input
# edges and at the edges that the lags' log gives at the lane pads, beside the
# corner's Liberty delay, and with a short diode transit time in place of none
EYE_PAD_CORNERS = slow:ss:125 typ:tt:25 fast:ff:-40
EYE_PAD_EDGES = 0.15 0.6 1.5
EYE_PAD_TRANSIT = 7e-10
eye-pad:
	rm -rf $(EYE_DIR)/pad && mkdir -p $(EYE_DIR)/pad
	for corner in $(EYE_PAD_CORNERS); do \
	  set -- $$(echo $$corner | tr : ' '); \
	  for edge in $(EYE_PAD_EDGES); do echo "edge_$${edge}_$$2 $$2 $$3 --pad-edge $$edge"; done; \
	  echo "transit_$(EYE_PAD_TRANSIT)_$$2 $$2 $$3 --diode-transit $(EYE_PAD_TRANSIT)"; \
	  for edge in rise fall; do \
	    slew=$$(sed -n "s/^eye_delays: $$edge edge at the lane pads .* to \([0-9.]*\) ns$$/\1/p" $(EYE_DIR)/eye_delays_$$1.log); \
	    [ -n "$$slew" ] || { echo "no $$edge edge at the lane pads in $(EYE_DIR)/eye_delays_$$1.log" >&2; exit 1; }; \
	    echo "layout_$${edge}_$$2 $$2 $$3 --pad-edge $$(awk "BEGIN {print $$slew / 0.8}")"; \
	  done; \
	done > $(EYE_DIR)/pad/runs.txt
	xargs -P $(EYE_JOBS) -L 1 sh -c 'python3 scripts/cell_temperature.py $(EYE_DIR)/pad/$$0 --pad-only --jobs 1 \
	  --processes $$1 --temperatures $$2 $$3 $$4 --pad-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  > $(EYE_DIR)/pad/$$0.log 2>&1 || { tail -5 $(EYE_DIR)/pad/$$0.log >&2; exit 255; }' < $(EYE_DIR)/pad/runs.txt
	for run in $(EYE_DIR)/pad/*/; do tail -n +2 $$run/cell_temperature.csv | sed "s/^/$$(basename $$run),/"; done \
	  > $(EYE_DIR)/pad/pad_delays.csv
	@cat $(EYE_DIR)/pad/pad_delays.csv

# margins with the input pad's delays moved by its SPICE delay less the
# Liberty's at the layout's edges (eye-pad), for data and clock pads alike
eye-margins-pad:
	rm -rf $(EYE_DIR)/pad_offset && mkdir -p $(EYE_DIR)/pad_offset
	for corner in $(EYE_PAD_CORNERS); do \
	  set -- $$(echo $$corner | tr : ' '); \
	  offsets=$$(awk -F, -v process=$$2 '$$1 == "layout_" $$3 "_" process && $$8 != "" \
	    {printf " --offset %s:%s=%.4f", $$2, $$3, $$7 - $$8}' $(EYE_DIR)/pad/pad_delays.csv); \
	  [ $$(echo $$offsets | wc -w) -eq 4 ] || { echo "no pad delays of $$2 in $(EYE_DIR)/pad"; exit 1; }; \
	  echo "$$1:$$offsets"; \
	  $(EYE_PYTHON) scripts/eye_margin.py $(EYE_DIR)/eye_delays_$$1.csv $(EYE_MARGIN_ARGS) $$offsets \
	    --report $(EYE_DIR)/pad_offset/$$1.txt > $(EYE_DIR)/pad_offset/$$1.log 2>&1 \
	    || { tail -20 $(EYE_DIR)/pad_offset/$$1.log; exit 1; }; \
	  sed -n '/^New rule/,/^Old rule/p' $(EYE_DIR)/pad_offset/$$1.txt | grep _1p; \
	done

eye-margins-bad:
	@mkdir -p $(EYE_DIR)/bad
	@grep -v '^[^,]*,3,17,' $(EYE_DIR)/eye_delays_slow.csv > $(EYE_DIR)/bad/eye_delays_slow.csv
	@! $(EYE_PYTHON) scripts/eye_margin.py $(EYE_DIR)/bad/eye_delays_slow.csv $(EYE_MARGIN_ARGS) \
	  --report $(EYE_DIR)/bad/report.txt > $(EYE_DIR)/bad/eye_margin.log 2>&1
	@tail -1 $(EYE_DIR)/bad/eye_margin.log
	@awk '$$1 == 3 && NF == 6 {$$4 = sprintf("%.3f", $$4 + 0.01)} {print}' $(OWN_DIR)/delay_line_slow.log \
	  > $(EYE_DIR)/bad/delay_line_slow.log
	@! FLOW_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_CORNER=slow CHECK_SDC=constraints/func.sdc \
	  EYE_OUT=$(EYE_DIR)/bad EYE_CHECK_LOG=$(EYE_DIR)/bad/delay_line_slow.log \
	  nice openroad -threads 2 -no_splash -exit scripts/eye_delays.tcl > $(EYE_DIR)/bad/eye_delays_slow.log 2>&1
	@grep '^MISMATCH lane 3:' $(EYE_DIR)/bad/eye_delays_slow.log
