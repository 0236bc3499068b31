proofs-1: proofs of the argued survivors and the TAP probe ties
===============================================================

The mutation runs of release 1.2 left mutants 6, 13, 18 and 21 of the draw
over all modules and mutant 103 of the control draw alive, and the probe of
the netlist simulations left 44 ties in the TAP and the domain reset
synchronizers that pass the TAP test. Each was argued from the RTL to change
no pin, and none was proved. A change that no pin shows cannot be seen by any
stimulus, so each gets a proof instead that the changed design equals the
design at every pin from reset. ``make proofs`` (``scripts/proofs.mk``) runs
every proof and bad input of this record, one at a time, into
``build/proofs``. The figures below come from that run at commit 0ead6e9
unless another run is named. Those of mutant 18's proof, its bad inputs, the
refused join and the rerun of mutants 21 and 25 come from a run of their
targets at commit e00ad37 into the same folder (listed in
build/proofs-m18.log), but for mutant 109 at 56 taps, whose run with the same
miter script is in build/m18/proofs.

=====================================  ==============  ============================
item                                   release 1.2     proofs-1
=====================================  ==============  ============================
survivors 6, 13, 21 and 103            argued          proved
survivor 18                            argued          proved
44 TAP probe ties                      argued          proved
=====================================  ==============  ============================

::

  proof mutant_103: proved in 41.9 s (Networks are equivalent, 2684 registers, 37029 gates)
  proof mutant_13_idle: proved in 5.5 s (no latches. Running CEC. UNSATISFIABLE, 1002 registers, 10259 gates)
  proof mutant_18_pick: undecided in 1229.3 s (time-out, 1004 registers, 10416 gates)
  proof mutant_18_state: proved in 5.8 s (Networks are equivalent, 998 registers, 10876 gates)
  proof mutant_23: counterexample in 200.2 s (NOT EQUIVALENT, 2572 registers, 34438 gates)

Method
------

Each proof builds a miter in Yosys: the unit and its changed copy side by
side, every input shared, and one output that rises in any step in which an
output pin of the two copies differs. ABC's ``dprove`` then either proves that
output low in every reachable state, by signal correspondence, induction and
property directed reachability, or finds a counterexample. Only a proof
passes. A time-out, no answer or an error is a miss.

Yosys reads the RTL with read_slang, as sign-off does. Each mutant is a text
change to a copy of the RTL in the build folder, described in
``tests/cases/proofs`` by file, line, text and replacement, and the copy fails
to build unless the text stands once on that line. Mutant 6 changes the case
label in the loop over the lanes, so it holds for all 16 lanes, as the single
two-bit comparison of ``offset_q`` in Yosys's reading does.

The registers start at their reset values, which one simulated reset cycle
writes, and the few without a reset start at 0 in both copies. Every input,
the resets and clocks included, is free afterwards. The lane receiver and
lane_ctrl take one step for each edge of each clock (Yosys's clk2fflogic), so
the falling edge capture, the two clock domains of the lane FIFO and the clock
gate's latch are modelled as drawn. The delay line's cells take the functions
of the kit's Liberty with no delay, and the clock gate the latch model of the
kit's cell that the scan shift test uses. Any sampled value of
the delay line's output is some sequence on lane_d, and both copies see the
same one while their taps agree, which the miter compares.

Where a unit's pins may differ but the chip's cannot, the proof takes the
environment as an assumption and a second proof shows that the environment
meets it. Where the copies correspond only given a fact about one copy's
state, that fact is proved of the unit alone and then given to ABC's signal
correspondence as a constraint (``scorr -c``).

A harness reads a unit's internal signals through wires of its own that
Yosys joins to them (``connect -nounset -set``). Without ``-nounset`` the
command also cuts every wire that the reader had joined to the harness wire,
and those become free inputs. The first build of this record joined them so,
which gave mutant 18's spurious counterexample (below). A miter in which any
wire is left without a driver is now refused with the verdict ``free-wire``,
except the banks' read value, which is free by design and shared by both
copies. The first build's join is this check's bad input
(``proof-mutant-18-shadow-unset``).

Tools: Yosys 0.69+post with read_slang, ABC 1.01 as built with Yosys
(``yosys-abc``), Python 3.11. Each proof runs on one thread with a time limit
of 1,200 s (``PROOF_TIMEOUT``) and an address space of 10 GB.

Mutants
-------

=======  ==================================  ==========================================  ============  =======
mutant   change                              proof                                       verdict       time
=======  ==================================  ==========================================  ============  =======
103      ``serve_lane_q == 2'd0`` stuck at   chan_asm, all inputs free                   proved        41.9 s
         1 in chan_asm's read_now
21       bank 4's read compare stuck at 1    buf_mgr with its eight sram_bank units;     proved        18.9 s
         in buf_mgr's bank_enable            read_data compared where read_data_valid
                                             is high
with 21  assumption                          the packetizer takes read_data only with    proved        4.4 s
                                             read_data_valid (packetizer_read_data)
6        label ``4'b00_10`` reads offset 3   lane_ctrl with the lanes' side below        proved        29.7 s
         in lane_ctrl's phase_load_q
with 6   assumption                          a lane's train_done rises only two lane     proved        1.8 s
                                             clock edges after a strobe, and is low
                                             after an edge with train_start
                                             (lane_rx_done, any inputs)
13       lane 14's training clock gate       lane_rx, constraint below                   proved        5.5 s
         enable stuck at 1
with 13  constraint                          an idle receiver holds no scan result       proved        1.2 s
                                             (lane_rx_idle, any inputs)
18       ``state_q == PICK`` stuck at 1 in   lane_rx, every register of both copies      proved        5.8 s
         lane 12's candidate_valid           but the best run compared, the best runs
                                             related, and the original's invariants,
                                             all in the one output
=======  ==================================  ==========================================  ============  =======

Mutant 103 holds because a group is taken only while ``serve_lane_q`` is 0:
the group buffer fills at the end of a group, where the next pick sets the
lane to 0, and the lane advances only while no request is pending. The proof
needs no assumption, so the chip's pins follow from chan_asm's.

Mutant 21 lets bank 4 read on every granted read. Its write pins do not
change, so its contents do not, and read_data takes bank 4's output where a
read of bank 4 was granted three cycles before, which the mutant makes too.
The memories are a stand-in (``scripts/proofs/sram_read_value.sv``) whose read
data is a free value that changes only on a read, as the kit's model does,
and both copies of a bank read the same value. The miter compares the banks'
write pins and requires that the original reads a bank only where the mutant
does. read_data differs where read_data_valid is low, which is why the
packetizer proof stands beside it.

Mutant 6 holds because ``offset_q`` is 1 at every phase load. lane_ctrl leaves
SCAN in the cycle after the last lane's train_done rose, which is two edges
after a strobe, and then meets no strobe before it loads. The lane_ctrl miter
holds the sixteen train_done inputs to what lane_rx_done proves of any lane
receiver with any inputs, relative to the strobe and train_start of the copy
they belong to.

Mutant 13 holds because an idle receiver keeps every register of the training
clock when that clock runs. The one register whose next value differs,
``result_valid_q``, is already low in IDLE, which lane_rx_idle proves. Without
that constraint the same miter ran to its time limit (1,230 s,
build/proto/r13, property directed reachability still at frame 733).

Mutant 18 holds because its added offers come in cycle 1 of a tap or of
SETTLE, where no scan result stands, so none is usable, and each offers the
open run, which the original offers later with the same start and at least
the same length, when the run closes or in cycle 1 of PICK. The mutant's best
run is thus the original's, or a part of the open run from its start that is
longer than the original's best, and the two are equal where PICK takes the
tap from them. The proof (``proof-mutant-18-state``) puts all of this into the
one miter output, so that one step of induction holds: every pin and every
register of both receivers but the best run are equal, the best runs are so
related and equal in cycle 2 of PICK, and the original keeps the invariants
below, which are thereby proved too.

=============================  ===============================================================
needed for                     invariant of the original receiver
=============================  ===============================================================
added offers never usable      a scan result stands only in cycle 0
the run's end below 64         the tap in SCAN and the last result's tap are at most 55
the run's end at a new result  in SCAN, once a result stands or a run is open, the tap is one
                               past the last result's tap
no wrap of the run's length    an open run ends at the last result's tap, or one tap before it
                               while that result stands
=============================  ===============================================================

ABC's induction proved the output at the first step (K = 1) after signal
correspondence, 2.8 s into its run (build/proofs/mutant_18_state). Here
both copies start alike: the clock gate's latch and the samples that
clk2fflogic adds start at 0 in both (``--same-start``) rather than at any
value in each. With a free start in each copy, the two latches may differ in
the first step, which a single chip cannot show, and the miter fails there
(build/m18/cex0.txt). The latch takes its value from the inputs at the first
low phase of lane_clock, the same in both copies.

The earlier attempts stay as they were: the plain miter (time-out at 1,230 s,
build/proto/r18), the miter with the best runs related and lane_rx_cycle as
constraint (``proof-mutant-18``, time-out at 1,229 s), one receiver with the
RTL's best-run block beside it taking the mutant's offers (time-out at
1,230 s, build/proto/rshadow), and the same with the relation and the
constraint (``proof-mutant-18-shadow``). That last one gave a counterexample at
step 261 which did not replay in Icarus (build/cex18). Its cause was the
join. The harness's if on ``candidate_usable`` becomes one select for each of
the three registers it writes, each a wire that the reader joins to
``candidate_usable`` (``$procmux$1004_CMP``, ``$procmux$1014_CMP`` and
``$procmux$1022_CMP``). The join cut all three loose as free inputs, so the
shadow block could take the usable branch for one register and not for
another, which no simulation does. The counterexample was not traced through
the selects, but joined with ``-nounset`` the same proof gives none and runs
to its limit (undecided in 1,222 s, build/m18/proofs/mutant_18_shadow), where
the loose one found it in 50 s.
Both the pick and the shadow attempts stay targets of ``make proofs`` and fail
there.

TAP probe ties
--------------

The ties are proved on the final netlist of release 1.2 (``6_final.v`` of the
signoff-9 flow, commit ca8acc1). ``scripts/proofs/prove_ties.py`` cuts from it
the 56 registers of the TAP and the two domain reset synchronizers with their
input cones up to other registers, latches, clock gates, pads and memories:
325 cells, the lane clock mux among them, with 9 inputs and 28 outputs, which
are tdo, the synchronizers' outputs and the clock, reset and scan enable nets
that leave the region. Everything outside is the same in both netlists and
sees the same region outputs, so equal region outputs give equal pins. Each
tie is the register's pin at a constant high, as the probe's tie cell drives
it. The cells take the kit's Liberty
functions at the typical corner, with no delay. Every register powers up at
any value, and the outputs are compared from the first step with rst_n low at
its pad, which leaves a register whose reset is tied at its power-up value.

The 44 ties are those of the netlist simulations' probe: the resets of the
32 IDCODE, four instruction shift and one bypass registers, which Capture-DR
and Capture-IR load before a bit reaches tdo, the resets of the four
instruction registers, which Test-Logic-Reset loads at the first TCK edge,
the reset of ``mode_step_q[2]``, and D of the first stage of both reset
synchronizers, which is high already. All 44 are proved.

Each tie took 11.6 to 48.2 s, 1,037 s in all.

=========================================  ==============  =======
tie                                        verdict         time
=========================================  ==============  =======
``u_jtag_tap.idcode_shift_q[0] RESET_B``   proved          15.3 s
``u_jtag_tap.idcode_shift_q[1] RESET_B``   proved          20.7 s
``u_jtag_tap.idcode_shift_q[2] RESET_B``   proved          41.9 s
``u_jtag_tap.idcode_shift_q[3] RESET_B``   proved          41.9 s
``u_jtag_tap.idcode_shift_q[4] RESET_B``   proved          34.7 s
``u_jtag_tap.idcode_shift_q[5] RESET_B``   proved          20.8 s
``u_jtag_tap.idcode_shift_q[6] RESET_B``   proved          21.3 s
``u_jtag_tap.idcode_shift_q[7] RESET_B``   proved          17.1 s
``u_jtag_tap.idcode_shift_q[8] RESET_B``   proved          31.5 s
``u_jtag_tap.idcode_shift_q[9] RESET_B``   proved          34.8 s
``u_jtag_tap.idcode_shift_q[10] RESET_B``  proved          21.3 s
``u_jtag_tap.idcode_shift_q[11] RESET_B``  proved          25.1 s
``u_jtag_tap.idcode_shift_q[12] RESET_B``  proved          20.0 s
``u_jtag_tap.idcode_shift_q[13] RESET_B``  proved          24.9 s
``u_jtag_tap.idcode_shift_q[14] RESET_B``  proved          21.2 s
``u_jtag_tap.idcode_shift_q[15] RESET_B``  proved          24.4 s
``u_jtag_tap.idcode_shift_q[16] RESET_B``  proved          19.2 s
``u_jtag_tap.idcode_shift_q[17] RESET_B``  proved          21.6 s
``u_jtag_tap.idcode_shift_q[18] RESET_B``  proved          20.1 s
``u_jtag_tap.idcode_shift_q[19] RESET_B``  proved          17.0 s
``u_jtag_tap.idcode_shift_q[20] RESET_B``  proved          20.2 s
``u_jtag_tap.idcode_shift_q[21] RESET_B``  proved          25.7 s
``u_jtag_tap.idcode_shift_q[22] RESET_B``  proved          48.2 s
``u_jtag_tap.idcode_shift_q[23] RESET_B``  proved          22.7 s
``u_jtag_tap.idcode_shift_q[24] RESET_B``  proved          30.3 s
``u_jtag_tap.idcode_shift_q[25] RESET_B``  proved          21.7 s
``u_jtag_tap.idcode_shift_q[26] RESET_B``  proved          18.3 s
``u_jtag_tap.idcode_shift_q[27] RESET_B``  proved          20.5 s
``u_jtag_tap.idcode_shift_q[28] RESET_B``  proved          22.6 s
``u_jtag_tap.idcode_shift_q[29] RESET_B``  proved          23.3 s
``u_jtag_tap.idcode_shift_q[30] RESET_B``  proved          21.9 s
``u_jtag_tap.idcode_shift_q[31] RESET_B``  proved          30.4 s
``u_jtag_tap.ir_shift_q[0] RESET_B``       proved          12.3 s
``u_jtag_tap.ir_shift_q[1] RESET_B``       proved          24.7 s
``u_jtag_tap.ir_shift_q[2] RESET_B``       proved          23.7 s
``u_jtag_tap.ir_shift_q[3] RESET_B``       proved          22.4 s
``u_jtag_tap.bypass_q RESET_B``            proved          11.6 s
``u_jtag_tap.instruction_q[0] RESET_B``    proved          24.3 s
``u_jtag_tap.instruction_q[1] RESET_B``    proved          23.3 s
``u_jtag_tap.instruction_q[2] RESET_B``    proved          28.8 s
``u_jtag_tap.instruction_q[3] RESET_B``    proved          12.8 s
``u_jtag_tap.mode_step_q[2] RESET_B``      proved          19.8 s
``u_core_rst_sync.stage1_q D``             proved          15.8 s
``u_lane_rst_sync.stage1_q D``             proved          17.4 s
=========================================  ==============  =======

The other 68 ties of the probe, which the TAP test caught on signoff-2's
netlist, each gave a counterexample here, in 0.5 to 53.7 s and 668 s in all
(``make proof-ties-caught``, run as build/ties68 with the same settings). The
proofs thus split the 112 ties as the probe's TAP test did.

Bad inputs
----------

Each check was run once on an input that must fail it, and each gave a
counterexample, but for the check of free wires, which refused its input as
it must, and mutant 109 on the mutant 18 miter of 56 taps, which was not
decided.

=====================================  ==============================================  ==============  ========
check                                  bad input                                       verdict         time
=====================================  ==============================================  ==============  ========
chan_asm miter                         mutant 23, caught by the flush run              counterexample  200.2 s
buf_mgr and banks                      mutant 25, caught by the tap run                counterexample  9.9 s
packetizer_read_data                   the packetizer stores read_data in every cycle  counterexample  3.4 s
lane_rx_done                           the search ends one edge after the strobe       counterexample  72.8 s
lane_ctrl miter                        mutant 29, caught by the flush run              counterexample  11.7 s
lane_ctrl miter, lanes free            mutant 6                                        counterexample  5.9 s
lane_rx_idle                           result_valid_q kept into IDLE                   counterexample  99.6 s
lane_rx_cycle                          the same                                        counterexample  25.8 s
lane_rx miter, idle constraint         mutant 24, caught by the flush run              counterexample  5.7 s
lane_rx miter, best runs related       mutant 24                                       counterexample  5.7 s
mutant 18 miter, whole state           mutant 24                                       counterexample  2.8 s
mutant 18 miter, whole state           mutant 18 with the best runs required equal     counterexample  42.8 s
mutant 18 miter, two-tap receivers     mutant 109, the PICK offer removed, caught by   counterexample  228.5 s
                                       the flush run
mutant 18 miter, whole state           mutant 109                                      undecided       1,229 s
free wires in a miter                  the join of this record's first build           refused         0.8 s
TAP region, ``tie_miter``              ``u_jtag_tap.idcode_shift_q[31]`` D high, the   counterexample  10.6 s
                                       TAP bench's own bad input
TAP region, ``tie_miter``              ``u_jtag_tap.state_q[0]`` RESET_B high          counterexample  0.7 s
TAP region, ``tie_miter``              ``u_core_rst_sync.stage2_q`` D high             counterexample  0.7 s
=====================================  ==============================================  ==============  ========

The mutants used as bad inputs are applied to every instance of their unit,
not only to the lane or channel of sign-off's draw.

Not checked
-----------

The sign-off command's mutants group still counts 6, 13, 18, 21 and 103 as
survivors, and the draw and the bars stay as they are.

The proofs are of function at zero delay. They do not cover the delay line's
timing, glitches of the clock gates or the clock mux, or the pads. The bank
stand-in may read any value, which covers every content but not the macro's
timing. Registers without a reset start at 0 in both copies of the RTL
proofs.

The registers that clk2fflogic adds start at any value, but in the mutant 18
miter, where they and the clock gate's latch start at 0 in both copies. A
free start only widens what a proof covers, and an unchanged lane receiver
against itself was proved in the same model (build/proto/rxsame), but a
counterexample may come from the model. Mutant 18's earlier one came from the
join of the harness wires, not from these registers. The bad inputs'
counterexamples show that each check can fail. Only the one of mutant 24 on
the mutant 18 miter was traced back to its change: a strobe and then a
rising lane_clock edge, after which the two copies' word_q differ.

Mutant 109 shows at the end of a scan, some 14,400 steps from reset at 56
taps, beyond what the proof reaches in its time limit (property directed
reachability at frame 551 when it ran out), so the whole-state miter's
failure on it is shown only with receivers of two taps (``LANE_TAPS`` 2),
where it comes at step 519. The proof of mutant 18 holds at both sizes. A
start with both copies' latches at 1 was not run.

After the join changed, only the mutant 18 targets and mutants 21 and 25 were
run again, with the same verdicts (15.4 s and 9.6 s). The other proofs' logs
of the run at 0ead6e9 show no wire left without a driver, so their miters
are the same. ``make proofs`` as a whole was not run at e00ad37. It still
ends FAILED, since the pick and shadow attempts of mutant 18 and mutant 109
at 56 taps run to their limit.

The TAP test was not rerun with the ties on release 1.2's netlist: the split
into 44 and 68 is the probe's on signoff-2's netlist. The ties' proof takes
the Liberty functions, not the kit's Verilog models or the layout's delays.
