gds-2
=====

Release 1.4's RTL changes synthesis, so its layout is new. The flow, the
constraints and the floorplan are release 1.2's, with the scan request's
crossing added to the SDC's request lines. The layout was built from
synthesis in a build of its own, and a clean clone of commit 3ce144f with an
empty build and an empty HOME then ran ``make gds`` and ``make
layout-compare`` against the digest of that layout.

Before the RTL changed, a clean ``make gds`` of release 1.3's commit 03d7108
on the same machine matched release 1.2's digest in all 2078 lines, so the
flow repeats its layout on this machine as it did in gds-1.

The flow's own reports of the new layout, at every stage from the clock tree
on, in both modes::

    cts: func_slow -0.000/0.00 hold 0.201/0.00 func_fast -0.000/0.00 hold 0.050/0.00
    route: func_slow -0.000/0.00 hold 0.186/0.00 func_fast -0.000/0.00 hold 0.050/0.00
    finish: func_slow -0.000/0.00 hold 0.186/0.00 func_fast -0.000/0.00 hold 0.050/0.00 shift_slow -0.000/0.00 hold 0.186/0.00

The router leaves 390 shorts in its own count, 115 on TopMetal2 and 55 on each
of Metal2 to TopMetal1, as it left 389 on release 1.2's layout, whose
sign-off routing group passed. The router places them along 70 um edges at
the die's border, over the 55 signal pad cells (31 sg13g2_IOPadIn, 18
sg13g2_IOPadOut30mA, 6 sg13g2_IOPadOut16mA), as pins or wires hemmed in by
obstructions. Sign-off's routing group passed 4 of 4 on
the new layout (signoff-10).

==========================  =====================  =====================
run                         release 1.3 (03d7108)  release 1.4 (3ce144f)
==========================  =====================  =====================
make gds, clean, -j 8       1,061 s                1,726 s
digest lines equal          2078 of 2078 (1.2's)   2063 of 2063 (1.4's)
final DEF                   equal to signoff-9's   equal to signoff-10's
final GDS                   dates differ only      dates differ only
layout-compare-bad          not run                fails, as it must
==========================  =====================  =====================

The metal fill changed after signoff-10 (commit 8a04d20, signoff-10's record
gives the cause). The new fill changes the filler shapes of Metal1 to Metal5
in the GDS and nothing else, five lines of the digest, and the digest was
written again from the rebuilt GDS stage of the same build (commit a750586).
Metal2 with its fill then covers 25.156% of the window that failed, against
24.774%, by the same area sum as the rule's over layers 10/0 and 10/22. The
clean clone, moved to commit a750586, rebuilt its GDS stage alone and
matched the new digest in all 2063 lines.

=========  ===================  ===================
layer      fill shapes before   fill shapes after
=========  ===================  ===================
Metal1     190,666              228,275
Metal2     170,468              201,958
Metal3     185,702              251,928
Metal4     341,967              438,635
Metal5     302,586              424,852
=========  ===================  ===================

The clean build of 3ce144f ran beside the whole sign-off of signoff-10, which
explains most of its longer time. The GDS files were compared by their bytes
only at the first difference, which lies in the library's creation date, and
through the digest, not record by record.
