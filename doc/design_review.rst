Lemgo-DAQ design review
=======================

The plan was reviewed against the requirements before design work by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the specification and the test or run that covers it. Rows R1 to
R12 come from the first review of the plan, rows S1 to S6 from a second, and
S7 and S8 from the first measurements on the routed layout, S9 to S12
from a review of the changed delay line, rows S13 to S15 from a review of
the changed eye scan's selection rule and the retraining rule, rows S16 to
S20 from a review of the drawn clock trunks and the definition of
utilization, S21 and S22 from the first layouts with drawn trunks, and S23
to S28 from a fresh review of the release 1.3 bench, model and run list
against the specification, looking for checks that were weakened or lost
and runs that can no longer fail, whose fixes lie in the testbench.
Coverage names a testbench run (``+test=``) or a flow or sign-off step.

========  ===========  ==================================================  ==================================================  ===========================
finding   severity     failing case                                        fix                                                 covered by
========  ===========  ==================================================  ==================================================  ===========================
R1        high         In 16-channel mode a 512-word ring holds tags at    Words are admitted until the ring is full. A word   ``+test=overflow``, a stall
                       0, 129, 258 and 387. A word dropped at 406 µs       that finds it full rewinds the write pointer to     of 0.41 ms in each lane
                       leaves a 125-word block that the packetizer reads   its block's tag, input is dropped to the next       count
                       into the next tag. Reserving whole blocks instead   block start and the lost-block counter
                       caps storage at 0.31 to 0.38 ms.                    increments. Storage is 0.406 ms in every mode.
R2        high         A 4-lane channel with one lane at −2.0 ns and       One word strobe for all lanes, a three-word         ``+test=eye`` at both
                       another at +5.0 ns centres one lane a bit later,    training pattern whose index shows a word-late      corners
                       and a repeating training word cannot show that it   lane, alignment to the channel's latest index,
                       is a word late.                                     and centring in the first complete eye.
R3        medium       A tap centred in a second eye at 24 ns drifts by    Centre in the first complete eye, a drift budget    ``+test=drift``, delays
                       3.6 to 4.8 ns with temperature and leaves a 5.5 ns  of 2.2 ns, and a retraining command.                scaled by 20%
                       eye too narrow.
R4        high         Resetting one side of a lane FIFO gives a false     Both sides are cleared by a handshake, the write    ``+test=resets``, swept
                       occupancy of 3 or 5 in a depth of 4 and reads       side stays held until the read side is clear,       over the 20 cycles of a
                       stale words.                                        and each reset's minimum length is stated.          lane word
R5        high         A flush at word 300 of 522 leaves the host out of   A mode change takes effect only through a flush,    ``+test=flush``
                       frame, and a mode change remaps rings under old     a flush waits for the CRC of the block on the
                       pointers.                                           wire, and header word 0 carries a sync code.
R6        high         A scanned ``rst_sync`` stage that shifts a 0        In test mode the resets of scanned registers are    scan shift simulation of
                       clears every register it resets, so chains unload   held inactive.                                      every chain on the final
                       zeros, and rst_n also resets the TAP.                                                                   netlist
R7        medium       Entering or leaving scan switches the lane clock    A test mode change resets both domains, and         ``+test=tap``, four-state
                       mux asynchronously and leaves scan state in the     ``clk_mux`` switches only while they are held.      simulation after reset
                       core.
R8        high         lane_d keeps its hold check, and tap 0 fails it     A lead-in ahead of tap 0 makes hold pass at the     sign-off timing in func at
                       by about 2 ns at the fast corner. No single tap     fast corner, and setup through longer taps is       both corners, ``+test=eye``
                       passes both corners.                                relaxed by a multicycle path proved by the eye
                                                                           scan.
R9        high         TDO read as a 20 ns outside delay leaves 3.5 ns     Each TAP pin gets 20 ns inside the chip, an input   sign-off timing of the TAP
                       for a 5.7 ns path when TDO changes on TCK falling.  delay of 30 ns and an output delay of 5 ns.         ports in both modes
R10       high         44 taps of 0.256 ns span 11.0 ns at the fast        54 taps, inside the accepted 40 to 56.              the project's span and step
                       corner with the early derate, short of 12.5 ns.                                                         script on routed parasitics
R11       medium       No output pad drives 10 pF within its Liberty       30 mA pads on the output port with their pad pins   sign-off electrical check
                       limit (2.63 pF slow, 9.69 pF fast), and the draft   listed as macro pins, and 10 pF only on out_d,
                       limits put 10 pF on every output.                   out_valid and out_clk.
R12       medium       A cell ceiling of 66,000 lets synthesis reach       None in the limits, which are a ceiling. The        cell count at first
                       99,000 cells, and 60,000 cells give 62%             planned size is held by the sizing parameter, the   synthesis, floorplan check
                       utilization in a core sized for 33,000.             floorplan check and the die-area goal at freeze.    in CI
S1        high         A flush clears the assembler but not the lane       A flush clears both sides of every lane FIFO, and   ``+test=flush``,
                       FIFOs, so lanes 2 and 3 of a channel keep word n    a channel's lanes restart from one synchronizer     modes``
                       while lanes 0 and 1 go on with word n+1.            at a common strobe.
S2        high         After a flush with 24-bit samples nothing marks     A phase counter per lane, loaded at training,       ``+test=flush``,
                       which lane word starts a sample, so two of three    marks the first word of each three-word group,      ``+test=modes``
                       restart positions misalign every sample.            and capture restarts only on such a word.
S3        high         A channel reset clears the ring while the           The channel's input stops at once, its ring is      ``+test=resets``
                       packetizer sends one of its blocks, so the block    cleared only when the packetizer holds no block of
                       ends with stale words under a good CRC and the      the channel, and no new block of it starts
                       ring's occupancy turns false.                       meanwhile.
S4        high         At the fast corner 54 taps span 13.5 ns, so for     The first complete eye if there is one, else the    ``+test=eye`` at the fast
                       most offsets no eye is complete inside the tap      widest passing run with the range's ends counted    corner
                       range and training fails.                           as bounds. The testbench checks 0.5 ns of margin.
S5        high         In scan capture clk drives both domains, but no     In mode shift the constraints leave the functional  sign-off timing in shift at
                       mode checks hold on paths between them, so capture  paths between the domains timed at 40 ns for        both corners
                       can fail on good silicon.                           setup and hold.
S6        medium       With 24-bit samples one lane word holds the last    The carried byte and its timestamp are kept, the    ``+test=modes``
                       byte of one block and the first of the next, so a   old block's last word is written, and the new tag
                       tag and a payload write fall in one cycle.          follows in a later cycle.
S7        high         On routed parasitics every lane's longest step at   Each tap now drives the next cell and one           the project's delay line
                       the slow corner with the late derate is 0.885 to    multiplexer leaf, the leaves past the last tap are  check on each sign-off run
                       0.940 ns on a falling edge, against 0.8 ns. The     tied low, and the placement sets every leaf beside
                       plan's estimate of 0.62 ns left out the fall edge   its pair of taps. The Delay line section compares
                       and the routed load. Tap 53 also drives the tree    the kit's delay cells and buffers and keeps one
                       inputs that repeat it.                              dlygate4sd3_1 a tap, with ``LANE_TAPS`` at 56.
S8        medium       Hold repair puts five or six delay cells and        Synthesis keeps the line's cells and wires, the     gate-level runs of
                       buffers between each lane_d pad and its delay       flow holds them and the net from the pad from the   ``+test=eye`` and
                       line's lead-in, about 1.4 ns at the fast corner     first repair of placement on, and the bond pads     ``+test=drift`` in sign-off
                       and near 4 ns at the slow one. The lead-in of ten   leave the port nets while the flow times, so that
                       cells does not cover hold against the lane clock    the flow reads the port loads that sign-off reads.
                       tree's latency.                                     ``LEAD_CELLS`` is 11, sized in the Lead-in section
                                                                           from the lane clock's latency at the fast corner.
S9        high         Every delay line cell falls slower than it rises,   The margins of the Retraining section count the     ``+test=eye`` at the slow
                       so a pulse narrows along the line. With 13 lead-in  narrowing at the latest tap that the selection      and the fast corner and
                       cells and 4 fF per tap the kit's Liberty gives      rule can choose, the input pad's included (S15),    ``+test=drift`` at the slow
                       0.48 ns of fall minus rise at tap 0 and 2.07 ns at  and the selection rule takes the earliest usable    corner with separate rise
                       tap 55 at the slow corner (1.05 ns typical, 0.40    eye, which keeps that tap at 21 at the slow corner  and fall cell delays
                       ns fast), and signoff-2 shows 2.68 to 2.72 ns at    (eye-1). The simulator's cell model delays the
                       tap 53. A 5.5 ns eye shrinks to about 3.4 ns at     rising and the falling edge by their own Liberty
                       the last tap, which leaves 1.7 ns to each edge      figures.
                       against the 2.4 ns margin and the 2.2 ns drift
                       budget.
S10       high         At the slow corner tap 0 sits about 11.2 ns behind  The selection rule takes the earliest usable eye,   ``+test=drift`` at the slow
                       the pin (pad 0.80, lead-in 13 x 0.623, tap 0.70,    an eye cut by tap 0 included, and the Retraining    corner with the 7 ns band,
                       tree 1.3 to 1.9 ns on signoff-2), about 8.9 ns      section derives a retraining step of 10 K from the  retraining at the step
                       beyond the lane clock latency. The first complete   margins at each corner and the delay change with
                       5.5 ns eye is then centred 12.4 to 24 ns beyond     temperature of the kit's device models (eye-1).
                       the clock, not at about 11 ns, so the 15 to 20%     The host retrains when its estimate of the
                       cold-to-hot change of the Retraining section moves  junction temperature has moved by the step.
                       it by 1.9 to 4.8 ns against 2.4 ns of margin. The
                       three added cells alone add 0.3 to 0.4 ns of
                       drift. The drift run of signoff-2 used bands of
                       0.6 ns (margins 4.4 to 5.0 ns), so the 5.5 ns eye
                       was not tested under drift.
S11       medium       The project's step check reads arrivals at the tap  The step is measured from tap to tap at the         the project's delay line
                       outputs, but the eye scan sees the step at the      capture register's data pin through each leaf. The  check at the capture
                       capture register, which adds each tap's leaf wire   tap rows are the second and fifth rows with the     registers on each sign-off
                       and tree path. On signoff-2 the tree path varies    first tree level on the third and fourth, and the   run
                       by 0.27 to 0.36 ns within a lane at the slow        upper row runs in reverse, so tap 27 and tap 28
                       corner, and the step at the register exceeds the    meet at one end.
                       chain step by up to 0.07 ns (lane 3, tap 48), over
                       half of the 0.12 ns left for wire. The layout text
                       also places the second tap row on the fourth row
                       with two tree rows between, and does not say that
                       it runs in reverse. If it runs the same way, the
                       net from tap 27 to tap 28 is about 130 µm of
                       Metal2 (26 fF with the leaf), and the step into
                       tap 27 becomes 0.797 ns at the slow corner.
S12       low          In the table of tap elements two dlygate4sd1_1      The table is corrected and names the wire assumed   review of the plan
                       cells in series need 78 taps for 13.0 ns at 0.171   inside an element. The choice of dlygate4sd3_1
                       ns, not 77. The other candidates' figures could     does not change.
                       not be reproduced with cell loads alone (buf_1
                       five in series gives 0.507 and 0.194 ns), so the
                       table does not state the wire inside a tap
                       element.
S13       high         The Retraining section gives no retraining step     The Retraining section gives a margin table per     ``+test=drift`` at the slow
                       and no margin table, so ``+test=drift`` has no      corner and a retraining step of 10 K, from the      corner with the 7 ns band,
                       figure to hold the plan to. The kit's device        routed delays of signoff-5, the kit's Liberty and   retraining at the step
                       models give the delay cell 24% (slow, 1.08 V), 30%  the device models (eye-1). The routed delays give
                       (typical) and 34% (fast, 1.32 V) more delay at 125  less than this row's 48 K, since they add the
                       than at -40 °C, not the 15 to 20% used before.      input pad's and the lane clock pad's edge
                       With the kit's Liberty, its input pad and the lane  asymmetry and a slow lane trained at -40 °C keeps
                       clock latency of signoff-5, the new rule chooses    only 0.80 ns.
                       up to tap 24 at the slow corner (18.5 ns of lag),
                       tap 32 typical (17.2 ns) and tap 20 fast (8.5 ns),
                       with at least 1.54, 1.55 and 1.77 ns to the band
                       at training. The worst lane (7 ns band from -2.0
                       ns, tap 20 of an 8-tap eye, trained at 10 °C)
                       falls below 0.5 ns after 48 K of cooling, and one
                       trained at 40 °C (tap 19) loses its eye after 78 K
                       of cooling.
S14       medium       The Choice of the selection rule says that the      The section states the latest taps and lags of      review of the plan
                       rule brings the latest chosen tap at the slow       both rules per corner and says that at the slow
                       corner from the end of the range to about a third   corner the retraining step, not the selection
                       of it. Worked through the same delays as S13, the   rule, covers the drift of S10.
                       first complete eye of the old rule reached at most
                       tap 30 at the slow corner (20.2 ns of lag), and
                       the new rule reaches tap 24 (18.5 ns) when trained
                       at -40 °C and tap 19 at 125 °C. The step that
                       keeps 0.5 ns only moves from 41 to 48 K there. The
                       large gain lies at the typical and fast corners
                       (tap 44 to 32 and 48 to 20, step 45 to 52 K and 50
                       to 154 K).
S15       medium       The Retraining margins count the narrowing of the   The margins of the Retraining section take the      ``make eye-margins``
                       line at the chosen tap but not that of the input    routed delays of signoff-5 through the pad          (eye-1); ``+test=eye`` at
                       pad. The kit's Liberty of sg13g2_IOPadIn gives a    (eye-1), which count 0.64 ns of the pad's fall      both corners, ``+test=late``
                       fall delay 0.54 to 0.94 ns above the rise delay at  minus rise at the slow corner and the 0.57 ns that  and ``+test=drift`` with the
                       the slow corner (input slew 0.1 to 1.0 ns), 0.35    the lane clock pad adds between the two capture     pads' edges (bench-eye-1)
                       to 0.79 ns typical and 0.24 to 0.69 ns fast, which  edges. The testbench drives lane_d and lane_clk
                       S9's 0.48 ns at tap 0 leaves out. At tap 20 at the  through each pad's Liberty rise and fall delay of
                       slow corner pad and line together narrow a 5.5 ns   the corner, and its eye model counts both
                       eye by 1.6 to 2.0 ns.                               (bench-eye-1).
S16       high         A load's TopMetal1 branch joins only its gate       The trunks that the drawing cannot place are        the project's trunk check
                       until TopMetal2 is made, and 60% of the kit's       routed by the router on the top metals around the   on the final layout
                       ratio of 200 lets a mux2 input (0.226 µm² of gate)  drawn ones, which stay as drawn, and the trunk
                       take about 7 µm of it and a buf_1 about 5 µm. With  check counts every trunk as it stands. The miss
                       a supply strap every 18.9 µm on TopMetal1, trunk    stays an open item with its figure. Diodes beside
                       cells stacked in a lane column find no track, and   small loads, which would lengthen their reach,
                       such trunks fall to the router, which leaves part   are not used yet.
                       of them below the top metals.
S17       high         A trunk kept at the layer's 2.0 µm from supply      A trunk keeps 5 µm from every TopMetal2 supply      the project's TM2.bR check
                       lines runs beside the core ring's 10 µm TopMetal2   line wider than 5 µm, whatever the run, and the     and sign-off DRC
                       rail or a wide pad strap for hundreds of µm and     ring's keep-out bands stay closed to it.
                       breaks TM2.bR, 5 µm over 50 µm of run.
S18       high         The Floorplan section gave utilization "the same    One definition (cells without filler, decap and     the floorplan check in CI
                       figure at every stage", while clock tree, scan and  I/O cells, plus the SRAMs, over the core) serves    and the project's
                       repair add 83,577 µm² (1.43 points) from the        at the floorplan and on the routed layout, and the  utilization check on the
                       floorplan to signoff-6's routed layout, and "one    routed layout must hold 52% within one percentage   final layout
                       point" was not defined.                             point.
S19       high         The Clock slew section held only the clock pins of  The section names both limits: 250 ps at every      sign-off's clocks group and
                       registers, latches, gates and SRAMs to 250 ps,      clock pin and every input of the tree's buffers,    the project's clock slew
                       while the requirements ask for every pin of the     inverters, multiplexers and gates, at both corners  check, which reads every
                       tree, and it left out sign-off's 150 ps at the      and in both modes, and sign-off's 150 ps at the     pin of the tree
                       typical corner (a buf_8 at 240 ps slow gives about  registers' clock pins at the typical corner.
                       156 ps typical).
S20       medium       The trunk section gave widths only on the top       The section states that the stack's pieces keep     the project's trunk check
                       metals, so a drop's Metal2 to Metal5 pieces at the  the layers' own width and are at most 9.5 µm,       (trunk width and current)
                       layers' own width had no rule, and the current      which the trunk check takes for the climb to the
                       that a trunk may carry had no definition of its     trunk, and defines the current as C·V·f at 1.2 V
                       voltage and load.                                   and the clock's frequency against half the LEF's
                                                                           density of the narrowest wire or single cut.
S21       medium       A clock pad's output carries no diffusion area in   The nets from the clock pads to their root buffers  the flow's antenna check
                       the kit's LEF, so the antenna check counts a drawn  stay with the router, which gives the root buffer   and sign-off's antenna
                       crossing of the ring channel against the root       a diode (Trunks as drawn).                          group
                       buffer's gate alone: 260 against the ratio of 200
                       at the clk pad's buf_16 in a layout of clock-2.
S22       high         Sign-off's antenna check counts the stacks and      Release 1.2 routes every trunk with the router, as  sign-off's antenna group on
                       steps of all of a drawn trunk's pins against each   release 1.1 did, and the drawing stays in the flow  the trial layout of
                       load's gate, where the drawing had held only the    switched off until its budget takes in the whole    clock-2 and on signoff-7
                       load's own TopMetal1 branch to 60% of the ratio.    net's lower metal.
                       On a trial layout 209 loads of 63 drawn trunks
                       broke it, such as an inv_4 input at 215 against
                       200 on TopMetal1.
S23       high         The sign-off late run failed unless channel 1, in   The late run fails on any block of channel 1 while  ``+test=late``; it fails on
                       alignment error, sent blocks of the training        the converters send the pattern, as the Resets      the RTL without the hold
                       pattern, so a chip that holds the channel as the    section asks, and the chip holds a channel in       (rtl-1)
                       Resets section asks would fail sign-off, and the    alignment error (Slip and alignment).
                       Slip and alignment section stated the capture as
                       the chip's behaviour.
S24       high         make regress could never pass, since the run of     make regress takes a run's result from BENCH PASS   make regress exits 0 on the
                       the alignment fault failed in it, so a new failure  as the testbench's last line with no BENCH FAIL,    design and fails with a
                       among the checks that left the sign-off list for    as sign-off does.                                   copy whose lane_ctrl takes
                       make regress showed no change in its exit status.                                                       reference 2 for indices 1
                       A run's result came from a BENCH PASS line                                                              and 2 (regress-2)
                       anywhere in its log.
S25       medium-high  The late run compared lanes 5 to 7 of the channel   The late run accepts no block of the channel in     ``+test=late`` fails on any
                       in alignment error only with lane 4, took the       alignment error at all, so no phase or slip of its  block of the channel
                       phase from the chip's own first block and read the  lanes can pass.                                     (rtl-1)
                       slip without its bit 4. A lane_ctrl mutant that
                       takes reference 1 for three indices passed, its
                       lanes 4 to 7 starting T2 T1 T0 T2 against T0 T2 T1
                       T0.
S26       medium       The sign-off drift run ended at -30 C, inside the   The run ends at -29 C and retrains once. A ramp     ``+test=drift``; it fails
                       10 K step, so its retraining check compared none    that crosses no step fails unless ``+no_retrain``   with ``+inject=retrain``
                       with none and passed with ``+inject=retrain``.      is given.                                           and with ``+end_c=-30``
                                                                                                                               (regress-2)
S27       medium       The stimulus and the eye model each added the       A monitor takes each data transition against the    ``+test=eye +corner=slow``;
                       pads' delays on their own, and the measured bands   lane clock edge of the same bit at the pins. Each   it fails with
                       recorded the offsets before the pads, so a data     band must lie inside the band that the eye checks   ``+inject=pad_swap``
                       pad's rise and fall taken the wrong way round       take, to the picosecond, and within one move of     (regress-2)
                       could pass the slow eye run within its one-step     its edge of the nominal band.
                       tolerance.
S28       low          A run with delay cells outside the four known       Such a run fails unless ``+no_case`` is given. The  ``+test=eye +cell_ps=600``
                       cases dropped the case checks without a word. The   late run watches for 56 us, two block times of a    fails without ``+no_case``;
                       late run held the channel in alignment error after  four-lane channel and the port's latency. A         ``+test=late`` (regress-2)
                       40 us, so a capture starting more than about 14 us  capture that starts more than about 27 us after
                       after the training completed no block and went      the training still goes unseen (tb/pending).
                       unseen.
========  ===========  ==================================================  ==================================================  ===========================
