signoff-3: whole sign-off of the frozen design with the final bench
===================================================================

The clean checkout of signoff-2 was brought to commit 577822f, whose bench
catches the mutants, and ran ``make signoff`` again. No flow stage's inputs had
changed, so the layout and GDS are those of signoff-2. The run was stopped at
the end of the working session while DRC was still running, after 107
minutes, so it recorded no figures and its own checks did not run. Every other
group had finished, in both modes at every corner. DRC of this GDS passed in
signoff-2.

===============  ======  ===========================================================
group            result  what failed
===============  ======  ===========================================================
gatesim          FAIL    the eye and drift runs on the final netlist
drc              n/a     stopped unfinished
every other      PASS    27 groups, among them bench, coverage, mutants and lvs
===============  ======  ===========================================================

The new bench checks each lane's chosen tap against the model's within one
step. On the final netlist lane 0 settles on tap 20 in the eye run where the
model gives 22, and on tap 18 in the drift run. Hold repair had put five or
six delay cells and buffers between each lane_d pad and its delay line's
lead-in, and the gate-level simulation delays the delay cells by the delay
cell model, so the eye moves by those cells. The RTL and the synthesized
netlist pass the same runs. The two items now stand in ``tb/pending`` and
review finding S8 gives the cause. A run of the gatesim group alone after the
rows were entered gave OPEN, both items failing under their rows (``signoff run --only gatesim``, build/signoff/gatesim).

Report lines::

  FAIL  gatesim      18 of 20 items passed, 2142 s
        fail final/test=eye,corner=fast,seed=2: ... lane 0 tap 20, the model gives 22
        fail final/test=drift,...: ... lane 0 tap 18, the model gives 22
  PASS  mutants      3 of 3 items passed, 2587 s
  PASS  coverage     4 of 4 items passed, 1021 s
  PASS  lvs          25 of 25 items passed, 1697 s

==========================  ============  ============
figure                      signoff-2     signoff-3
==========================  ============  ============
mutants, all                22 of 30      pass (26 needed)
mutants, control            14 of 20      pass (14 needed)
coverage, lines/branches    98.1/94.5%    pass (90%)
gatesim items               20 of 20      18 of 20
DRC markers                 0             not finished
==========================  ============  ============
