sdf-1: SDF entries that the netlist simulations left unapplied
==============================================================

The TAP and scan shift tests with the kit's cell models annotate the layout's
SDF at the slow and the fast corner. On release 1.2's layout (signoff-9,
commit ca8acc1) the simulator left 410 entries of each SDF unapplied, against
396 on signoff-7 and 66 on signoff-2, and it gives their count alone. The runs
below took the final database of signoff-9 and its slow and fast parasitics,
copied into a build folder of their own, before the fix at commit 40f8e9b,
after its TAP part at commit 5c59219 and after its scan shift part at commit
c617f4e.

Classes
-------

The instances of each SDF entry were looked up in the simulation netlist.
Exactly 410 wires end on an instance that the netlist lacks, each a cell that
the netlist writer takes out as a physical cell. An SDF with those 410 wires
deleted left no entry unapplied in the slow TAP run, so no other entry was
among them.

==============================  =======  ========================  ========================
class                           entries  delay, slow corner        delay, fast corner
==============================  =======  ========================  ========================
wires to antenna diodes         355      2.3 to 88.0 ps,           2.0 to 67.7 ps,
(``sg13g2_antennanp``)                   median 6.1 ps             median 5.3 ps
wires to bond pads              55       0                         0
(``bondpad_70x70``)
other                           0
==============================  =======  ========================  ========================

The layout holds 355 antenna diodes and 73 bond pads. Each diode has one wire
in the SDF, from the net's driver: 240 of them from ``sg13g2_buf_8``, 47 from
``sg13g2_buf_16``, 23 from memory outputs, 4 from input pads and 41 from
other buffers and inverters. Of the 55 bond pad wires, 31 run from an input
pin to its pad and 24 from an output pad's pin to its pad. The 18 supply pads
have none. Both classes end on cells without function, and the SDF's cell
delays already count their load, so neither changes a signal's timing in the
simulation.

signoff-7's layout (commit 56ead2c) holds 341 diodes and the same 73 bond
pads, which gives its 396 as 341 and 55. The class of each of its entries was
not checked. signoff-5's 392 were 337 and 55.

Fix
---

A netlist for a run with SDF now keeps the antenna diodes and the bond pads,
so the TAP test applies both classes. The kit models the diode with its one
pin and an empty specify block. It has no model of the bond pad, so
``scripts/bondpad_70x70.v`` gives the same. Without the specify block the
simulator still left the 55 bond pad wires unapplied in a trial run.

The scan shift test takes its netlist from ``scripts/scan_netlist.tcl``, which
at commit 5c59219 still left both cells out. At commit c617f4e it keeps them
in the same way for a run with SDF, so the scan shift runs apply both classes
too. Without an SDF it still leaves them out, so the plain scan shift runs with
the Liberty models and scan-shift-kit-none read the same netlist as before,
byte for byte.

Each run with SDF now also checks the simulator's count. ``write_sdf.tcl``
lists the layout's diodes and bond pads, and ``sdf_unapplied.py`` counts the
SDF's entries that reach an instance the netlist lacks, by class. The run
fails if such an entry reaches any other instance, if the simulator's count
differs from the listed classes' count, or if its line on unapplied entries
cannot be read.

::

  sim_netlist: 73 cells bondpad_70x70 kept for the SDF
  sim_netlist: 355 cells sg13g2_antennanp kept for the SDF
  scan_netlist: 73 cells bondpad_70x70 kept for the SDF
  scan_netlist: 355 cells sg13g2_antennanp kept for the SDF
  write_sdf: 428 antenna diodes and bond pads listed
  sdf_unapplied: 51817 cells and 142808 wires, 0 entries reach cells the netlist leaves out: none
  sdf_unapplied: the simulator applied every entry

  sdf_unapplied: 51817 cells and 142808 wires, 410 entries reach cells the netlist leaves out: 55 wires to bondpad_70x70, 355 wires to sg13g2_antennanp
  sdf_unapplied: the simulator left 410 entries unapplied, all of them to cells the netlist leaves out

Results
-------

The commit columns give the simulator's count of unapplied entries at each
commit.

=====================  =======  =======  =======  =====================================
run                    40f8e9b  5c59219  c617f4e  result at c617f4e
=====================  =======  =======  =======  =====================================
tap-sim-kit-slow       410      0        0        pass, 332 checks in 7 windows, 0 out
tap-sim-kit-fast       410      0        0        pass, 0 timing checks
scan-shift-kit-slow    410      410      0        pass, 0 timing checks
scan-shift-kit-fast    410      410      0        pass, 3 checks in 3 windows, 0 out
scan-shift-kit-cut     not run  410      0        fails as it must, chain 2
=====================  =======  =======  =======  =====================================

At commit 5c59219 the scan shift runs' 410 were the 355 diode and 55 bond pad
wires, which the check counted and accepted. At commit c617f4e the check
expects none, and the simulator leaves none. Apart from the line on
unapplied entries, the slow and fast TAP runs' logs are line for line those
of signoff-9's netlist simulations, and the slow and fast scan shift runs'
logs line for line those at commit 5c59219, the fast run's three setup checks
at ``u_lane_ctrl`` and a lane FIFO firing at the same ticks inside the third
held window. The applied wires therefore changed no check and no timing
check.

At commit c617f4e all 24 netlist simulation targets that ``make signoff``
runs after sign-off passed, each bad input failing its bench as it must.
Times are wall times on three threads with other runs on the machine (load
10.6 at the start and 15.5 at the end, ``build/all_after``).

=====================  =====  ================================================
target                 time   first failing line or result
=====================  =====  ================================================
tap-sim-kit-none       4 s    pass, 0 timing checks
tap-sim-kit-bad        13 s   ``idcode_after_reset: read 94c44001``
scan-shift-kit-none    48 s   pass, 0 timing checks
scan-shift-kit-slow    36 s   pass, every entry applied
scan-shift-kit-fast    38 s   pass, every entry applied
scan-shift-kit-cut     35 s   ``chain 2 does not shift its pattern``
kit-violations-bad     15 s   ``332 timing checks fired, 0 inside 0 held
                              windows, 332 outside``
kit-sync-bad           18 s   ``357 timing checks fired, 335 inside 7 held
                              windows, 22 outside``
xprop-sim-kit          56 s   pass, 60,541 samples, 8 blocks
xprop-sim-kit-bad      52 s   ``spi_miso unknown in 20 of 60541 samples,
                              first at 25096.0 ns in configuration``
kit-unapplied-bad      18 s   ``the simulator left 1 entries unapplied, 0 of
                              them reach cells the netlist leaves out``
=====================  =====  ================================================

kit-unapplied-bad leads the slow TAP run's wire from the clk pin to a pin
``bond`` that the clk pad has not. The netlist holds the pad, so only the
simulator's count shows the entry, and the run fails on it while the bench
itself passes. By hand, the same check failed on a wire renamed to a pad
``u_pad_clock`` that the netlist lacks, and on a log whose line gave the count
in another wording.

Three bad inputs ran by hand on the scan shift test at commit c617f4e, each
into a folder of its own. With chain 2 cut, the fast run failed as the slow
one does, with 53 mismatches in chain 2. With the same wire led to ``bond``,
the slow and the fast run each passed the bench and failed on the count::

  scan_shift: PASS, 4 chains shift their patterns
  sdf_unapplied: 51817 cells and 142808 wires, 0 entries reach cells the netlist leaves out: none
  sdf_unapplied: the simulator left 1 entries unapplied, 0 of them reach cells the netlist leaves out

The Liberty-model runs (scan-shift, scan-shift-cut, tap-sim, tap-sim-bad,
tap-lane-clock-bad, the four xprop runs and sync-names-bad) take netlists
that did not change and passed as well. At commit 5c59219 scan-shift-cut's
inner make did not take the layout as given and rebuilt the flow from the RTL
in the build folder, which took 10 minutes. The rebuilt ``6_final.odb``,
``6_final.def``, ``final.def`` and ``6_final.v`` are byte for byte those of
signoff-9, so the runs after it ran on the same layout. At commit c617f4e
every stage's stamp equalled the one its inputs give, and the runs left each
stage's database and stamp with the same modification time, so nothing was
rebuilt and scan-shift-cut took 5 s.

What stays open
---------------

No entry stays unapplied in any run with SDF on release 1.2's layout. The
memories' entries apply to the stand-in, whose read data stays 0, and 74 of
the 332 timing checks of the slow TAP run fired there, all inside held
windows. That limit belongs to the netlist simulations' models and stays
listed with them.

Not checked
-----------

The runs went on signoff-9's layout only, not on a clean build of a new
commit. The classes of signoff-7's 396 entries were inferred from its cell
counts. The check trusts the simulator's count and does not name the
unapplied entries. With every run now expecting none, two errors of opposite
sign can no longer cancel, but an entry that the simulator applies to the
wrong pin would go unseen. The timing checks inside the held windows were not
gone through one by one.
