# Lemgo-DAQ

Lemgo-DAQ is a 16-lane waveform capture and streaming chip in IHP SG13G2 at
100 MHz. Sixteen DDR lane receivers with calibrated delay lines feed a channel
assembler, eight 1024x64 SRAM ring buffers hold the samples per channel, and a
packetizer streams 1,044-byte blocks with a CRC-32 on a 16-bit
source-synchronous port. An SPI port configures it and a TAP gives test
access. The chip is one flat sign-off level, `lemgo_daq`, with its 73-pad ring.

![routed layout](runs/route_final.png)

The Lemgo-DAQ specification, the interface description (pins and registers)
and the design review of the plan are in `doc/`.

## Status

The die is 4,140 x 2,284 um (9,455,760 um², the locked goal on
die_area_um2) with a core of 3,519.84 x 1,659.42 um, fixed when the RTL was
first frozen at commit d31395d. The seal ring adds 62 um on each side, for a
chip of 4,264 x 2,408 um. Two functional changes followed for findings of the
design review, each tap of the delay line driving one load (S7, S8, commit
b61778c) and the eye scan taking the first usable eye with a retraining step
of 10 K (S9, S10, commit f37c0ba). Release 1.4 mends three faults of the lane
and datapath control (rtl-1). The sign-off limits are locked, and the RTL,
the testbench, the test cases and `design.json` are the project's.

Release 1.6 lays release 1.5's design out again with a new ECO step, so that
every lane keeps 0.5 ns after the retraining step of 10 K at the slow
corner. Its layout is built from synthesis by the flow of commit 25de7b2.
`make signoff` on a clean clone of that commit with an empty build ran
`signoff run signoff/lemgo_daq.toml --record` in both modes, func and shift,
at every corner, with every DRC job and the kit's extra rules, and then the
project's own checks (signoff-13). It gave SIGNOFF PASS with 29 groups
passed, and DRC counted no marker on 863 rules and the density deck. Of the
project's own checks only the clock trunk width fails, as listed.
Release 1.6 is not signed off, because the clock trunk width misses its
target after five attempts (`own:trunk_width` in `tb/pending`).
`make eye-margins` on that run's layout passed (eye-5), and `make handoff`
with its cross-check passed all 17 items (handoff-8). A clean clone of the
final commit 36c4f12 repeated `make signoff` with the same layout, SIGNOFF
PASS and the same record (signoff-14), and `make eye-margins` on that run's
layout passed with eye-5's figures.
signoff-16 repeated `make signoff` on a clean clone of ce483b7 with the
same layout and record, and the summary of the present rule on its results
ends `make signoff: not signed off, 1 listed miss (trunk_width)`.
`signoff run signoff/lemgo_daq.toml --release` on signoff-13's layout gave
SIGNOFF PASS with 30 groups, its figures equal to the record (release-8).
The run records are in `runs/`, and every open item stands in `tb/pending`
with its figure.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 100 MHz at 1.08 V, 125 C | worst setup slack 0.000 ns | signoff-13 |
| hold | 50 ps uncertainty, both modes and corners | worst hold slack 0.078 ns | signoff-13 |
| output port | lag of 1.0 to 6.0 ns into 10 pF | setup and hold of out_d, out_valid against out_clk met in both modes | signoff-13 |
| lane inputs | 0.5 ns from the chosen tap to each edge of the eye | at least 1.14 ns at training (slow corner), 0.693 ns after a 10 K change of temperature | eye-5 |
| utilization | 52% within one percentage point on the routed layout | 52.91%, 978,571 um² of cells and 2,111,569 um² of memories | own check on signoff-13 |
| die | 4,140 x 2,284 um, the locked goal | 4,140 x 2,284 um | signoff-13 |
| throughput | one block per 522 cycles | `FIGURE block_cycles 522` | signoff-13 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20, the survivors proved equivalent on release 1.3's RTL | signoff-13, proofs-1 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | rtl-1 |
| routing | no overflow, no router violation | routing group 4 of 4, 0 router violations | signoff-13 |
| DRC | clean, no waiver | 0 markers on 863 rules and the density deck, the kit's extra rules included | signoff-13 |
| LVS | clean | 25 of 25 items | signoff-13 |
| static IR drop | under 1.6% at the workload | 0.65% (7.83 mV) on VDD, 0.53% (6.40 mV) on VSS | signoff-13 |
| supply EM | under 50% of DC current density at 1.25 times the workload | worst Metal1 rail at 75.9% of that limit, worst via 48.7% | own check on signoff-13 |
| delay line span | at least 13.0 ns at the fast corner | 13.377 ns (lane 14) | own check on signoff-13 |
| delay line step | under 0.8 ns at the slow corner | 0.745 ns (lane 1, tap 24 fall) | own check on signoff-13 |
| gate-level eye and drift | taps within one step of the model | the eye runs at both corners, the late run and the drift run with its retrainings pass on the synthesized and the final netlist, 24 of 24 items | signoff-13 gatesim |
| output port skew | within 300 ps | 150 ps slow, 94 ps fast | own check on signoff-13 |
| clock slew | at most 250 ps at every clock pin and clock tree input | 223 ps slow, 113 ps fast | own check on signoff-13 |
| clock trunks | TopMetal, twice minimum width | 98,379 of 106,670 um, 148 of 362 trunk nets short, open | own check on signoff-13 |
| clock trunk current | under 50% of DC current density | worst 27.7% of that limit | own check on signoff-13 |
| TM2.bR | 5 um beside wide TopMetal2 lines | no violation | own check on signoff-13 |
| netlist simulations | scan shift, TAP, four-state on the final netlist | all 24 targets pass, the TAP and scan shift tests with the kit's models at the slow and fast SDF with every entry applied | signoff-13 |
| hand-off views | arcs within 10 ps or 1% of the netlist's timing | 17 of 17 items, worst arc +0.016 ns (slow), +0.006 ns (typical), -0.002 ns (fast) | handoff-8 |

The clock row's figures are slacks at the slow corner. The lockup latch
borrows time in both modes, so its path ends at 0.000 ns.

## Release 1.6

Release 1.6 changes the ECO stage and lays release 1.5's design out again,
with no RTL change, so that every lane keeps 0.5 ns after the retraining
step of 10 K at the slow corner.

- **Rising capture clocks** (closure-4). On release 1.5's layout lane 1 kept
  0.498 ns after 10 K. The worst lanes were those whose rising-edge capture
  register took its clock earliest from the lane tree, so that the
  falling-edge register sampled up to 0.62 ns later than half a lane clock
  period after it. The ECO stage now puts buffers in series at a rising
  register's clock pin where its lane's skew passes the least skew of all
  lanes by more than half a buffer, 21 buffers on 14 lanes, and the skews
  come to 0.25 to 0.41 ns.
- **Eye margins** (eye-5). The slow corner keeps 0.69 ns after 10 K and
  allows 15 K, so the retraining step stays 10 K with 5 K to spare.
  `make eye-margins` now fails where a corner allows less than the
  specification's retraining step, as it did on release 1.5's layout.
- **Attempt not kept** (closure-4). A placement of the multiplexer tree with
  each level over the middle of its inputs evened the delay line's steps but
  moved the clock tree, kept 0.421 ns after 10 K and missed setup. The flow
  does not use it.
- **Layout digest.** `make layout-compare` now holds a build to release
  1.6's layout. The flow has no ECO or metal change tied to one layout, so no
  script was left behind.
- **Sign-off** (signoff-13). One whole `make signoff` on a clean clone of
  commit 25de7b2 ran every DRC job with the kit's extra rules to its end,
  with no marker, and gave SIGNOFF PASS. A clean clone of commit 36c4f12 gave the same layout and
  verdict (signoff-14), and the release run passed too (release-8).

Still open, each with its row in `tb/pending`:

- the clock trunk width, 148 of 362 trunk nets short, after five attempts,
- the retraining step itself, which the host must keep since the chip
  cannot see it, the lane clock's duty cycle, counted at exactly 12.5 ns high
  and low, and the eye margin model's remaining limits,
- the bench's limits, `make proofs` not run again since release 1.3, the
  414 reset ties that pass the probe, argued by class, and the netlist
  simulations' model limits, as in release 1.5.

## Release 1.5

Release 1.5 lays release 1.4's RTL out again so that the layout meets what
release 1.2's layout met, with no RTL change.

- **Lane clock slew** (closure-3). The ECO stage now sizes up a tree cell that
  drives one load alone and misses the clock slew limit at its output, until
  it meets it. The lane clock's last inverter before its multiplexer becomes
  an inv_4, and the worst clock or tree pin is at 223 ps at the slow corner.
- **Utilization** (closure-3). Area recovery runs after setup repair at the
  tree stage and on global routes, keeping 0.05 ns and 1 ns of setup, and the
  routed layout fills 52.90% of the core.
- **Clock trunks** (closure-3). The router's trunk rule is twice the minimum
  width at the layers' own spacing, so a wide trunk fits between two
  TopMetal1 straps. 151 of 355 trunk nets stay short, against release 1.2's
  listed 175 of 348.
- **Sign-off** (signoff-11). One whole `make signoff` on a clean clone of
  commit f67c0fb ran every DRC job with the kit's extra rules to its end, with
  no marker, and gave SIGNOFF PASS. A clean clone of commit 9ea5606 gave
  the same layout and verdict (signoff-12), and the release run passed too
  (release-7).
- **Eye margins** (eye-4). The lanes keep 1.37 and 1.14 ns at training at the
  slow corner and 0.498 ns after a 10 K change. The retraining step stays
  10 K and the 2 ps are listed.
- **Layout digest.** `make layout-compare` now holds a build to release
  1.5's layout. The flow has no ECO or metal change tied to one layout, so no
  script was left behind.

Still open, each with its row in `tb/pending`:

- the clock trunk width, after five attempts,
- the retraining step of 10 K, which keeps 0.498 ns against the 0.5 ns
  needed on this layout, the lane clock's duty cycle, counted at exactly
  12.5 ns high and low, and the eye margin model's remaining limits,
- the bench's limits: the sign-off list near its 40 s, the STATUS window met
  for certain in one run only, the streamed mode change in two modes, the
  watches of held channels, three checks that run in `make regress` only,
  one Liberty slew and load for all data pads, and a lane near the eighth tap
  switching eyes between trainings,
- `make proofs`, not run again since release 1.3, which ends on the earlier
  attempts at mutant 18 and on a bad input decided only on a shorter delay
  line,
- the 414 reset ties that pass the probe, argued by class, and the netlist
  simulations' model limits.

## Release 1.4

Release 1.4 mends three faults of the lane and datapath control, lays the
design out again and updates the documents. The sign-off limits stay locked,
and the RTL is the project's again.

- **Mode change** (rtl-1). Every flush now aligns the channels of the new
  mode on the lane side, from the word indices kept since the training, so a
  flush that joins lanes of different indices into one channel delivers one
  frame per sample. The modes run trains in one-lane mode with lanes at
  indices 0 and 2 and then flushes to two and to four lanes with the
  converters streaming.
- **Channel in error** (rtl-1). A channel with a lane in training error or
  alignment error is held and sends nothing. The late run fails on any block
  of its channel in alignment error, and the spi run watches data on every
  lane after a training in which every channel has a lane in error.
- **STATUS at a training's end** (rtl-1). TRAINED and TRAIN_ERROR read 0
  while TRAIN_BUSY is 1. The modes run reads STATUS in steps across its first
  training's end.
- **Layout** (gds-2). The flow, constraints and floorplan are release
  1.2's, with the new request crossing in the SDC, and the design was laid
  out again from synthesis. The flow has no ECO or metal change tied to one layout, so
  no script was left behind. `make layout-compare` now holds a build to
  release 1.4's layout, and release 1.2's digest matches a build of commit
  03d7108.
- **Metal fill** (signoff-10, drc-1). signoff-10's one DRC marker, a window
  of Metal2 density at 24.774%, came from a fill that dropped what a partly
  used gap still held. Each fill pass now takes the free area less the
  shapes already placed, and that window holds 25.156%.
- **Eye margins** (eye-3). On the new layout the lanes keep 1.43 and 1.02 ns
  at training at the slow corner and 0.55 ns after a 10 K change, so the
  retraining step stays 10 K.
- **Documents.** The specification, the interface description, the data
  sheet and the integration notes state the held channel, the flush's
  alignment and the STATUS flags, the stall that loses no block, the output
  window, the lane clock's duty cycle and the gaps that a reader of the
  interface could not close.

Still open, each with its row in `tb/pending`:

- the DRC verdict on the new fill, whose longest job of the kit's extra
  rules had not ended when the release landed,
- the clock trunk width, after release 1.2's three attempts, with no new one,
- the slew at the lane clock multiplexer's input, 271 ps against 250 ps, and
  the routed utilization, 53.03% against the 52% target's 53%, both on the
  new layout, which the release does not lay out again,
- the retraining step of 10 K, which keeps 0.55 ns against the 0.5 ns
  needed, the lane clock's duty cycle, counted at exactly 12.5 ns high and
  low, and the eye margin model's remaining limits,
- the bench's limits: the sign-off list near its 40 s, the STATUS window met
  for certain in one run only, the streamed mode change in two modes, the
  watches of held channels, three checks that run in `make regress` only,
  one Liberty slew and load for all data pads, and a lane near the eighth tap
  switching eyes between trainings,
- `make proofs`, not run again on release 1.4, which ends on the earlier
  attempts at mutant 18 and on a bad input decided only on a shorter delay
  line,
- the 414 reset ties that pass the probe, argued by class, and the netlist
  simulations' model limits.

## Release 1.3

Release 1.3 changes the bench, the model, the netlist simulations and the
documents. Its RTL and layout are release 1.2's.

- **Layout** (gds-1). A clean `make gds` gives release 1.2's layout.
  `make layout-compare` holds the final DEF and GDS to a digest of release
  1.2's, each DEF section, cell and layer hashed after sorting. The DEF of a
  clean build equals signoff-9's byte for byte, and the GDS differs only in
  its creation dates.
- **Pads' edge delays** (bench-eye-1, design review S15). The runs at each
  corner drive lane_d and lane_clk through the input pad's rise and fall
  delays from the kit's pad Liberty, so the pulse narrowing and the lane
  clock pad's skew between its two edges reach the capture registers. Both
  eye runs, the late run and the drift run pass with them.
- **Model and cases** (bench-eye-1). The model follows the bench's eye model,
  with rise and fall delays and the pads, and writes each corner's expected
  taps. The bench checks every lane against these cases and its own copy of
  the rule against the model, and `make eye-cases-bad` shows it failing on
  cases from a deliberately wrong rule.
- **Eye margins** (eye-2). On release 1.2's layout the lanes keep 1.39 and
  1.03 ns at training at the slow corner and 0.52 ns after a 10 K change, so
  the retraining step stays 10 K. All twelve cells on the lane paths now have
  SPICE runs of their own.
- **Survivors** (proofs-1). Control mutant 93 fails the spi run's shaped eyes.
  Mutants 6, 13, 18, 21 and 103 and the 44 TAP probe ties are proved equal to
  the design at every pin from reset, each proof failing on its bad inputs.
- **Netlist simulations** (sdf-1, xprop-2). The 410 SDF entries that were
  left unapplied are wires to antenna diodes and zero-delay wires to bond
  pads, and the TAP and scan shift benches now apply all of them. The
  reset-tie probe with traffic catches 159 of 573 ties and argues the rest by
  class.
- **Review** (design review S23 to S28). A fresh review of the changed bench,
  model and run list found six weaknesses, each now fixed and shown failing
  on its bad input. The sign-off drift run retrains, the pads' edges are
  checked at the pins, and a delay cell run without a case fails.
- **Bench time** (bench-time-1). The sign-off list's twelve runs took 76.4 s
  of CPU together on release 1.2's bench, on a loaded machine, and 38.5 s on
  the final bench with no other run on the machine, against the 40 s that
  sign-off allows. The bench's task waits share one trigger per
  variable, the lane pins follow the converter model through one process,
  and the runs with delay cells hold five trainings where they held eight.
  The checks that left the list for its time run in `make regress`.

Release 1.3 had no release runs of its own, since release 1.4 followed it.

## Release 1.2

Release 1.2 is commit ca8acc1, recorded in `runs/signoff-9.rst`,
`runs/release-5.rst` and `runs/handoff-5.rst`. It changes the layout only.

- **Cell area** (area-3). Placement no longer buffers scan_en, which the scan
  stage rebuilds anyway, and gives both domain resets trees of eight sinks a
  buffer by location. The scan_en tree is of inverters sized for the 40 ns
  shift clock. The memories take their clock from buffers of their own on the
  root buffer's net, a lead of 1.2 ns at the slow corner over their write
  registers, which takes most of the write data's hold cells away. The
  repairs' crosstalk cures, which no limit asks for, stay off from the scan
  stage on. The routed layout holds 52.98% of the core, within the 52% target's
  one percentage point, where release 1.1 held 53.39%.
- **Clock trunks** (clock-2). The flow can draw the trunks before routing,
  and a trial layout so reached 89.2% of the trunk wire at twice the width on
  the top metals with no drawn trunk short. Sign-off's antenna check then
  failed 209 loads of 63 drawn trunks, so the release routes every trunk with
  the router and keeps the drawing switched off (design review S22). The trunk
  check now counts every trunk, also one that carries an antenna diode.
- **Forwarded clock.** A delay cell and a buffer at the out_clk pad's pin drive
  the pad, whose input took 432 ps of slew behind the multiplexer.
- **ECO** (eco-1). Leaf buffers whose clock slew would pass 150 ps at the
  typical corner are sized up. The one buffer that drove all fifth-level
  buffers of clk over 4 mm of trunk gets a copy beside it for the western
  half, which takes the tree's inputs from 274 to 239 ps at the slow corner.
  Each delay line net that the router led more than a tenth and 4 um longer
  than the same net's median over the lanes is routed again, which takes
  lane 9's longest step from 0.806 to 0.721 ns. Sign-off's worst hold slack
  falls from 0.085 to 0.069 ns with the trunk's new arrival.
- **Hand-off views.** The router's timer writes the models with the inputs of
  a gate that carry one signal timed apart, as sign-off times them, so the
  hold arcs of lane_d and tms fall within the cross-check's tolerance.
- **TAP test with the kit's models.** The first stage of each synchronizer
  that the sign-off configuration's crossing list names runs without timing
  checks, by instance, from an SDF that a script writes without them; every
  other check stays on.
- **Own checks.** The clock slew check reads every input of the clock tree,
  the tree's buffers, multiplexers and gates among them, as the requirements
  ask, and the trunk check no longer drops a trunk that carries a diode.
- **Plan.** The specification's Clock plan, Trunks as drawn and Floorplan
  sections describe the trunks and the one definition of utilization, and
  the design review adds S16 to S22.

Closed in this release: the routed utilization, the clock slew at every
clock and tree pin, the delay line step, the TAP test with the kit's models
at the slow SDF, the hand-off models' hold arcs and the out_clk pad's input
slew. Still open, each with its row in `tb/pending`:

- the clock trunks after the third attempt: 96,247 of 104,313 um of trunk wire
  at twice the width on the top metals, 175 of 348 trunk nets short
  (signoff-9). TopMetal1 carries a supply strap every 18.9 um over the cells,
  which leaves room for one trunk wire between two straps, the router keeps
  part of the wire below the top metals and writes wire near pins as taper,
  and the drawn trunks break sign-off's antenna count (clock-1, clock-2),
- the retraining step: the lanes hold 0.5 ns of margin only within 10 K of
  their training temperature at the slow corner, so the host retrains at
  every 10 K step (eye-1), and the margins rest on SPICE coefficients of four
  cells and a changed diode model of the input pad,
- the bench's limits, left to a later bench release: four surviving mutants
  and two in control logic, one of them (93, in the new selection rule)
  without a test or an argument, the sign-off list's time against its 40 s
  budget, the pads' edge delays not modelled, and a lane near the eighth tap
  switching eyes between trainings,
- the netlist simulations' limits: the four-state run without delays, SDF
  wires to the bond pads and antenna diodes not applied, 410 entries of the
  slow SDF not applied and not identified, 44 TAP probe ties argued and not
  proved.

## Release 1.1

Release 1.1 is commit a15d23c, recorded in `runs/signoff-6.rst`,
`runs/release-2.rst` and `runs/handoff-3.rst`, and release 1.0, commit
b38cd40, in `runs/signoff-5.rst` and `runs/release-1.rst`.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
and the tools that `tools/README.rst` lists with their versions. All results
go to `build/`, which may be a link to a cache folder.

    make ci            # the checks of every landing (the test command)
    make place         # synthesis, floorplan, pads, macros, grid and placement
    make gds           # scan, clock tree, routing, ECO, final database and GDS
    make signoff       # every sign-off check, then the project's own checks
    make signoff-summary   # verdict, own checks and listed misses of the last make signoff
    make signoff-summary-cases   # the summary's closing line and exit on its test inputs
    make own-verdict   # the judgement of listed misses on its test inputs
    make equiv         # the synthesized netlist against the RTL
    make check-floorplan
    make model         # regenerate tests/cases and run the model's tests
    make regress       # reset sweep, request collisions, late lane at the typical corner, whole-range drift
    make eye-cases-bad # the bench on cases from a deliberately wrong selection rule, which must fail
    make proofs        # the argued survivors and TAP probe ties against the design, from reset
    make xprop-probe   # the reset-tie probe with traffic on the final netlist
    make layout-compare   # build/flow's final DEF and GDS against the released layout
    make eye-margins   # lane eye margins and retraining step from a sign-off run's layout
    make handoff       # GDS, LEF, Liberty per corner, netlists, SPEF, SDC into build/handoff
    make datasheet-tables   # the data sheet's pinout and I/O timing from a sign-off run

`make ci` runs the reference model's tests and checks that the committed
cases regenerate unchanged, judges listed misses on the inputs of
`tests/cases/own_verdict`, holds the summary of `make signoff` to the
inputs of `tests/cases/signoff_summary`, runs `signoff run --only lock,design,bench`, the
mutants and the coverage, the flow through placement, the equivalence proof,
`signoff run --early` on the placed DEF and the floorplan check, and ends with
a count of passed and failed checks. It takes about 15 minutes on the
15-core machine.

`make signoff` rebuilds what changed up to the GDS and runs
`signoff run -j 8 signoff/lemgo_daq.toml --record --out build/signoff/full`,
whose output also goes to `build/signoff/full.log`. Whatever the verdict, it
then runs the project's own checks on the final database and that run's
results, one make target after another: the scan shift, TAP and four-state
simulations of the final netlist with the kit-model and SDF runs, and the
layout checks of `scripts/checks.mk` (`make own-checks`). Each target prints
its PASS and FAIL lines and then `own check TARGET: passed`,
`own check TARGET: failed on listed misses only` or
`own check TARGET: FAILED`.

Each of these checks also runs once on an input made wrong on purpose, in the
targets that end in `-bad` or `-cut` and in `make own-checks-bad`. Those runs
print FAIL and ERROR lines by design, so their output goes to files under
`build/own/after` and `build/own/bad`, and the console shows one line for
each, such as
`own check xprop-traffic-bad: passed, the bad input failed as it must`.
A bad input that is not caught prints its output and fails the target.

An own check whose every FAIL item stands in `tb/pending` as an `own:` row,
and whose runs all reached their verdict line, fails on listed misses only.
It keeps its FAIL line, `make own-checks` counts it apart from the passes
and the failures and prints it as a listed miss with its figure, and it
fails no target. Any other failure, an error line, a run without its verdict
or a FAIL item without its row fails the check as before. The release
has one listed miss, the clock trunk width (`own:trunk_width`).

`make signoff` ends with `make signoff-summary`, which prints the sign-off
verdict, the count of own checks and every listed miss with its FAIL line,
and which runs alone on the results of the last `make signoff`. Its last
line is one of three.

| closing line | when | exit |
|---|---|---|
| `make signoff: passed, signed off` | SIGNOFF PASS and every own check passed | 0 |
| `make signoff: not signed off, N listed misses (NAMES)` | SIGNOFF PASS and own checks failed on listed misses only | 0 |
| `make signoff: FAILED` | any other result | 2 |

Only the first signs the design off. The second exits 0 as the sign-off
command does for SIGNOFF OPEN, where all that failed is listed. The target
fails when the sign-off command exits non-zero or prints no SIGNOFF PASS,
when an own check fails other than on listed misses, and when the own
checks' summary or its listed misses are missing. In signoff-13 the whole target took 2 hours 4
minutes on a clean clone, 25 minutes of it for the layout and its GDS and 1
hour 30 minutes for the sign-off command, most of that in DRC with the kit's
extra rules.

The release run is
`signoff run signoff/lemgo_daq.toml --release --out build/signoff/release`
after `make gds`. It took 50 minutes with four cores in release-8, since a
release of this size leaves out the kit's extra DRC rules. It compares its figures with
`runs/signoff.csv`, which a whole sign-off of the same layout must have
written first.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lemgo_daq` |
| tb/ | the self-checking testbench, the delay cell's simulation model and the open items |
| model/ | reference model and the generator of `tests/cases` |
| constraints/ | SDC for the modes func and shift |
| flow/ | floorplan, pads, macros, grid, placement, scan, clock tree, routing, ECO, GDS and fill scripts |
| tools/ | everything that names the flow's tools |
| scripts/ | the project's own checks and simulations |
| signoff/ | sign-off configuration, the locked limits and the bond pad's views |
| runs/ | run table, run records, the sign-off record, layout pictures and IR and EM maps |
| doc/ | specification, interface, data sheet, integration notes, design review |
