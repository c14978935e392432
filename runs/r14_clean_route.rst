===================================================================
Run 14: make signoff from a clean checkout of ccc0620 (in progress)
===================================================================

Run 14 is ``make signoff`` in a fresh clone of commit ccc0620, the flow of
run 12 with the unpadded flops of 4ba4008, in an empty build folder. It made
the stages up to the tree beside run 13's ECO, and went on from the routing
stage at 23:52, once run 13 had ended. This record was written while its
router ran; the ECO, the final stage and sign-off have no result yet.

Up to the tree, every figure equals run 12's (the stages repeat exactly):
legalised wire 474,335 um, setup at the tree +3.3 ps, hold +7.1 ps, spread
47.7 ps at SS.

Global routing, with pin access (``logs/route.log``): no overflow, 789,037
um of global routes, usage 25.9% (M2 51.9%, M3 34.9%, M4 33.5%); setup at SS
-35.1 ps, TNS -0.48 ns before and after repair; hold at FF -22.6 ps before,
+9.6 ps after (255 hold buffers, 7 slew buffers). Without pin access the
trial of run 12 had read -17.0 ps.

Detailed routing on 12 threads, from the report of each iteration:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Markers
     - Minutes
     - Run 11 (13)
   * - 0
     - 35,799
     - 34 (with the router's set-up)
     - 30,953
   * - 1
     - 8,874
     - 16
     - 7,192
   * - 2
     - 7,752
     - 14
     - 5,976
   * - 3
     - 804
     - 7
     - 423
   * - 4
     - 197
     - 7
     - 116
   * - 5
     - 125
     - 5
     - 37
   * - 6
     - 19
     - 6
     - 12
   * - 7
     - 9
     - 3
     - 9

The markers of iteration 7 lie in three places of the directory (x = 21.8
to 29.5 um, y = 39.4 to 45.4 um): end-of-line spacing and keep-out on M2
and M4 between nets of ``u_dir``, and one M3 spacing fault beside a VSS
rail. They stand at the edge of the bins where the placement of run 12 is
densest (three of its four 10 um bins over 2,000 signal pins lie at x = 20
to 40 um, y = 40 to 60 um; run 11's placement had none). No
marker lay at the notch's edge. Iteration 8 was running when this was
written.
