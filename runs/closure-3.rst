closure-3: lane clock slew, routed trunk rule and area recovery
===============================================================

Three own checks of release 1.4's layout missed where release 1.2's layout
had passed or stood better (signoff-10). The lane clock reached
``u_lane_clock_mux.u_cell/A0`` with 271 ps of slew at the slow corner, the
routed layout filled 53.03% of the core, and 189 of 355 trunk nets kept some
wire below the top metals or at the minimum width, against release 1.2's
listed 175 of 348. The RTL stays as it is. The flow changes at the tree,
route and ECO stages, and seven trial layouts built from release 1.4's
placement decided each change.

Lane clock slew
---------------

The tree builder gives the lane_clk pad's net two inverters, an inv_8 beside
the pad and the leaf 213 um further east, and the leaf drives the lane clock
multiplexer alone over 664 um of trunk. The ECO stage split tree nets with
several buffer loads whose driver passed 250 ps, and left a net with one
load as it was, so the inv_2 kept its load. The flow's extraction gave
254 to 399 ps at its output on the trial layouts. The ECO stage now gives such
a driver the next drives up until its output meets 250 ps in the flow's
extraction. On every trial one step, to inv_4, was enough::

  eco: clkbuf_leaf_0__000669_ sized up to sg13g2_inv_4, 365 ps to 187 ps at its output
  eco: 1 tree cells with one load sized up

Moving the leaf beside the multiplexer at the tree stage could mend the same
cause, but it would move the lane clock's latency ahead of every repair, and
it was not tried. The sizing changes one cell on the routed database.

Utilization
-----------

The cells grow from 954,993 um² at placement to 985,764 um² on the routed
layout of signoff-10, 25,826 um² of them at the tree stage (the trees, 563
hold buffers and the port cells) and 4,906 um² on global routes (diodes,
repair and hold). Recovery, which sizes cells down and takes out buffers
where a path has setup to spare, gave 1,137 um² back at the tree stage of
signoff-10's database and 2,052 um² on its routed database with 0.3 ns kept.
The tree stage and the global route stage now run it after their setup
repair.

At the global route stage it first kept the repair's 0.3 ns (trial D1). It
took out 1,014 buffers there, and ``make slack`` on that layout missed setup
by 0.150 ns from ``u_chan_asm.req_chan_q[3]`` to
``g_bank[4].u_sram_bank.stage_enable_q``, a path whose nets reached 1.23 and
1.34 ns of slew behind a buf_1 and a nor2_1. The flow had read it with at
least 0.3 ns to spare on the same wires. Recovery leaves each path that it
sizes down at its margin, so it now keeps a tenth of the period, 1 ns (trial
E2). Without recovery on global routes the layout filled 53.01% (E1).

Trunk width
-----------

The router's trunk rule gave twice the width and twice the spacing on both
top metals. The spacing counts against the supply straps too, which the
specification's own table for drawn trunks leaves at the layer's minimum.
TopMetal1 carries a strap every 18.9 um over the cells, so twice the spacing
to both straps left room for one wide wire in each gap. Of signoff-10's
short nets, 115 kept a piece of Metal4 over 10 um, 81 one of Metal5, 31 one
of TopMetal2 and 27 one of TopMetal1 at the minimum width, written as a
taper. On trial C, 120 of the 157 top metal pieces at the minimum width
began within 25 um of a cell of their net.

Two attempts did not help. Giving the trunks to the router as its first nets
changed nothing, since the DEF came out byte for byte the same (trial B).
Moving each tree cell whose pins stood within 6 um of a TopMetal1 strap to
the middle of its gap (943 of 1,567 cells) shortened the lower climbs but
lengthened the tapers, 195 short nets against 196 (trial C).

The routed trunks now take a rule of their own, twice the width and the
layers' own spacing. The drawing, which stays switched off, keeps its rule
of twice the width and spacing. With the new rule 155 trunk nets were short
on trial D1, and 174 on trial D2, which also moved the tree cells between
the straps, so that move was left out.

Trials
------

Every trial starts from release 1.4's placement. Utilization and trunk nets
are those of the project's own checks, computed on the flow's final
database and DEF, slew is the flow's at the lane clock leaf's output before
and after the ECO's sizing, and the slack column gives ``make slack``, sign-off's
slack and electrical groups, where it ran.

=========  ======================================  ===========  =========  =============  ===================
trial      change against release 1.4's flow       utilization  short      leaf slew, ps  sign-off slack
=========  ======================================  ===========  =========  =============  ===================
signoff-10 none                                    53.03%       189 / 355  not sized      met, 271 ps at A0
A          recovery at both stages (0.3 ns), ECO   52.89%       196 / 355  254 to 136     not run
           sizing
B          A, trunks as the router's first nets    52.89%       196 / 355  254 to 136     not run, DEF as A
C          A, tree cells between the straps        52.90%       195 / 356  378 to 194     not run
D2         C, routed rule at the layers' spacing   not reached  174 / 355  not reached    not run, stopped
D1         A, routed rule at the layers' spacing   52.89%       155 / 355  342 to 176     setup -0.150 ns
E1         D1, no recovery on global routes        53.01%       144 / 355  399 to 204     not run
E2         D1, recovery on global routes at 1 ns   52.90%       151 / 355  365 to 187     met, hold 0.078 ns
=========  ======================================  ===========  =========  =============  ===================

D2's count is that of its route stage, after which it was stopped. E2 is the
flow of commit f67c0fb, and a clean clone of that commit with an empty build
gave the same final DEF, byte for byte (signoff-11).

Unchecked
---------

The 1 ns margin of recovery on global routes rests on one failing path of one
trial. The count of short trunk nets moves by about ten between trials of the
same rule (E1 and E2), so the 175 of release 1.2 is met with that spread and
not by a bound. Recovery's own effect on the lanes' delay lines and the eye
margins is not judged apart from the new layout's own checks and eye run.
