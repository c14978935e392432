=================================
Run 22: release 1.0, signed off
=================================

Release 1.0 is commit e56cc95, tagged ``v1.0``. It holds the frozen RTL
(a1a58f8) and the flow of run 21, whose final layout passed every check item
at its own sign-off. The commit removed the stale pending row ``twu:slack``
and brought the documents to that sign-off's figures.

The release commit was cloned into a clean checkout at the path of run 21's
checkout, and run 21's build folder was moved into it. ``make signoff``
then found every stage up to date by the content of its inputs, from
synthesis to the views, read every view whole and ran
``scripts/signoff_all.sh``. It took 1,795 s::

   SIGNOFF PASS twu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == summary
   PASS signoff
   PASS scan
   PASS reset4
   PASS latency
   PASS floorplan
   PASS clocks
   6 passed, 0 failed

``signoff run signoff/twu.toml --release --out build/signoff/release -j 8``
followed on the same build, in 1,468 s. Its record check compared the run's
figures with ``runs/signoff.csv`` of the release commit::

   PASS  slack        36 of 36 items passed, 560 s
   PASS  drc          3 of 3 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1458 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS twu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release run
   * - Setup at SS, func and shift
     - +5.4 ps, +201.2 ps
   * - Hold at FF
     - +8.1 ps
   * - Port skew at SS, TT, FF (at most 44.45 ps)
     - 37.9, 40.2, 42.6 ps
   * - Clock slew at TT (at most 60 ps)
     - 50.4 ps
   * - IR drop, VDD and VSS (estimate)
     - 1.25%, 1.19%
   * - Power on the workload at TT (estimate)
     - 79.8 mW
   * - Cell area, wire length
     - 13,138 um2, 710,883 um
   * - Whole-run rate, steady rate
     - 843.8 and 1,000 pixels per kcycle
   * - Line and branch coverage
     - 99.92%, 99.57%
   * - Mutants caught
     - 29 of 30, 18 of 20 in control

Not checked by this run: ``frozen``, ``rebuilt``, ``levels`` and
``faults`` have nothing listed, and the kit has no antenna rules. The drc
deck ran on 87 of the die's 432 windows, as in every run of the command.
The SRAMs are black boxes with their LEF pins, and their timing, power and
IR drop rest on a typical-only view and 2.0 mW each, so those figures are
estimates. The project's own checks left out what the testbench rows of
``signoff/pending`` list. The routing, ECO and final stages were not run
again from an empty build folder for the release. They ran in run 21 from
the same scripts and inputs, which the content stamps compare. Run 23 later
found that detailed routing does not repeat, so a rebuild of this commit
from an empty folder routes a layout of its own, with its own figures: on
another machine such a rebuild stopped at the views and, once past them,
failed port skew at FF (46.3 ps). The release's figures are those of run
21's build only.

The layout is run 21's (picture in its record).
