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

The RTL is frozen at commit d31395d. The die outline at freeze is
4,140 x 2,284 um (9,455,760 um²), which 52% utilization gives at the
synthesized netlist, with a core of 3,519.84 x 1,659.42 um. The seal ring adds
62 um on each side, for a chip of 4,264 x 2,408 um. After freeze an RTL change
needs a reason from a report, a review finding or a failing test.

The design is not signed off. The whole sign-off run signoff-2 rebuilt the
flow from a clean checkout to GDS and ran every check in both modes, func and
shift, at every corner. Its verdict was FAIL on two groups: coverage failed only on a pending row
that the bench no longer needed, and mutants stood open at 22 of 30 with the
bench of that commit. The other 27 groups passed, DRC and LVS among them.
The bench of the present commit catches 27 of 30 mutants and reaches the
coverage bar in the landing checks. The project's own layout checks ran on
the results of signoff-2, and the netlist simulations on the same layout. Every open item stands in `tb/pending` with its figure, and
the run records are in `runs/`.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 100 MHz at 1.08 V, 125 C | worst setup slack 0.000 ns in func at the slow corner, at a scan lockup latch that borrows | signoff-2 |
| hold | 50 ps uncertainty, both modes and corners | worst hold slack 0.094 ns | signoff-2 |
| placed timing | within 0.5 ns of the period | -0.054 ns before the clock tree | place-2, flow report of signoff-2 |
| cells | about 33,000, at most 66,000 | 39,732 after synthesis, buffers and ties aside | signoff-2 |
| utilization | 52% | 51.94% at the floorplan, 53.76% routed (own check fails at 1 point) | signoff-2 |
| die | south edge sets the width | 4,140 x 2,284 um | signoff-2 |
| throughput | one block per 522 cycles | `FIGURE block_cycles 522` | bench, CI |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `make mutants`, CI |
| coverage | 90% of lines and branches | 98.8% of lines, 97.5% of branches | `make coverage`, CI |
| routing | no overflow, no router violation | 0 and 0 | signoff-2 |
| static IR drop | under 1.6% at the workload | 0.68% (8.1 mV) on VDD, 0.55% on VSS | signoff-2 |
| supply EM | under 50% of DC current density at 1.25 times the workload | worst wire 88.7% of that limit (Metal1 rail), worst via 51.2% | own check on signoff-2 |
| LVS | clean | 25 of 25 items passed | signoff-2 |
| DRC | clean, no waiver | 0 markers, 863 rules with density | signoff-2 |
| delay line span | at least 12.5 ns at the fast corner | 14.716 ns (lane 6) | own check on signoff-2 |
| delay line step | under 0.8 ns at the slow corner | 0.940 ns (lane 0), open | own check on signoff-2 |
| output port skew | within 300 ps | 84 ps slow, 30 ps fast | own check on signoff-2 |
| clock trunks | TopMetal, twice minimum width | none, the stock tree on Metal2 to Metal5, open | own check on signoff-2 |
| clock trunk current | under 50% of DC current density | worst 14.3% of that limit | own check on signoff-2 |
| TM2.bR | 5 um beside wide TopMetal2 lines | no violation | own check on signoff-2 |
| scan shift | every chain on the final netlist | 4 chains of 2,304 to 2,305 registers, no mismatch | signoff-2 |
| TAP, four-state | on the final netlist | 35 TAP checks pass, control outputs known after reset | `make tap-sim xprop-sim` on the layout of signoff-2 |

Open items, each with its row in `tb/pending`:

- the delay line step at the slow corner (0.940 ns against 0.8 ns on every
  lane, design review finding S7),
- the clock trunks, which the flow builds as the stock tree on Metal2 to
  Metal5 rather than on TopMetal,
- utilization of the routed layout, 53.76% against 52% within one point,
- the gate-level eye and drift runs of the final netlist, where hold repair
  ahead of each delay line moves the chosen taps two to four steps from the
  model's (design review finding S8),
- clock slew, which the constraints do not limit, so the own check has nothing
  to judge,
- a whole sign-off run of the present commit, which differs from signoff-2
  in the bench and the project's own checks only; signoff-3 ran every group
  but DRC on it (gatesim open as above, all others passing) and was stopped
  before its DRC finished,
- the bench's own weaknesses and the netlist simulations' limits listed there.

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

`make ci` runs the reference model's tests and checks that the committed
cases regenerate unchanged, runs `signoff run --only lock,design,bench`, the
mutants and the coverage, the flow through placement, the equivalence proof,
`signoff run --early` on the placed DEF and the floorplan check, and ends with
a count of passed and failed checks. It takes about 15 minutes on the
15-core machine.

`make signoff` rebuilds what changed up to the GDS, runs
`signoff run signoff/lemgo_daq.toml --record` and then the project's own
checks: the scan shift, TAP and four-state simulations of the final netlist,
the layout checks of `scripts/checks.mk` on the run's results, and each of
them on an input made wrong on purpose. It takes about three hours, most of
it in DRC.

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
| doc/ | specification, interface, design review |
