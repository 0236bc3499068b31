signoff-8: whole sign-off of commit 55ed1c3, stopped
====================================================

``make signoff`` ran on the clean clone and build of release-4, beside the
release run. Each of the 27 groups that ended passed, the last of them the
mutants after 4,785 s. The run was then in DRC with the kit's extra rules,
which signoff-7 had passed on the same layout, when a second whole sign-off
of commit ca8acc1 (signoff-9) and its release run shared the machine. The
kernel stopped that release run for want of memory, and signoff-8 was then
stopped to give signoff-9 room, so it has no verdict and no figures
of its own.

::

  PASS  ir           2 of 2 items passed, 2709 s
  PASS  rtl          6 of 6 items passed, 2850 s
  PASS  gatesim      24 of 24 items passed, 2884 s
  PASS  lvs          25 of 25 items passed, 3702 s
  PASS  mutants      3 of 3 items passed, 4785 s
  make: *** [Makefile:269: signoff] Terminated

Not checked: DRC with the kit's extra rules and the own checks on this build.
The layout is that of signoff-7, which passed both.
