REGRESS_DIR ?= build/regress
REGRESS_JOBS ?= 4
REGRESS_BUILD_JOBS ?= 4
REGRESS_BIN = $(REGRESS_DIR)/verilator/Vlemgo_daq_tb

# runs outside the sign-off list, as plusargs joined by commas
# The request run needs the assertions that the build binds into the units
# with REQUEST_CHECKS. The reset sweep is split into four runs of five
# cycles of a word transfer each, which run side by side. Three runs hold
# checks that left the sign-off list for its time: the slow eye run's late
# lane check, the late run's indices 1 and 2, and the drift run's
# retrainings at -29 and -18 C.
REGRESS_RUNS = \
  test=requests,seed=21 \
  test=reset_sweep,phase_first=0,phase_last=4,seed=22 \
  test=reset_sweep,phase_first=5,phase_last=9,seed=23 \
  test=reset_sweep,phase_first=10,phase_last=14,seed=24 \
  test=reset_sweep,phase_first=15,phase_last=19,seed=25 \
  test=late,corner=typ,seed=13 \
  test=drift,corner=slow,seed=31 \
  test=eye,corner=slow,late_boundary=0,seed=11 \
  test=late,corner=slow,cell_ps=625,clean_lanes=aaaa,late_boundary=32,seed=12 \
  test=drift,corner=slow,end_c=-15,seed=3

.PHONY: regress regress-build

regress-build:
	mkdir -p $(REGRESS_DIR)
	verilator --binary --timing -Wno-fatal -Wno-MODDUP -Wno-ASSIGNIN -DREQUEST_CHECKS \
	  -j $(REGRESS_BUILD_JOBS) -f tb/bench.f --top lemgo_daq_tb -Mdir $(REGRESS_DIR)/verilator \
	  > $(REGRESS_DIR)/build.log 2>&1 || { tail -20 $(REGRESS_DIR)/build.log; exit 1; }

# A run passes as a sign-off bench run does, with BENCH PASS as the bench's
# last line, before the simulator's own closing lines that start with a
# dash, and with no BENCH FAIL and no error of the simulator. The summary
# gives the simulated end, the wall time and the result of every run.
define regress_runs
	rm -f $(addprefix $(REGRESS_DIR)/,$(addsuffix .run.log,$(1))) $(REGRESS_DIR)/$(2)
	printf '%s\n' $(1) | xargs -P $(REGRESS_JOBS) -I{} sh -c \
	  'args=$$(echo {} | sed "s/^/+/; s/,/ +/g"); start=$$(date +%s.%N); \
	  $(REGRESS_BIN) $$args +period_ns=10 > $(REGRESS_DIR)/{}.run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(test "$$(grep -v "^- " $(REGRESS_DIR)/{}.run.log | tail -n 1)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL\|%Error" $(REGRESS_DIR)/{}.run.log && echo pass || echo FAIL); \
	  ended=$$(grep -o "ended at [0-9.]* us" $(REGRESS_DIR)/{}.run.log | head -1); \
	  printf "%s %s %s wall %.1f s\n" {} $$result "$$ended" $$(echo "$$end - $$start" | bc) >> $(REGRESS_DIR)/$(2)'
	@sort $(REGRESS_DIR)/$(2)
endef

regress: regress-build
	$(call regress_runs,$(REGRESS_RUNS),summary.txt)
	@grep -h "^COVER" $(REGRESS_DIR)/test=requests,seed=21.run.log || true
	@test $$(grep -c " pass " $(REGRESS_DIR)/summary.txt) -eq $(words $(REGRESS_RUNS))
