=====================================================================================
Run 14: the run 12 flow from a clean checkout, routed clean; the ECO's router stopped
=====================================================================================

Run 14 is ``make signoff`` in a fresh clone of commit ccc0620, the flow of
run 12 with the unpadded flops of 4ba4008, in an empty build folder. It made
the stages up to the tree beside run 13's ECO, and went on from the routing
stage at 23:52, once run 13 had ended. Its routing stage finished; the
ECO's router stopped with a tool error, so the final stage and sign-off
have not run.

Up to the tree, every figure equals run 12's (the stages repeat exactly):
legalised wire 474,335 um, setup at the tree +3.3 ps, hold +7.1 ps, spread
47.7 ps at SS.

Global routing, with pin access (``logs/route.log``): no overflow, 789,037
um of global routes, usage 25.9% (M2 51.9%, M3 34.9%, M4 33.5%); setup at SS
-35.1 ps, TNS -0.48 ns before and after repair; hold at FF -22.6 ps before,
+9.6 ps after (255 hold buffers, 7 slew buffers). Without pin access the
trial of run 12 had read -17.0 ps.

Detailed routing on 12 threads, 1 h 46 min in all, peak 37.7 GB (``logs/route.log``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Markers
     - Minutes
     - Run 11 (13)
   * - 0
     - 35,799
     - 13
     - 30,953
   * - 1
     - 8,874
     - 20
     - 7,192
   * - 2
     - 7,752
     - 16
     - 5,976
   * - 3
     - 804
     - 14
     - 423
   * - 4
     - 197
     - 8
     - 116
   * - 5
     - 125
     - 7
     - 37
   * - 6
     - 19
     - 5
     - 12
   * - 7
     - 9
     - 6
     - 9
   * - 8
     - 9
     - 3
     - 9
   * - 9
     - 0
     - 15 (stubborn tiles)
     - 3

The router stopped after iteration 9 with no marker left (run 11: two,
after iteration 20, at the notch's edge). The routing stage took 6,768 s.
The markers of iterations 7 and 8 lay in three places of the directory (x = 21.8
to 29.5 um, y = 39.4 to 45.4 um): end-of-line spacing and keep-out on M2
and M4 between nets of ``u_dir``, and one M3 spacing fault beside a VSS
rail. They stand at the edge of the bins where the placement of run 12 is
densest (three of its four 10 um bins over 2,000 signal pins lie at x = 20
to 40 um, y = 40 to 60 um; run 11's placement had none). No
marker lay at the notch's edge.

On the extracted wires (``reports/5_route.txt``, ``logs/eco.log``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, routed, before the ECO
     - Run 14
     - Run 11 (13)
   * - Router markers
     - 0
     - 2
   * - Wire
     - 615,186 um
     - 783,919 um
   * - Setup at SS
     - -34.9 ps, TNS -0.27 ns
     - -107.1 ps, TNS -11.39 ns
   * - Hold at FF (with ``scan_in`` timed)
     - -3.0 ps, TNS -3.1 ps
     - -15.3 ps (-22.6 ps)
   * - Slew misses at SS
     - 18
     - 923

The ECO
=======

The ECO repaired 22 setup endpoints (22 cells resized, 16 of them to a
faster threshold voltage), 99 hold endpoints (87 buffers) and 3 slew misses
(3 buffers), and estimated setup +5.4 ps, hold +8.0 ps and 4 slew misses:
207 cells new, resized, moved or reconnected, and 296 nets to route again.
Its router then stopped in iteration 0 with::

   [ERROR DRT-1231] Pin u_out/skid\[76\]$_DFFE_PP_/SE does not have access point

``u_out/skid[76]`` is a cell that the ECO neither moved nor reconnected:
its place (198.288, 90.180 um) and the cells beside it are the same in
``5_route.odb`` and ``5_eco_placed.odb``, and its scan enable net
(``net55531``) still has its wires in both; the wires were not compared
shape by shape. The
cause has not been found. ``5_eco_placed.odb`` holds the repaired design
before that route.
