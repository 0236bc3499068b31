clock-2: clock trunks drawn before routing, the third attempt
=============================================================

clock-1 left the trunks to the router, with the rule of twice the width given
first at the tree stage and then after global routing. In both the router
kept part of the trunk wire below the top metals and wrote the rule's wire
near pins as minimum-width taper. The trunk check of release 1.1 also left out
every trunk that carried an antenna diode, since a diode drives no clock net,
so it judged 236 of signoff-6's 415 trunk nets. It now counts every trunk,
and signoff-6 then holds 82,687 of 95,388 µm of trunk wire at twice the width
on the top metals, with 233 trunk nets short.

The third attempt draws the trunks in the route stage before any signal net
is routed (Trunks as drawn in the specification). Each trunk gets a spine and
a branch for each pin, the spine on TopMetal2 where it finds room and on
TopMetal1 otherwise, and each pin climbs to its branch in a via stack. The
tree's cells keep their places from then on, and drivers under drive 4 are
sized up first, since a drawn trunk is longer than the router's wire and a
held cell can no longer be sized.

The layouts on the way showed what the router does with drawn wire:

- Drawn as plain wires of their nets, 211 of 290 drawn trunks were routed
  anew on Metal2 to Metal5. In its first pass the router laid the undrawn
  trunks on the top metals across the drawn ones (9,256 violations, most of
  them on TopMetal1 and TopMetal2), and then moved both. The drawn trunks now
  stand as special wires while the router works, and are drawn again as
  wires of their nets once it is done.
- The stacks met the supply's via stacks, which join every TopMetal1 strap to
  each rail that it crosses (123 cut spacing faults on Via4, 96 shorts on
  Metal5). The drawing keeps every stack and Metal5 step clear of them.
- The stacks of a buffer's input and output, two trunks, came within the
  spacing of Metal3 and Metal4 of each other, so the drawing keeps the stacks
  of all trunks apart.
- The ECO's route moved 92 drawn trunks again, so the ECO holds them as
  special wires too, drawn anew from the route stage's plans.
- A buf_1 on a drawn trunk gave 270 ps of slew at the fast corner, which led
  to the sizing above.
- The crossing from the clk pad broke the antenna rule at the root buffer,
  260 against 200, since the pad's output has no diffusion area in the kit's
  LEF (design review S21). The clock pads' nets stay with the router.
- A trial DRC without the kit's extra rules found 18 Metal2 spacing markers
  beside the vias into the pins, which the special wires had left out, and
  two TopMetal2 runs 4.99 µm beside wide pad straps (TM2.bR). The vias now
  stand among the special wires, and trunks keep 5.5 µm from wide TopMetal2
  supply lines.
- Taken longest first, the drawing places about half of the trunks' length,
  against 28% shortest first.

The last trial layout, of commit 671fc97's flow on the release's placement,
drew 117 of 346 trunks, and none of them lost its wire:

=====================================  ==================  ==================
figure                                 signoff-6           clock-2 trial
=====================================  ==================  ==================
trunk nets                             415                 346
trunks drawn before routing            0                   117
trunk wire at twice the width on top   82,687 of 95,388    104,180 of
                                       µm (86.7%)          116,762 µm (89.2%)
trunk nets short of it                 233                 171, all undrawn
sign-off slack and electrical          pass                pass
sign-off antenna                       pass                63 nets, 209 loads
=====================================  ==================  ==================

The trial figures were counted from the layout's DEF with the trunk check's
rules in a session of their own, not by the check itself, since the trial
had no whole sign-off run.

Sign-off's antenna check ends the attempt. It counts the lower metal of every
pin's stack of a trunk against each load's gate, where the drawing held only
the load's own TopMetal1 branch to 60% of the ratio of 200::

  Net: clknet_0__000669_  Pin: clkbuf_leaf_0__000669_/A (sg13g2_inv_4)
    Layer: Metal5     Cumulative area ratio:   95.45
    Layer: TopMetal1  Cumulative area ratio:  215.51  Required ratio: 200.00 (VIOLATED)

Release 1.2 therefore routes every trunk with the router, and the drawing
stays in the flow behind ``draw_trunks``, off (design review S22). The trunk
figures of the release are signoff-7's.

What limits the drawing is room on TopMetal1. Its supply straps stand every
18.9 µm over the cells, so between two straps there is room for one trunk
wire at the rule's width and spacing, and the trunk cells of a lane column
stand within a few µm of each other. A load's TopMetal1 branch joins only its
gate until TopMetal2 is made, which holds a buf_1 or a multiplexer input to a
branch of 5 to 7 µm. The trunks that find no room go to the router.

Not checked: the kit's extra DRC rules and LVS on the last trial layout (the
trial DRC and LVS ran on an earlier one, LVS 25 of 25), and the drawn trunks'
antenna margin with diodes beside the small loads, which the drawing does not
place.
