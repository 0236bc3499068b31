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

The RTL was frozen at commit d31395d with a die of 4,140 x 2,284 um
(9,455,760 um², the locked goal on die_area_um2) and a core of
3,519.84 x 1,659.42 um. The seal ring adds 62 um on each side, for a chip of
4,264 x 2,408 um. Two functional changes followed, each for findings of the
design review: each tap of the delay line drives one load (S7, S8, commit
b61778c), and the eye scan takes the first usable eye with a retraining step
of 10 K (S9, S10, commit f37c0ba). The RTL stands in the locked sign-off
set, and from release 1.3 on the testbench, the test cases and `design.json`
are the project's again.

Release 1.2 is commit ca8acc1, a change of the layout only; its function
is release 1.1's. A clean clone of it beside the locked set, with an empty
build, ran `make gds` and then `make signoff`, which runs
`signoff run signoff/lemgo_daq.toml --record` in both modes, func and shift,
at every corner, and then the project's own checks (signoff-9). It gave
SIGNOFF PASS. `signoff run signoff/lemgo_daq.toml --release` on the same
build gave SIGNOFF PASS too (release-5), as it did again against signoff-9's
own figures at commit 05f2444, and `make handoff` with its
cross-check passed all 17 items (handoff-5). The run records are in `runs/`,
and every open item stands in `tb/pending` with its figure.

Release 1.3 changes the bench, the model, the netlist simulations and the
documents, and keeps release 1.2's RTL and layout. Its work is described
below under Release 1.3. The release runs of its clean checkout are not yet
recorded, so the figures of the table are release 1.2's where no other run is
named.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 100 MHz at 1.08 V, 125 C | worst setup slack 0.000 ns | signoff-9 |
| hold | 50 ps uncertainty, both modes and corners | worst hold slack 0.069 ns | signoff-9 |
| output port | lag of 1.0 to 6.0 ns into 10 pF | setup and hold of out_d, out_valid against out_clk met in both modes | signoff-9 |
| lane inputs | 0.5 ns from the chosen tap to each edge of the eye | at least 1.03 ns at training (slow corner) on release 1.2's layout, 0.52 ns after a 10 K change of temperature | eye-2 |
| utilization | 52% within one percentage point on the routed layout | 52.98%, 983,058 um² of cells and 2,111,569 um² of memories | own check on signoff-9 |
| die | 4,140 x 2,284 um, the locked goal | 4,140 x 2,284 um | signoff-9 |
| throughput | one block per 522 cycles | `FIGURE block_cycles 522` | signoff-9 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20, the survivors proved equivalent | after13 in bench-time-1, proofs-1 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.9% of branches | after13 in bench-time-1 |
| routing | no overflow, no router violation | routing group 4 of 4, 0 router violations | signoff-9 |
| DRC | clean, no waiver | 0 markers on 863 rules with the kit's extra rules | signoff-9 |
| LVS | clean | 25 of 25 items | signoff-9 |
| static IR drop | under 1.6% at the workload | 0.66% (7.93 mV) on VDD, 0.52% (6.29 mV) on VSS | signoff-9 |
| supply EM | under 50% of DC current density at 1.25 times the workload | worst Metal1 rail at 74.5% of that limit, worst via 48.5% | own check on signoff-9 |
| delay line span | at least 13.0 ns at the fast corner | 13.378 ns (lane 15) | own check on signoff-9 |
| delay line step | under 0.8 ns at the slow corner | 0.744 ns (lane 5, tap 48 fall) | own check on signoff-9 |
| gate-level eye and drift | taps within one step of the model | the eye runs at both corners, the late run and the drift run with its retrainings pass on the synthesized and the final netlist, 24 of 24 items | signoff-9 gatesim |
| output port skew | within 300 ps | 147 ps slow, 78 ps fast | own check on signoff-9 |
| clock slew | at most 250 ps at every clock pin and clock tree input | 239 ps slow at clkbuf_5_1_0__000643_/A, 145 ps fast | own check on signoff-9 |
| clock trunks | TopMetal, twice minimum width | 96,247 of 104,313 um, 175 of 348 trunk nets short, open | own check on signoff-9 |
| clock trunk current | under 50% of DC current density | worst 26.9% of that limit | own check on signoff-9 |
| TM2.bR | 5 um beside wide TopMetal2 lines | no violation | own check on signoff-9 |
| netlist simulations | scan shift, TAP, four-state on the final netlist | all pass, the TAP and scan shift tests with the kit's models at the slow and fast SDF with every entry applied | sdf-1 on signoff-9's layout |
| hand-off views | arcs within 10 ps or 1% of the netlist's timing | 17 of 17 items, worst arc +0.015 ns (slow), +0.006 ns (typical), -0.002 ns (fast) | handoff-5 |

The clock row's figures are slacks at the slow corner. The lockup latch
borrows time in both modes, so its path ends at 0.000 ns.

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
- **Alignment error** (regress-2). A channel whose lanes find three word
  indices is released at the end of training and sends the training pattern
  as data, against the specification's Resets section. This is an RTL fault of
  this revision, listed as `rtl_alignment_capture` with its failing
  regression run, and the host's workaround is in the specification.
- **Review** (design review S23 to S28). A fresh review of the changed bench,
  model and run list found six weaknesses, each now fixed and shown failing
  on its bad input. The late run accepts either a held channel or the
  fault's exact blocks at each lane's specified phase, the fault's strict run
  stands alone in `make regress-faults`, the sign-off drift run retrains, the
  pads' edges are checked at the pins, and a delay cell run without a case
  fails.
- **Bench time** (bench-time-1). The sign-off list's twelve runs took 76.4 s
  of CPU together on release 1.2's bench, on a loaded machine, and 38.5 s on
  the final bench with no other run on the machine, against the 40 s that
  sign-off allows. The bench's task waits share one trigger per
  variable, the lane pins follow the converter model through one process,
  and the runs with delay cells hold five trainings where they held eight.
  The checks that left the list for its time run in `make regress`.

Still open, each with its row in `tb/pending`:

- the RTL fault above (`rtl_alignment_capture`), whose run fails in
  `make regress-faults`, and the late run's watch of 56 us after training,
- the clock trunk width, after release 1.2's three attempts, with no new one,
- the retraining step of 10 K, which keeps 0.52 ns against the 0.5 ns needed,
  and the eye margin model's remaining limits (fixed cell loads, wires and
  setup and hold at their corner values, no jitter),
- the bench's limits: the list under 40 s only on a quiet machine, three
  checks that run in `make regress` only, one Liberty slew and load for all
  data pads, a lane near the eighth tap switching eyes between trainings,
- `make proofs`, which ends on the earlier attempts at mutant 18 and on a bad
  input decided only on a shorter delay line,
- the 414 reset ties that pass the probe, argued by class, and the netlist
  simulations' model limits.

The release runs of release 1.3, `make gds` with the layout comparison,
`make signoff`, `make handoff` and the release run from a clean checkout of
the release commit, are not yet recorded.

## Release 1.2

Release 1.2 changes the layout only.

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
    make equiv         # the synthesized netlist against the RTL
    make check-floorplan
    make model         # regenerate tests/cases and run the model's tests
    make regress       # reset sweep, request collisions, late lane at the typical corner, whole-range drift
    make regress-faults   # the listed RTL fault's run, which fails while the fault lasts
    make eye-cases-bad # the bench on cases from a deliberately wrong selection rule, which must fail
    make proofs        # the argued survivors and TAP probe ties against the design, from reset
    make xprop-probe   # the reset-tie probe with traffic on the final netlist
    make layout-compare   # build/flow's final DEF and GDS against release 1.2's layout
    make eye-margins   # lane eye margins and retraining step from a sign-off run's layout
    make handoff       # GDS, LEF, Liberty per corner, netlists, SPEF, SDC into build/handoff
    make datasheet-tables   # the data sheet's pinout and I/O timing from a sign-off run

`make ci` runs the reference model's tests and checks that the committed
cases regenerate unchanged, runs `signoff run --only lock,design,bench`, the
mutants and the coverage, the flow through placement, the equivalence proof,
`signoff run --early` on the placed DEF and the floorplan check, and ends with
a count of passed and failed checks. It takes about 15 minutes on the
15-core machine.

`make signoff` rebuilds what changed up to the GDS and runs
`signoff run -j 8 signoff/lemgo_daq.toml --record --out build/signoff/full`.
Whatever the verdict, it then runs the project's own checks on the final
database and that run's results, one make target after another: the scan
shift, TAP and four-state simulations of the final netlist with the
kit-model and SDF runs, the layout checks of `scripts/checks.mk`
(`make own-checks`), and each of them on an input made wrong on purpose.
Each target prints its PASS and FAIL lines and then
`own check TARGET: passed` or `own check TARGET: FAILED`.

`make signoff` exits with an error, make's exit 2, when the sign-off command
fails or when any own check fails, so it fails even when the verdict is
SIGNOFF PASS. In release 1.2 one own check fails, listed in `tb/pending`:
the clock trunk width (`FAIL trunk_width` in `build/own/clock_trunks.log`),
which prints its FAIL line in the output of `make own-checks`, a few lines
above `own check clock-trunks: FAILED`, and the summary
`own check own-checks: FAILED` follows. The sign-off verdict is printed
before it. In signoff-9 the sign-off command took 3 hours 11 minutes, most of it in
DRC with the kit's extra rules.

The release run is
`signoff run signoff/lemgo_daq.toml --release --out build/signoff/release`
after `make gds`. It took 44.8 minutes in release-5, since a release
of this size leaves out the kit's extra DRC rules. It compares its figures
with `runs/signoff.csv`, which a whole sign-off of the same layout must have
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
