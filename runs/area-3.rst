area-3: cell area fixed where it grows
======================================

Draft. The figures are those of the flow run of commit 0e38ff8 in the area
worktree's build folder, from the grid through the final stage, against the
release 1.1 flow results that the same folder held before. No sign-off run
and no GDS were made of the new layout, and the integrator's final run
replaces the figures.

The routed layout of release 1.1 holds 1,006,936 um² of standard cells,
53.39% of the core with the memories, against the specification's 52% and
the own check's tolerance of one point. The new layout holds 980,640 um²,
52.94%. The growth was counted by the repair that named each added cell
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
buffered reset nets and memory inputs though no limit of the specification
asks for them, are turned off in the tool layer and stay off in the later
stages.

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
launching register, so the path of one data bit read::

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

  cts: clock of g_bank[2].u_sram_bank.u_macro from clknet_0__000643_, A_CLK at 1.059 ns at the slow corner, 1.014 ns earlier
  mem: A_CLK arrival func_slow 1.042 to 1.199 ns, write registers 2.565 to 2.776 ns
  mem: A_CLK arrival func_fast 0.368 to 0.428 ns, write registers 0.944 to 1.033 ns
  mem: write data setup 7.371, address and control setup 6.275, read setup 1.732 ns (slow)

The lead is 1.0 to 1.1 ns at the slow corner and about 0.5 ns at the fast
one, so the tree stage still puts 250 hold cells on 154 of the 512 write data
bits, those with the least lead. The read path gains the lead, and the write and address paths keep over
6 ns of setup at the slow corner.

Results
-------

::

  place: worst setup slack -0.214 ns, total negative slack -0.2 ns, cell area 945879 um2, utilization 52.35%
  scan: scan_en tree of 4 levels and 1322 inverters of 7601 um2 for 9235 sinks, 0 of them inverted, replaces 0 repeaters
  cts: func_slow -0.000/0.00 hold 0.233/0.00 func_fast -0.000/0.00 hold 0.050/0.00 shift_slow -0.000/0.00 hold 0.233/0.00 shift_fast -0.000/0.00 hold 0.050/0.00
  route: func_slow -0.000/0.00 hold 0.128/0.00 func_fast -0.000/0.00 hold 0.030/0.00 shift_slow -0.000/0.00 hold 0.128/0.00 shift_fast -0.000/0.00 hold 0.030/0.00
  finish: 52268 cells of 980640 um2 without fill, 52.94% of the core with the memories

==========  ====================  ====================
stage       release 1.1           area-3
==========  ====================  ====================
netlist     923,450 um², 51.96%   923,450 um², 51.96%
placement   960,692 um², 52.60%   945,879 um², 52.35%
scan        968,115 um², 52.73%   956,096 um², 52.52%
clock tree  999,061 um², 53.26%   973,068 um², 52.81%
route       1,005,887 um², 53.37% 980,694 um², 52.94%
final       1,006,936 um², 53.39% 980,640 um², 52.94%
==========  ====================  ====================

Cells added over all stages by the repair that named them, in cells and um²
(placement also takes out the netlist's 3,144 buffers, 27,664 um², in both
runs, and the scan and tree stages take out some of the cells that earlier
stages added):

============  ===============  ===============
repair        release 1.1      area-3
============  ===============  ===============
timing        9,300 / 64,375   6,352 / 43,194
fanout        1,785 / 13,748   1,522 / 11,106
slew          365 / 4,706      31 / 365
capacitance   164 / 1,248      147 / 1,121
reset tree    none             1,321 / 9,858
scan_en tree  1,322 / 12,209   1,322 / 7,600
hold          1,531 / 21,577   324 / 2,754
clock tree    1,592 / 19,710   1,514 / 18,917
tie           217 / 1,575      217 / 1,575
antenna       301 / 1,638      314 / 1,709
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
============================================  ===========  =======  ========

Holding the resets through global placement left the output port's delay
cells far from their pads. For the memories' clock, a latency on their clock
pins that the tree builds as skew removed all but 13 hold cells at 1.5 ns,
but the tree then came 0.5 ns later everywhere else and the lane tree with
it, and lane_d into capture_fall_q missed hold by 0.106 ns at the fast corner
behind the held delay line. Moving the memories' leaf buffers onto upper
tree nets loaded the trunk and delayed the whole tree by 0.8 ns. Buffers on
the clock pad's net gave a lead of 1.5 ns and 11 hold cells at the tree stage,
but raised the pad's slew to 0.34 ns against the 0.25 ns limit. Holding the
reset trees from placement on reached 52.84%, but lane_d into capture_fall_q
of lane 14 then missed hold by 0.012 ns, which the ECO cannot mend.

What failed or stays open
-------------------------

The route stage's limit report holds 162 lane tree leaf inputs over the
clock slew limit of 0.25 ns, up to 0.49 ns, where release 1.1 had none. The
tree builder sizes the lane tree's upper buffers at buf_1 and buf_2 on a
placement made without the crosstalk cures, also with the unchanged tree
stage, and at buf_8 on one made with them (scan_en held alone, or the
release 1.1 placement with the new scan stage). A run with the cures left on
through placement and turned off from the scan stage on kept the lane tree
(39 slew markers in the route stage's report, 27 in release 1.1) and 0.086 ns
of hold at the fast corner, but the memories' lead there was 0.88 ns, the
tree stage added 584 hold cells, and the routed layout held 986,928 um²,
53.05%. This layout keeps the cures off and the slew markers unmended, and
sign-off's electrical group will likely fail on them. Taking the memory leaf
buffers out, so that A_CLK hangs on the long wire, made the memories' clock
later, not earlier, since that wire is no trunk.

The lane_d hold into capture_fall_q behind the held delay line keeps 0.03 to
0.07 ns in the runs here, and small placement changes moved it by 0.06 ns.
The hold of the final layout is 0.030 ns at the fast corner, the ECO's
margin. The hold cells left on 154 write data bits were not traced further. The
route stage adds 699 fanout buffers, 304 of them on the two reset trees,
which later stages are free to change, and holding those trees cost the lane
hold above. Placement's timing cells
on nets within the fanout limit, 1,288 of 33,947 um², were left as they are.
Sign-off, the equivalence check and the GDS were not run on this layout.
