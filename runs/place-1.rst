place-1: first synthesis and placement at full size
===================================================

The first synthesis of the whole RTL, with ``LANE_TAPS`` at 54, gave 40,189
cells, of which 8,513 are registers, 77 pads and 8 SRAMs. That is 22% over the
plan's estimate of 33,000 and well inside the limit of 66,000. The lane
receivers hold almost half of it, and ``LANE_TAPS`` cannot move the count
much, since one more tap adds one delay cell a lane (16 cells) while the tap
multiplexer stays the same from 40 to 56 taps. The tap count therefore
follows the delay line's span alone.

=================  =========  ===========
unit               instances  cells, all
=================  =========  ===========
lane_rx            16         18,384
chan_asm           1          7,084
buf_mgr            1          5,831
packetizer         1          3,327
spi_regs           1          1,504
sram_bank          8          1,392
lane_ctrl          1          1,252
other units        7          1,415
=================  =========  ===========

The per-unit counts come from a build that keeps the units' hierarchy, whose
total is 40,277 cells.

The first placement missed setup at the slow corner by 0.98 ns in the
packetizer, from its read pointer through the payload word select to the
CRC, where minimum-size cells drove the word select's heavy load. That run
used a draft of the packetizer. The committed packetizer, which reached
+1.78 ns in synthesis alone, gave +1.49 ns on the same floorplan::

  place: worst setup slack 1.493 ns, total negative slack 0.0 ns, cell area 889544 um2, utilization 52.70%

==================  ===========  ===========
placement           before       after
==================  ===========  ===========
worst setup slack   -0.98 ns     +1.49 ns
total negative      -19.2 ns     0.0 ns
utilization         52.78%       52.70%
==================  ===========  ===========

That placement had dropped the output port's delay cells, which place-2
found and mended. The die came out 4,140 µm wide rather than the plan's
4,000 µm, because the kit's bond pads stand 70 µm outside the pad cells.
