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
design review. For S7 and S8 (commit b61778c) each tap of the delay line
drives one load, with `LANE_TAPS` 56 and `LEAD_CELLS` 11. For S9, S10 and the
centre rule's rounding (commit f37c0ba) the eye scan takes the first usable
eye, an eye cut by tap 0 included, and the earlier middle tap of an even run,
and the specification derives a retraining step of 10 K from the margins of
every corner (eye-1). The die outline, pinout, floorplan and clock plan did
not change.

Release 1.1 is commit a15d23c. A clean clone of it beside the locked limits,
with an empty build, ran `make gds` and then `make signoff`, which runs
`signoff run signoff/lemgo_daq.toml --record` in both modes, func and shift,
at every corner, and then the project's own checks (signoff-6). Its verdict
was SIGNOFF PASS, with 29 groups passed, lock, DRC and LVS among them, and
frozen, rebuilt, levels, faults and record with nothing to judge.
`signoff run signoff/lemgo_daq.toml --release` on the same build gave
SIGNOFF PASS with 30 groups passed, the record 19 of 19 among them
(release-2). The project's own checks pass but for the clock trunk width, the
routed utilization and the TAP test with the kit's models at the slow SDF,
which stay open below. The run records are in
`runs/`, and every open item stands in `tb/pending` with its figure.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 100 MHz at 1.08 V, 125 C | worst setup slack 0.000 ns at a scan lockup latch that borrows; register to register 0.624 ns in func and 17.087 ns in shift, memory to register 0.521 ns in func | signoff-6 |
| hold | 50 ps uncertainty, both modes and corners | worst hold slack 0.048 ns | signoff-6 |
| output port | lag of 1.0 to 6.0 ns into 10 pF | 3.74 to 5.66 ns slow, 1.31 to 2.43 ns fast; setup slack 0.043 ns | signoff-6, data sheet |
| lane inputs | 0.5 ns from the chosen tap to each edge of the eye | at least 1.09 ns at training (slow corner), kept within 10 K of the training temperature, the retraining step | eye-1 |
| utilization | 52% | 51.96% at the floorplan, 53.39% routed (own check fails at 1 point) | signoff-6 |
| die | 4,140 x 2,284 um, the locked goal | 4,140 x 2,284 um | signoff-6 |
| throughput | one block per 522 cycles | `FIGURE block_cycles 522` | signoff-6 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-6 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | signoff-6 |
| routing | no overflow, no router violation | routing group 4 of 4 | signoff-6 |
| DRC | clean, no waiver | 0 markers, 863 rules with density (591 in the release run) | signoff-6, release-2 |
| LVS | clean | 25 of 25 items | signoff-6 |
| static IR drop | under 1.6% at the workload | 0.67% (8.01 mV) on VDD, 0.53% (6.31 mV) on VSS | signoff-6 |
| supply EM | under 50% of DC current density at 1.25 times the workload | worst Metal1 rail at 74.9% of that limit, worst via 49.1% | own check on signoff-6 |
| delay line span | at least 13.0 ns at the fast corner | 13.401 ns (lane 3) | own check on signoff-6 |
| delay line step | under 0.8 ns at the slow corner | 0.764 ns (lane 11) | own check on signoff-6 |
| gate-level eye and drift | taps within one step of the model | the eye runs at both corners, the late run and the drift run with its retrainings pass on the synthesized and the final netlist, 24 of 24 items | signoff-6 gatesim |
| output port skew | within 300 ps | 95 ps slow, 44 ps fast | own check on signoff-6 |
| clock slew | at most 250 ps at every clock pin and clock tree input | clock pins 198 ps slow, 105 ps fast; tree inputs 432 ps slow at the out_clk pad's core input, open, and 186 ps fast; both modes | own check on signoff-6 |
| clock trunks | TopMetal, twice minimum width | 33,859 of 41,115 um, open | own check on signoff-6 |
| clock trunk current | under 50% of DC current density | worst 25.6% of that limit | own check on signoff-6 |
| TM2.bR | 5 um beside wide TopMetal2 lines | no violation | own check on signoff-6 |
| netlist simulations | scan shift, TAP, four-state on the final netlist | scan shift of 4 chains, TAP (37 checks), four-state with traffic and with TCK running pass; with the kit's models the slow-SDF TAP test fails on 8 hold checks at the SPI pin synchronizer's first stage (open), the others pass | signoff-6 |

The clock row's figures are slacks at the slow corner. The lockup latch
borrows time in both modes, so its path ends at 0.000 ns. The register to
register figures are the worst endpoint slacks of the setup checks in
signoff-6's timing facts for each mode, with the paths from and to the
lockup latches, from ports and from the memories left out:
`u_dp_ctrl.active_mode_q[1]` to `u_chan_asm.group_byte_q[1][3]` in func and
the half-cycle path into `fall_hold_q` of lane 7 in shift, where the scan
clock's period is 40 ns.

Open items, each with its row in `tb/pending`:

- the clock trunks: 33,859 of 41,115 um of trunk wire on the top metals at
  twice the width; the router keeps the nets nearest the clock pads below
  them (clock-1),
- utilization of the routed layout, 53.39% against 52% within one point,
  after area-2 took out the added area that had a fixable cause,
- the retraining step: the lanes hold 0.5 ns of margin only within 10 K of
  their training temperature at the slow corner, so the host retrains at
  every 10 K step (eye-1), and the margins rest on SPICE coefficients of four
  cells and a changed diode model of the input pad,
- the bench's limits: four surviving mutants and two in control logic, one
  of them (93, in the new selection rule) without a test or an argument, the
  sign-off list at 65.5 s against its 40 s budget, the pads' edge delays not
  modelled, a lane near the eighth tap switching eyes between trainings, and
  the reset sweep, the request collisions and the drift over the whole
  temperature range only in `make regress`,
- the TAP test with the kit's models and the slow SDF, which fails on 8 hold
  checks at the SPI pin synchronizer's first stage, an asynchronous input
  that the check does not set apart,
- the clock slew at the out_clk pad's core input, 432 ps at the slow corner
  against 250 ps, behind the out_clk multiplexer (own-checks),
- the netlist simulations' limits: the four-state run without delays, SDF
  wires to the bond pads and antenna diodes not applied, 44 TAP probe ties
  argued and not proved,
- the hand-off models' hold arcs of lane_d and tms, up to 92 ps above the
  netlist's timing against a tolerance of 10 ps or 1%, since the timer that
  writes them adds a term for inputs that switch together (handoff-2).
  Models written by OpenROAD match the netlist's timing but write the supply
  pins as inputs and lack early output arcs, so the router's stay.

## Release 1.1

Release 1.1 is commit a15d23c. Its release run,
`signoff run signoff/lemgo_daq.toml --release`, gave SIGNOFF PASS with 30
groups passed and frozen, rebuilt, levels and faults with nothing to judge
(release-2, 34.5 minutes). As a release of over 10,000 cells, its DRC left
out the kit's extra rules, which the whole sign-off of the same build ran
(signoff-6). The own checks, the netlist simulations and the
hand-off views of that build are recorded in `runs/signoff-6.rst`,
`runs/own-checks.rst`, `runs/netlist-sims.rst` and `runs/handoff-3.rst`, and
the layout's closure in `runs/closure-2.rst`. The chip is signed off by the
sign-off command. The open items above are the project's own targets and
checks that it does not judge, and each stays listed. Commits after a15d23c
change the reference model, run records, documents and pending rows only.
Release 1.0, commit b38cd40, is recorded in `runs/signoff-5.rst` and
`runs/release-1.rst`.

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
SIGNOFF PASS. In release 1.0 two own checks fail, the clock trunk width and the routed
utilization, and in release 1.1 also tap-sim-kit-slow, all listed in
`tb/pending`. Their lines,
`FAIL utilization` and `FAIL trunk_width`, are printed in the output of
`make own-checks`, a few lines above `own check utilization: FAILED` and
`own check clock-trunks: FAILED`. The summary
`own checks: 4 passed, 2 failed, 0 items not judged` and
`own check own-checks: FAILED` follow, and the lines stand also in
`build/own/utilization.log` and `build/own/clock_trunks.log`. The sign-off
verdict is printed before all of them. `make signoff` took 153.6 minutes
in signoff-6, most of it in DRC with the kit's extra rules, while other runs
shared the machine.

The release run is
`signoff run signoff/lemgo_daq.toml --release --out build/signoff/release`
after `make gds`. It took 34.5 minutes in release-2, since a release of this
size leaves out the kit's extra DRC rules.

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
