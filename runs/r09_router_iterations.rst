====================================
Run 9: the router's later iterations
====================================

Run 8 bounded detailed routing at three iterations, after which its markers
had stopped falling (16,082 after the second, 16,135 after the third). Run 9
routes the same global routes of run 8 (commit b129b91, the same placement,
tree and global routing) with the bound raised to twenty iterations in
``flow/route.tcl``, on 8 threads, to see whether the router's later
iterations, whose costs and windows differ from the first three, make
progress.

Detailed routing
================

The first three iterations repeat run 8 exactly. The fourth (iteration 3)
halved the markers::

   [INFO DRT-0199]   Number of violations = 16135.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 7281.

   Viol/Layer          M2     M3     M4     M5
   eolKeepOut        1185    853   1006    318
   Short              541    501    296    110
   Metal Spacing      168    463    143    104
   EOL                277    252    183     64

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Markers
     - Minutes
     - Note
   * - 0
     - 44,896
     - 36
     - as run 8
   * - 1
     - 16,082
     - 52
     - as run 8
   * - 2
     - 16,135
     - 49
     - as run 8
   * - 3
     - 7,281
     - 50
     - the first iteration past run 8's bound
   * - 4
     - 5,488
     - 38
     -
   * - 5
     - 4,592
     - 39
     - stopped in iteration 6 for want of time

The router ran on 8 threads beside other runs (the CI check of commit
05d1ffa and the placement trials of run 10), so iterations 1 and 2 took
about ten minutes longer than in run 8. Its peak was 32.8 GB, which leaves
room for one placement or global routing beside it. An earlier attempt to
route on from run 8's routed database instead, started beside the whole
sign-off run of run 8, began again at iteration 0 and was
stopped by the kernel for want of memory.

So the bound of three iterations, not the router, stopped run 8: the
iterations after it halve the markers, then take a quarter and a sixth off. The
markers still gather over the directory's read logic and the collector, and
an iteration there takes 40 to 50 minutes, so the placement must thin that
logic out before the router can finish in the time of one run (run 10).

Other trials on run 8's placement
=================================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - Result
     - Outcome
   * - Partial placement blockages of 45% and 60% over the directory and the
       collector band, during global placement only (trial U)
     - the placer diverged and went back to a snapshot at an overflow of
       0.194; 10 um bins over 2,000 signal pins 17 to 9, but the directory's
       read logic moved to x = 60 to 70 um (2,731 pins, 76% cells); setup
       at the tree -50.8 ps, spread 57.8 ps; the routing stage's padded
       legalisation failed (DPL-0036)
     - left out: the hot spot moves with the blockage
   * - Routability-driven global placement on global routes with layer
       adjustments of 0.7, 0.6, 0.5 and 0.3 (trial V)
     - the placer stopped with signal 8 in ``dpl::Opendp::pointOffMacro``,
       inside its timing-driven ``repair_design`` at iteration 1,382
     - left out, tool crash
   * - Gate branches without their root buffer, gates as ICGx4 (trial H)
     - the worst gate's clock arrives 15 ps later; worst enable slack at the tree
       +5.3 ps against +5.9 ps, setup -57.7 ps, TNS -1.07 ns
     - left out, no gain
   * - The tree stage after its clock procs moved to ``flow/reports.tcl``
     - ``4_cts.txt`` and ``4_cts_clock.txt`` as in run 8
     - taken (commit bb0de29)
