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

The design is not signed off and the RTL is not frozen. The RTL, testbench,
reference model, constraints and the flow to GDS exist, one whole sign-off
run (signoff-1) has been made on the routed layout, and the landing checks
pass with the open items listed in `tb/pending`. The figures
below come from the runs named, on the RTL of the commit that carries this
table. Run records are in `runs/`.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 100 MHz at 1.08 V, 125 C | worst setup slack 0.000 ns in func, slow corner | route-3, sign-off timing |
| hold | 50 ps uncertainty, slow and fast corners | worst hold slack 0.094 ns | route-3, sign-off timing |
| placed timing | within 0.5 ns of the period | -0.05 ns before the clock tree | place-2 |
| cells | about 33,000, at most 66,000 | 40,189 after synthesis | place-1 |
| utilization | 52% | 52.7% after placement | place-1 |
| die | south edge sets the width | 4,140 x 2,242 um | place-1 |
| throughput | one block per 522 cycles | `FIGURE block_cycles 522` | testbench workload run |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30 | `make mutants`, listed open |
| coverage | 90% of lines and branches | 80.9% of lines, 70.9% of branches | signoff-1, not yet in CI |
| routing | no overflow, no router violation | 0 and 0 | route-3 |
| static IR drop | under 1.6% at the workload | 0.66% (8.0 mV) | signoff-1 |
| LVS | clean | passed | signoff-1 |
| DRC | clean, no waiver | 261 markers in 10 rules (fill density, seal ring) | signoff-1 |
| supply EM, clock trunks, TM2.bR, delay line span | own scripts | not written yet | |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
and the tools that `tools/README.rst` lists with their versions. All results
go to `build/`, which may be a link to a cache folder.

    make ci            # the checks of every landing (the test command)
    make place         # synthesis, floorplan, pads, macros, grid and placement
    make equiv         # the synthesized netlist against the RTL
    make check-floorplan
    make model         # regenerate tests/cases and run the model's tests

`make ci` runs the reference model's tests and checks that the committed
cases regenerate unchanged, runs `signoff run --only lock,design,bench` and
the mutants, the flow through placement, the equivalence proof,
`signoff run --early` on the placed DEF and the floorplan check, and ends with
a count of passed and failed checks. It takes about 15 minutes on the 15-core
machine.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lemgo_daq` |
| tb/ | the self-checking testbench, the delay cell's simulation model and the bench's open items |
| model/ | reference model and the generator of `tests/cases` |
| constraints/ | SDC for the modes func and shift |
| flow/ | floorplan, pads, macros, grid, placement, scan, clock tree, routing and ECO scripts |
| tools/ | everything that names the flow's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, design review |
