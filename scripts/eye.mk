# eye margins of the lane receivers on a sign-off run's layout
# The lags come from the run's layout and parasitics (SIGNOFF_OUT) without
# derates, the delay change with temperature from SPICE runs of the kit's
# cells. The clock tree cells without a SPICE run take the coefficients of
# the buffer nearest in kind, and the input pad is shifted by its change of
# delay, since its rise delay from the pad's 50% point is near zero.
# eye-margins-bad passes only if the generator fails on lags with a tap left out.
EYE_DIR ?= build/eye
EYE_CORNERS = slow typ fast
EYE_ESTIMATES = sg13g2_buf_1=sg13g2_buf_8 sg13g2_buf_2=sg13g2_buf_8 sg13g2_buf_4=sg13g2_buf_8 \
  sg13g2_inv_2=sg13g2_buf_8 sg13g2_inv_8=sg13g2_buf_8 sg13g2_inv_16=sg13g2_buf_16 sg13g2_mux2_2=sg13g2_mux2_1
EYE_MARGIN_ARGS = --coefficients $(EYE_DIR)/cells/cell_temperature.csv --additive sg13g2_IOPadIn \
  $(addprefix --estimate ,$(EYE_ESTIMATES))

.PHONY: eye-margins eye-margins-bad

eye-margins:
	rm -rf $(EYE_DIR) && mkdir -p $(EYE_DIR)
	python3 scripts/cell_temperature.py $(EYE_DIR)/cells > $(EYE_DIR)/cell_temperature.log 2>&1 \
	  || { tail -20 $(EYE_DIR)/cell_temperature.log; exit 1; }
	for corner in $(EYE_CORNERS); do \
	  FLOW_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_CORNER=$$corner CHECK_SDC=constraints/func.sdc \
	    EYE_OUT=$(EYE_DIR) nice openroad -threads 2 -no_splash -exit scripts/eye_delays.tcl \
	    > $(EYE_DIR)/eye_delays_$$corner.log 2>&1 || { tail -20 $(EYE_DIR)/eye_delays_$$corner.log; exit 1; }; \
	done
	python3 scripts/eye_margin.py $(foreach corner,$(EYE_CORNERS),$(EYE_DIR)/eye_delays_$(corner).csv) \
	  $(EYE_MARGIN_ARGS) --report $(EYE_DIR)/eye_margin_report.txt > $(EYE_DIR)/eye_margin.log 2>&1 \
	  || { tail -20 $(EYE_DIR)/eye_margin.log; exit 1; }
	@sed -n '/^New rule/,/^$$/p;/all corners and lanes/p' $(EYE_DIR)/eye_margin_report.txt

eye-margins-bad:
	@mkdir -p $(EYE_DIR)/bad
	@grep -v '^[^,]*,3,17,' $(EYE_DIR)/eye_delays_slow.csv > $(EYE_DIR)/bad/eye_delays_slow.csv
	@! python3 scripts/eye_margin.py $(EYE_DIR)/bad/eye_delays_slow.csv $(EYE_MARGIN_ARGS) \
	  --report $(EYE_DIR)/bad/report.txt > $(EYE_DIR)/bad/eye_margin.log 2>&1
	@tail -1 $(EYE_DIR)/bad/eye_margin.log
