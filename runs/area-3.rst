area-3: cell area fixed where it grows
======================================

The figures of the stages and the added cells are those of a flow run of
commit cf16bef's flow files from the release 1.1 grid through the final
stage. The release build of commit 56ead2c, whose flow also buffers the
out_clk pad and sizes up seven leaf buffers in the ECO, finished at
982,960 um², 52.98%, and the own check on its sign-off run (signoff-7) reads
the same 52.98%.

The routed layout of release 1.1 holds 1,006,936 um² of standard cells,
53.39% of the core with the memories, against the specification's 52% and
the own check's tolerance of one point. The new layout holds 982,648 um²,
52.98%. The growth was counted by the repair that named each added cell
(``make growth-repairs``), with the net whose tree the cell belongs to, that
net's fanout behind the added repeaters and the half perimeter round its
sinks. Every net over the kit's fanout limit of 8, which sign-off holds on
every net, needs at least (fanout - 8) / 7 repeaters, 6,690 in this design.

Causes and fixes
----------------

Timing-driven placement buffers under ideal clocks. Of its 8,172 timing
cells in release 1.1, 6,849 stand on nets over the fanout limit, and the two
domain resets (4,779 and 4,435 reset pins) got 1,744 of them as chains up to
30 buffers deep, where a tree of eight sinks a buffer needs 1,321. scan_en
took 1,583 more, which the scan stage then threw away for a tree of its own.
Placement now holds scan_en until the scan stage and builds both reset trees
by location after global placement. The repairs' crosstalk cures, which
buffer reset nets and memory inputs though no limit of the specification
asks for them, are turned off from the scan stage on, where the reset trees
are also held. They stay on through placement, since on a placement made
without them the tree builder sized the lane tree too weak for the clock
slew limit.

The scan_en tree was of buf_2 leaves and buf_4 trunks, and the tree and
hold repairs of the later stages rebuilt it into 1,867 cells of 12,920 um².
Its count of 1,322 cells is the least that the fanout limit allows for 9,235
enable pins, so only its sizes changed. It is now of inverters, inv_1 at the
leaves up to inv_8 at the top, timed at the shift clock's 40 ns with the
enable's input delay of 10 ns and met with no exception, and it is held from
the scan stage on. The scan shift test passes on the final netlist.

A memory holds its write data past A_CLK by its library's hold, 0.99 ns at
the slow corner and 0.38 ns at the fast one. On the release 1.1 tree the
memory's clock came 0.19 ns (slow) and 0.08 ns (fast) after that of the
launching register, so the path of one data bit read, in ns from the
release 1.1 tree stage's report of g_bank[2] A_DIN[17] without its hold
cells::

  slow  launch 1.78 + clock to Q 0.38 = 2.16, required 1.97 + 0.15 - 0.20 + 0.99 = 2.91, slack -0.75
  fast  launch 0.76 + clock to Q 0.16 = 0.92, required 0.84 + 0.15 - 0.08 + 0.38 = 1.29, slack -0.37

with the flow's hold uncertainty of 0.15 ns at the memories' clock pins, so
each data and address bit took two delay cells. The need goes away once the
memories' clock leads the launching registers by 0.8 ns at the slow corner
and 0.42 ns at the fast one. The tree stage now gives each column's two
memory leaf buffers a buf_16 of their own beside the root buffer, on the
root buffer's net, so the rest of the tree keeps its load and the clock pad
its slew. The hold uncertainty stays at 0.15 ns.

::

  cts: clock of g_bank[2].u_sram_bank.u_macro from clknet_0__000643_, A_CLK at 1.084 ns at the slow corner, 0.877 ns earlier
  mem: write data setup                 worst slack 7.777 ns
  mem: address and control setup        worst slack 6.433 ns
  mem: read setup                       worst slack 1.579 ns
  mem: write data hold, fast            worst slack 0.121 ns
  mem: A_CLK arrival func_slow 1.048 to 1.202 ns
  mem: A_CLK arrival func_fast 0.371 to 0.427 ns
  mem: write register CLK arrival func_slow 2.415 to 2.547 ns
  mem: write register CLK arrival func_fast 0.887 to 0.939 ns

The ``mem:`` lines come from a timing session on the ECO layout with the
flow's extraction and constraints, a probe that is not in the repository.

On the routed layout the lead is 1.2 ns at the slow corner and 0.46 ns at
the fast one, but on the placement's estimates at the tree stage it was 0.88
ns at the slow corner, so that stage still put 578 hold cells on 446 of the
512 write data bits, where release 1.1 had 1,191. The read path gains the
lead, and the write and address paths keep over 6 ns of setup at the slow
corner.

Results
-------

::

  place: worst setup slack -1.058 ns, total negative slack -19.7 ns, cell area 951988 um2, utilization 52.45%
  scan: scan_en tree of 4 levels and 1322 inverters of 7601 um2 for 9235 sinks, 0 of them inverted, replaces 0 repeaters
  cts: func_slow -0.000/0.00 hold 0.196/0.00 func_fast -0.000/0.00 hold 0.050/0.00 shift_slow -0.000/0.00 hold 0.196/0.00 shift_fast -0.000/0.00 hold 0.050/0.00
  route: func_slow -0.000/0.00 hold 0.268/0.00 func_fast -0.000/0.00 hold 0.083/0.00 shift_slow -0.000/0.00 hold 0.268/0.00 shift_fast -0.000/0.00 hold 0.083/0.00
  finish: 52281 cells of 982648 um2 without fill, 52.98% of the core with the memories

The placement's worst setup slack is on a packetizer path under ideal
clocks, which the tree stage's repair closes.

==========  ======================  ======================
stage       release 1.1             area-3
==========  ======================  ======================
netlist     923,450 um², 51.96%     923,450 um², 51.96%
placement   960,692 um², 52.60%     951,988 um², 52.45%
scan        968,115 um², 52.73%     960,852 um², 52.60%
clock tree  999,061 um², 53.26%     977,548 um², 52.89%
route       1,005,887 um², 53.37%   982,695 um², 52.98%
final       1,006,936 um², 53.39%   982,648 um², 52.98%
==========  ======================  ======================

Cells added over all stages by the repair that named them, in cells and um²
(placement also takes out the netlist's 3,144 buffers, 27,664 um², in both
runs, and the scan and tree stages take out some of the cells that earlier
stages added):

============  ===============  ===============
repair        release 1.1      area-3
============  ===============  ===============
timing        9,300 / 64,375   5,484 / 37,525
fanout        1,785 / 13,748   1,274 / 11,746
slew          365 / 4,706      95 / 1,506
capacitance   164 / 1,248      134 / 1,201
reset tree    none             1,321 / 9,729
scan_en tree  1,322 / 12,209   1,322 / 7,600
hold          1,531 / 21,577   656 / 6,624
clock tree    1,592 / 19,710   1,533 / 18,661
tie           217 / 1,575      217 / 1,575
antenna       301 / 1,638      324 / 1,764
============  ===============  ===============

No cell was added for a long wire or a port, in either run.

Tried and left
--------------

Each placement idea was first judged at placement, on the release 1.1 grid.

============================================  ===========  =======  ========
placement                                     cell area    util.    WNS
============================================  ===========  =======  ========
release 1.1                                   960,692      52.60%   -0.173
scan_en held                                  949,722      52.41%   -1.096
and crosstalk cures off                       946,467      52.36%   -0.214
and no repair inside global placement         962,889      52.64%   +0.014
and area_per_period 0.3                       946,264      52.35%   -0.560
and resets held through global placement      945,184      52.33%   -3.965
and reset trees after global placement        945,879      52.35%   -0.214
and repair in the late pass only              948,278      52.39%   -0.060
scan_en held, reset trees, cures on (area-3)  951,988      52.45%   -1.058
============================================  ===========  =======  ========

A row that starts with "and" adds to the row of the cures, but the late
pass, which adds to the reset trees' row above it. The cures' row with the
reset trees saved the most, and its layout routed at 52.94%, but its lane
tree broke the clock slew limit (see below), so area-3 keeps the cures
through placement.

Holding the resets through global placement left the output port's delay
cells far from their pads. For the memories' clock, a latency on their clock
pins that the tree builds as skew removed all but 13 hold cells at 1.5 ns,
but the tree then came 0.5 ns later everywhere else and the lane tree with
it, and lane_d into capture_fall_q missed hold by 0.106 ns at the fast corner
behind the held delay line. Moving the memories' leaf buffers onto upper
tree nets loaded the trunk and delayed the whole tree by 0.8 ns. Buffers on
the clock pad's net gave a lead of 1.5 ns and 11 hold cells at the tree stage,
but raised the pad's slew to 0.34 ns against the 0.25 ns limit. With the
cures off through placement, holding the reset trees from placement on reached 52.84%,
but lane_d into capture_fall_q of lane 14 then missed hold by 0.012 ns, which
the ECO cannot mend behind the held delay line.

What failed or stays open
-------------------------

With the cures off through placement as well, the routed layout reached
980,640 um², 52.94%, but the tree builder sized the lane tree's upper buffers
at buf_1 and buf_2, also with the unchanged tree stage, and the route
stage's limit report held 162 lane tree leaf inputs over the clock slew
limit of 0.25 ns, up to 0.49 ns. With the cures on through placement the
report holds 38 slew markers where release 1.1 had 27. The new ones are the
lane clock's root into clk_mux at 0.35 ns and the clk tree's fifth level at
0.28 ns, which were not mended. On the release build the project's clock
slew check reads the fifth level's input, clkbuf_5_1_0__000643_/A, at 274 ps
at the slow corner against 250 ps, while every register's clock pin stays
within it and sign-off's clock and electrical groups pass (signoff-7). The
limit report also holds 58 clock nets over the fanout limit where release
1.1 had 23. Sign-off counts antenna diodes as capacitance and not as fanout,
and its electrical group passes.

The release build's delay line of lane 9 takes 0.806 ns from tap 23 to tap
24 (fall) at the slow corner against the specification's 0.8 ns, where every
other step of every lane stays under 0.731 ns and signoff-6's longest was
0.764 ns. The net between the two taps is a few micrometres long, but the
outputs of lane 9's multiplexers behind tap 24 on the first and second level
run 88 and 141 µm, against 61 to 79 and 115 to 118 µm in lanes 8 and 10, so
the router's detours there are the likely cause; it was not confirmed by a
path report.

The lead that the tree stage reads on the placement's estimates is smaller
than the routed one, so 578 hold cells on write data remain. A memory clock
hung straight on the buffer's long wire, without the leaf buffer, came later,
not earlier, since that wire is no trunk. The route stage adds 367 fanout
buffers, and the 5,010 timing cells of placement include 1,301 on nets
within the fanout limit, which were left as they are. The routed layout
meets the bound by 0.02 points only.
