=============================
Run 8: the first full pass
=============================

Run on commit b129b91 in a build folder of its own, from the placement of
run 4 (the scripts of ``make place`` and ``make resize`` have not changed
since). Each stage is the script that ``make`` runs, started by hand with
``TWU_BUILD`` set to that folder, because the content stamps of
``build/flow`` then held the results of a trial of run 7.

Clock tree
==========

The 110 clock gates moved to the centre of their registers, the chains were
put in order by clock leaf (9,212 of 10,274 links within one leaf), and the
gate balance gave 170 buffers to gated branches in five rounds, after which
the earliest branch was 9.7 ps before the register mean at SS. The tree
builder is the same as in run 5.

Clock arrival at the registers (``reports/4_cts_clock.txt``, ps, midway
between early and late):

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 14 14 18

   * - Clock
     - Corner
     - Registers
     - Mean
     - Min
     - Max
     - Spread (trial A)
   * - clk
     - SS
     - all 10,193
     - 422.7
     - 399.0
     - 464.5
     - 65.4 (80.5)
   * - clk
     - SS
     - gated 6,313
     - 421.0
     - 399.0
     - 464.5
     - 65.4 (80.5)
   * - clk
     - SS
     - ports 432
     - 426.0
     - 407.5
     - 442.2
     - 34.8 (34.6)
   * - clk
     - FF
     - all 10,193
     - 251.1
     - 233.5
     - 275.4
     - 41.9 (55.1)

After repair at the tree: setup -58.4 ps, TNS -0.87 ns at SS; hold -1.6 ps
(TNS -4.4 ps) at FF and +15.7 ps at SS; 3,020 hold buffers for 1,190
endpoints.

Global routing
==============

Legalising with one site of padding moved cells by 0.5 um on average and
20.1 um at most. Global routing had no overflow::

   Total          4082041       1084106           26.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 809407 um
   global route: setup WNS -106.5 ps, TNS -9916.3 ps at slow; hold WNS -7.9 ps, TNS -27.1 ps at fast
   after repair: setup WNS -104.8 ps, TNS -9800.0 ps at slow; hold WNS 4.5 ps, TNS 0.0 ps at fast

Detailed routing
================

The router ran on 8 threads with its iterations bounded (``route_iterations``
= 2 in ``flow/route.tcl``, three iterations counted from 0)::

   [INFO DRT-0199]   Number of violations = 44896.
   [INFO DRT-0199]   Number of violations = 16082.

   Viol/Layer (first iteration)
                       M2     M3     M4     M5
   eolKeepOut       11532   2705   3082    624
   Recheck           5492   3709   1144    283
   Short             3020   1409   1034    312
   EOL               2184    838    581    113
   Metal Spacing     1064   2348    748    385

The first iteration took 37 minutes at a peak of 30.3 GB, about as many
markers as trial A of run 7 (46,216) without the padding, the gate moves
and the balance. The second iteration's marker report places 11,729 of its
13,741 markers in y = 40 to 70 um, in the same 10 um bins as in trial A
(x = 20 to 40 um: 2,154, 1,603, 1,277 and 776 markers), and names nets and
cells of the directory 15,885 times and of the collector 4,249 times. So
padding, moving the gates out of those bins and leaving half of M2 to the
cells did not change the picture of run 7: the markers are not where the
cells are densest, but where the directory's read multiplexers (327
``OA22x2`` in one 10 um bin of trial A) and the collector's logic hold
3,100 to 3,700 pins per 100 um2, and their signal wires crowd M2 to M5
there while global routing still reports free tracks. What is left to try
is to give that logic more room than the placer's density target does
(a region of lower density over the directory's multiplexers, or a wider
spread of its read logic), and global-route adjustments high enough on M2
to M4 that the global router sees the shortage there.

The third iteration took 43 minutes (peak 33.2 GB) and ended at 16,135
markers, as many as after the second, so the router had stopped gaining.
Its final report holds 13,818 marker entries, 12,374 of them at y = 40 to
70 um, on M2 (5,682), M4 (3,119), M3 (2,946) and M5 (839); by type 7,863
end-of-line keep-out, 2,652 shorts, 1,858 end-of-line spacing and 1,053
cut spacing. ``5_route.txt``
of the routed database, after extraction::

   router markers:    16135
   antenna nets:      0
   setup at slow:     WNS -95.2 ps, TNS -11809.1 ps
   hold at fast:      WNS -1.0 ps, TNS -1.0 ps

Setup on the extracted wires is 9.6 ps better than on the global-route
estimate (-104.8 ps) and 36.8 ps worse than at the tree (-58.4 ps).

ECO, final stage, GDS and views
===============================

The ECO stage did not run: the routed database came at the end of the
session's time for runs, so the final stage read the routed database
(``5_route.odb`` and its SPEF copied to ``5_eco.*``). ``6_final.txt``::

   setup at slow:     WNS -95.2 ps, TNS -11809.1 ps
   setup at fast:     WNS 202.2 ps
   hold at fast:      WNS -1.0 ps, TNS -1.0 ps
   hold at slow:      WNS 17.5 ps
   slew violations:   328
   cap violations:    0

The slew misses are the flow's own count (``6_final_electrical.txt``), up to
121.5 ps over the 320 ps limit, on directory and collector pins in the
crowded band, where the router detoured.

``scripts/stream_gds.sh`` wrote the GDS (165.9 MB, the SRAMs as empty
cells, since the kit has no layout for them), and the views were written
from the final database, each corner's Liberty in a session of its own
(``twu.lef``, ``twu.v``, ``twu_physical.v``, ``twu_slow.lib``,
``twu_fast.lib``).

.. image:: r08_route.png
   :width: 640

The GDS drawn by ``scripts/gds_picture.py`` (M2 to M7 only). The routing
crowds the band above the SRAM row and over the directory on the left.

Sign-off
========

``scripts/signoff_all.sh`` ran ``signoff run signoff/twu.toml -D
flow=build/exp_c -j 8`` on the final database, then the project's own checks.
A first start was stopped with the session, so the whole run was started
again on the same files and finished in about 31 minutes, with every check
run in both modes::

   SIGNOFF FAIL twu (not signed off): 7 passed; failed: gatesim, equiv, rtl,
   structure, crossings, placement, macros, grid, antenna, power, ir, corners,
   parasitics, sdc, constrained, exceptions, record; open: routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The sixteen checks from ``gatesim`` to ``exceptions`` failed only on their
rows in ``signoff/pending``, which stood for checks that had not run: every
item under them passed, and the rows were taken out. ``record`` failed
because ``runs/signoff.csv`` had no row, so ``scripts/signoff_all.sh`` now
passes ``--record``. What the run left open:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Figure
   * - slack
     - setup -95.2 ps at func SS (334 of 21,255 endpoints, TNS -11.81 ns);
       hold -1.0 ps at FF and -1.9 ps in shift at SS, one endpoint each
   * - clocks
     - slew 102.2 ps at TT against 60 on 4 of 10,282 clock pins in the
       directory; port skew 20.4 ps against 44.45
   * - electrical
     - 328 slew misses at SS, worst 441.5 ps against 320
   * - routing
     - 15,472 router markers, 2,481 shorts
   * - drc
     - 1,163 violations in the 87 windows that the deck ran on
   * - lvs
     - 305 shorts, no open net

Power and IR drop passed on the workload's activity: 68.8 mW at TT, of which
sign-off gives 41.4 mW to the SRAMs and 8.4 mW to the clock tree, and a drop
of 9.06 mV (1.29%) on VDD and 9.26 mV (1.32%) on VSS against 3%, fed at the 22
M9 pin shapes of each rail.

The project's own checks on the same database: the scan shift check passed
(10 passed, 0 failed, every chain's bits back after its length), as did the
four-state reset check, the latency assertions and the clock report. The
floorplan check failed, because this build folder holds no floorplan
database; run on the floorplan of ``build/flow`` and this final database it
passed. ``scripts/check_floorplan.py`` now names a missing database and
fails on it, where it aborted before.

A probe of global routing
=========================

To see whether the global router can see the shortage, the tree database
of this run was routed globally once more, outside the flow, with layer
adjustments of 0.7 on M2, 0.6 on M3, 0.5 on M4 and 0.3 on M5 to M7, and
``-allow_congestion``. It overflowed, took the non-default rule off nine
clock nets of the directory's set gates to relieve the congestion there
(``GRT-0273``), and was still in its extra iterations after 45 minutes, when
it was stopped. So with adjustments near these the global router places
the shortage where the detailed router fails, and the placer can be told
of it through routability-driven placement.
