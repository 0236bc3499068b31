# Lemgo-DAQ

Lemgo-DAQ is a 16-lane waveform capture and streaming chip in IHP SG13G2 at
100 MHz. Sixteen DDR lane receivers with calibrated delay lines feed a channel
assembler, eight 1024x64 SRAM ring buffers hold the samples per channel, and a
packetizer streams 1,044-byte blocks with a CRC-32 on a 16-bit
source-synchronous port. An SPI port configures it and a TAP gives test
access. The chip is one flat sign-off level, `lemgo_daq`, with its 73-pad ring.

![placed layout](runs/place.png)

The Lemgo-DAQ specification, the interface description (pins and registers)
and the design review of the plan are in `doc/`.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow
through placement exist. Clock trees, routing, GDS and a whole sign-off run
are open, so most targets below have no measured figure yet.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 100 MHz at 1.08 V, 125 C | placed worst setup slack +1.49 ns, no clock tree | runs/README.rst, place-1 |
| cells | about 33,000, at most 66,000 | 40,189 after synthesis | runs/README.rst, synth-1 |
| utilization | 52% | 52.7% after placement | runs/README.rst, place-1 |
| die | south edge sets the width | 4,140 x 2,242 um | runs/README.rst, place-1 |
| throughput | one block per 522 cycles | open | testbench workload run |
| static IR drop | under 1.6% at the workload | not measured | |
| supply EM, clock trunks, TM2.bR | own scripts | not written | |
| DRC, LVS | clean, no waiver | not run | |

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
cases regenerate unchanged, runs `signoff run --only lock,design,bench`, the
flow through placement, the equivalence proof, `signoff run --early` on the
placed DEF and the floorplan check, and ends with a count of passed and failed
checks. Open sign-off items stand in `signoff/pending` and `tb/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lemgo_daq` |
| tb/ | the self-checking testbench and the delay cell's simulation model |
| model/ | reference model and the generator of `tests/cases` |
| constraints/ | SDC for the modes func and shift |
| flow/ | floorplan, pads, macros, grid and placement scripts |
| tools/ | everything that names the flow's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, design review |
