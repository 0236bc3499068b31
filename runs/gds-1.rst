gds-1: the layout of a clean build against release 1.2's
=========================================================

Release 1.3 changes no flow script, constraint or floorplan, so a clean
``make gds`` must give release 1.2's layout. A fresh clone of commit 40f8e9b,
the last commit of release 1.2's records, with an empty build, ran
``make gds`` in 29.4 minutes (1,763 s, eight threads as pinned in the flow)
on a machine shared with bench and netlist simulations.

The comparison is ``make layout-compare``. It writes a digest of the final
DEF and GDS and holds it to ``tests/cases/release_1_2_layout.digest``, the
same digest of signoff-9's build, the clean build of release 1.2's commit
ca8acc1. The DEF is split into its sections and the GDS into cells and
layers, every statement or shape is written as text, and each group is
hashed after sorting, so the digest does not depend on the writing order. A
line holds the group's count and hash.

::

  layout_digest: 2078 lines written to build/layout/final.digest
  layout_digest: PASS, all 2078 lines equal tests/cases/release_1_2_layout.digest

The files were also compared whole with signoff-9's. The final DEF is equal
byte for byte. The GDS files have the same 19,067,853 records, and the
records that differ are the library's and 283 cells' creation dates (BGNLIB
and BGNSTR), 1,136 bytes in all.

==========================  ====================  ====================
figure                      signoff-9 (ca8acc1)   gds-1 (40f8e9b)
==========================  ====================  ====================
DEF components              238,300               238,300
DEF nets                    52,520                52,520
DEF bytes                   89,261,844            89,261,844, equal
GDS records                 19,067,853            19,067,853
GDS records that differ     n/a                   284, dates only
digest lines                2,078                 2,078, equal
==========================  ====================  ====================

``make layout-compare-bad`` moves one component by a factor of ten in x in a
copy of the DEF and adds one Metal1 box to the top cell in a copy of the
GDS. The comparison then failed on the COMPONENTS section and on Metal1 of
``lemgo_daq``, as it must.

Not checked
-----------

The digest covers what the DEF and the GDS hold. The flow's other outputs,
the netlists and the databases, were not compared, and the release commit
itself is compared by its own clean build.
