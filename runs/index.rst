====
Runs
====

``runs/signoff.csv`` holds the figures of the latest whole sign-off run
that was recorded, written by ``signoff run --record`` from
``scripts/signoff_all.sh`` (run 21, on its final layout), which the release
run 22 compared and found equal. ``make signoff`` records only with
``RECORD=1``, so that a release run compares with the run before it.

Which stages repeat (run 23): a rebuild from an empty folder gives the same
databases, byte for byte, from synthesis to the repair after placement, on
one machine; the tree and the global routes give the same figures in every
build so far, on two machines. Detailed routing does not repeat: from
inputs with equal figures, its first iteration left 38,848, 38,869 and
38,556 markers in three builds, and two complete routes ended after 12 and
8 iterations. Every stage after it, and so every figure of a final layout,
is that build's own: a rebuild does not give the released layout, and its
figures move (port skew at FF moved by 3.7 ps, setup by 1.3 ps and hold by
2.6 ps between run 21 and the other machine's rebuild).

Each row is one run of the flow. Timing is setup at SS unless noted, with
ideal clocks before the clock tree. Area is standard-cell area without taps,
fill or SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 16 14 10 10 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - b8a8673
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 10,788 at 8 entries, 11,449 at 12
   * - 2
     - b8a8673
     - placement
     - -299.8
     - -55.0
     - not timed
     - none
     - none
     - 12,098
   * - 3
     - 01fa07c
     - placement
     - -853.9 (scan enable)
     - -8,501.9
     - not timed
     - none
     - none
     - 11,266
   * - 4
     - dbe46a6
     - placement
     - -23.5
     - -0.09
     - not timed
     - none
     - none
     - 11,213
   * - 5
     - aa95dcb
     - clock tree
     - -53.9 (hold +11.4 at FF)
     - -0.56
     - +11.4
     - none
     - none
     - not measured
   * - 6
     - aa95dcb
     - detailed route, stopped gaining
     - -87.7 at global route
     - -4.44
     - +9.2
     - 0
     - 21,298 after iteration 2, 21,014 in iteration 3
     - not measured
   * - 7
     - f8a9439 and trials
     - global route and detailed route (trials)
     - -55.4 at the tree, -83.4 at global route (trial A)
     - -0.76 at the tree
     - +8.3 at the tree
     - 0
     - 15,803 after iteration 2 (trial A)
     - not measured
   * - 8
     - b129b91
     - detailed route, three iterations
     - -58.4 at the tree, -104.8 at global route
     - -0.87, -9.80
     - -1.6 at the tree, +4.5 at global route
     - 0
     - 16,082 after iteration 2
     - not measured
   * - 9
     - b129b91, bound raised
     - detailed route of run 8's global routes, stopped in iteration 6
     - as run 8
     - as run 8
     - as run 8
     - 0
     - 7,281 after iteration 3, 4,592 after iteration 5
     - not measured
   * - 10
     - 05d1ffa
     - global route (the flow at 0.70 and trials at 0.60 and 0.65)
     - +1.2 placed, -10.6 at the tree, -76.3 at global route (0.70); -26.1
       and -68.4 at 0.60
     - -0.01, -3.55 (0.70); -0.82, -9.81 (0.60)
     - +4.4 at the tree, +2.3 at global route (0.70)
     - 0
     - not routed
     - 11,379 (0.70), 11,445 (0.60)
   * - 11
     - 211e322 (placement and tree of 05d1ffa); second ECO 8f7a5ce
     - detailed route; the first ECO's route stopped (DRT-0206); final stage,
       GDS and the whole sign-off run on the routed database without the
       ECO; the second ECO finished, and make signoff of dcb1d33 ran the
       whole sign-off run on its layout: SIGNOFF OPEN (not signed off)
     - -107.1 routed; -57.5 in sign-off after the second ECO (hold +7.4)
     - -11.39 routed; -1.24 after the ECO
     - -15.3 routed (-22.6 with scan_in timed)
     - 0
     - 2 router markers after iteration 20; 1 in sign-off after the ECO
     - 12,039 routed, 12,068 after the ECO (sign-off's cell area)
   * - 12
     - 80c534a
     - the tree (placement, setup repair and tree by hand, from run 11's
       scan database), and a trial of global routing without pin access
       (4ba4008); not routed in detail
     - +0.9 placed (ideal clocks), +3.3 at the tree, on the correlated
       wire model; -17.0 at global route
     - 0, 0; -0.35 at global route
     - +7.1 at the tree, +9.7 at global route
     - 0
     - not routed
     - 11,367 after placement
   * - 13
     - dcb1d33
     - make signoff from a clean checkout, to the whole sign-off run: SIGNOFF
       OPEN (not signed off); every database as in run 11
     - -57.5 in sign-off (after the ECO)
     - -1.24
     - +7.4 in sign-off
     - 0
     - 2 router markers; 1 in sign-off
     - 12,068 (sign-off's cell area)
   * - 14
     - ccc0620
     - make signoff from a clean checkout: routed; the ECO's router stopped
       with DRT-1231, so no final stage or sign-off
     - +3.3 at the tree; -35.1 at global route; -34.9 routed
     - -0.48 at global route; -0.27 routed
     - -3.0 routed
     - 0
     - 0 router markers after iteration 9
     - as run 12
   * - 15
     - 252ac40 (ECO stage) on run 14's routed database
     - ECO routed with no marker after 8 iterations; final stage, GDS and the
       whole sign-off run
     - -34.9 routed; +5.5 after the ECO
     - -0.27 routed; 0 after the ECO
     - +7.8 after the ECO
     - 0
     - 0 router markers after the ECO
     - as run 12
   * - 16
     - 1646650
     - synthesis, placement and repair of the revised miss path (92,217
       cells), at densities 0.60, 0.66 and 0.70
     - -254.5 at 0.60; -12.7 at 0.66; -10.0 at 0.70 (placed, ideal clocks)
     - -100.98 at 0.60; -0.51 at 0.66; -0.03 at 0.70
     - not timed
     - not routed
     - not routed
     - 12,500 after placement at 0.66

   * - 17
     - 1646650, e885bda, b4f3b23
     - clock tree of the revised miss path and a trial of global routing;
       two RTL timing fixes (directory set gate enables, fill buffer load
       enables)
     - -253.7 before repair at the tree (1646650); -120.6 (e885bda);
       -47.4 placed (e885bda); -0.1 placed, -25.4 at the tree after repair
       and -369.0 at global route before repair (b4f3b23)
     - -102.6 and -54.5 before repair at the tree; -8.32 at the tree
       after repair, -108.66 at global route (b4f3b23)
     - +8.8 at the tree (b4f3b23)
     - 0, after extra iterations
     - not routed in detail
     - 12,426 after placement (b4f3b23)

   * - 18
     - bd7921b
     - routability-driven placement of the revised RTL through the tree
       and a trial of global routing; SRAM channels unpadded for
       legalisation
     - -60.9 placed; -75.0 at the tree after repair; -179.8 at global
       route before repair, -135.2 after the stage's hold and slew repair
     - -9.57 placed; -65.41 at the tree; -100.94 at global route
     - +6.1 at the tree; +9.8 at global route
     - 0, after 9 extra iterations
     - 6,178 markers after the router's third iteration (unfinished)
     - not read

   * - 19
     - 8610a08 RTL, bd7921b and 41059a3 flow
     - registered miss and protection through the tree; global routing with
       the routing stage's new setup repair; detailed routing
     - -1.1 placed; -29.1 at the tree after repair; -163.6 at global route
       before repair, -92.8 after
     - -0.001 placed; -0.65 at the tree; -4.94 at global route
     - +7.3 at the tree; +9.6 at global route
     - 0, after 6 extra iterations
     - 0 markers after 9 router iterations (1 h 8 min); -92.1 ps, TNS
       -4.99 ns extracted
     - 12,497 after placement

   * - 20
     - a1a58f8 RTL, 6cadec0 flow
     - delayed untouched clear and the tree's cells kept out of the repairs,
       through detailed routing
     - 0.0 placed; +0.3 at the tree after repair; -41.5 at global route
       before repair, -26.9 after
     - 0 placed; 0 at the tree; -1.22 at global route
     - -6.1 at the tree; +10.0 at global route
     - 0, after 4 extra iterations
     - 0 markers after 9 router iterations (1 h 39 min); -35.9 ps, TNS
       -0.65 ns, hold -4.5 ps extracted
     - 12,481 after placement

   * - 21
     - a1a58f8 RTL, 544a485 to dac8a12 flow
     - scan flops resized in the routing stage; ECO in two rounds and
       threshold swaps; final layout, views and sign-off
     - -2.9 at global route after repair; -15.9 extracted; -3.4 after the
       first ECO round (sign-off -1.0), -1.5 after the second, +5.4 after
       the swaps (sign-off +5.4)
     - -0.01 at global route; -0.16 extracted; 0 after the swaps
     - +9.9 at global route; -4.5 extracted; +5.7 and +8.0 after the ECO
       rounds (sign-off +5.7, and +8.1 on the final layout)
     - 0, run 20's global routes
     - 0 markers after 12 router iterations (1 h 21 min) and after each ECO
       route; drc and lvs pass at both sign-off runs
     - 13,138 at sign-off of the final layout

   * - 22
     - e56cc95 (v1.0)
     - release 1.0: make signoff and signoff run --release from a clean
       checkout on run 21's build, SIGNOFF PASS in both
     - +5.4
     - 0
     - +8.1
     - 0, run 20's global routes
     - drc and lvs pass
     - 13,138

   * - 23
     - 0d68bb8, then d9ace80 and b626d5c for the tree
     - rebuild from an empty folder to the first router iteration; a second
       clean clone to the same point; the tree with the split of the free
       tree's long leaf-feeding nets, routed, one ECO round, sign-off: SIGNOFF
       PASS in make signoff and signoff run --release (a trial, not a
       release)
     - +0.3 after the tree (0d68bb8), -8.0 (d9ace80), -0.6 (b626d5c); -2.9
       at global route after repair (0d68bb8), +8.5 (b626d5c); -18.7
       extracted, +3.8 after the ECO (sign-off +3.8) (b626d5c)
     - 0 after the tree (0d68bb8), -0.11 (d9ace80), -0.0006 (b626d5c); 0
       at global route (b626d5c); -0.07 extracted
     - -6.1 after the tree (0d68bb8), +6.2 (b626d5c); +9.9 at global route
       (both); +1.8 extracted, +7.9 after the ECO (sign-off +7.9)
       (b626d5c)
     - 0 (0d68bb8 and b626d5c)
     - 38,869 and 38,556 markers after the first router iteration
       (0d68bb8); 0 after 8 iterations, 710,135 um (b626d5c); drc and lvs
       pass at sign-off
     - 13,143 at sign-off of the trial layout
   * - 24
     - f522fd3 (RTL 753cf33); trials on 84c63c7, 69be959 and 5d3f65a
     - release build of the mended RTL stopped after the repair after
       placement; trials of the placement and the tree
     - -223.1 after the repair after placement (f522fd3); 0.0 (69be959);
       -25.8 after the tree (69be959)
     - -112.9 (f522fd3); 0 (69be959); -0.04 after the tree
     - +7.5 after the tree; shift-mode hold from scan_en -198.3 at SS
       (84c63c7), +346.2 (5d3f65a), estimates
     - 165.6 (f522fd3), 29.0 (69be959), placer's estimates
     - not routed
     - not measured

   * - 25
     - 42a7f9e (RTL 753cf33), then 7596ba9, 40e5f09, 14dd9ba, ffc6f88,
       a573c6b and d397e49 for the later stages
     - release build of the mended design from an empty folder: routed,
       two ECO rounds, threshold swaps and a first sign-off run (failed on
       slew, clock slew and the shift mode's reset crossings), then the
       slew split, a hold repair, the swaps again and SIGNOFF PASS in
       ``make signoff`` and the release run (release 1.0.1)
     - 0.0 after the repair after placement; -25.8 after the tree; +5.7 at
       global route after repair; -46.9 extracted; -55.7 and -7.4 after
       the ECO rounds; -8.8 after the slew split, -8.2 after the hold
       repair; sign-off +4.1
     - 0 after the repair after placement; -0.04 after the tree; 0 at
       global route; -1.18 extracted; -0.70 and -0.03 after the ECO
       rounds; 0 at sign-off
     - +7.5 after the tree; +9.7 at global route; -2.1 extracted; -21.0
       and +7.6 after the ECO rounds; -6.3 after the slew split, +3.2
       after the hold repair; sign-off +3.2 at FF
     - 0 at global route
     - 0 router markers after every route (10, 8, 7, 12 and 5 iterations)
     - 13,120 on the final layout (96,219 cells, 22.2% SLVT)

Records: `Run 1 <r01_synthesis_count.rst>`_, `Run 2 <r02_first_placement.rst>`_,
`Run 3 <r03_scan_enable_budget.rst>`_, `Run 4 <r04_placement_met.rst>`_,
`Run 5 <r05_clock_tree.rst>`_,
`Run 6 <r06_routing.rst>`_, `Run 7 <r07_routing_relief.rst>`_,
`Run 8 <r08_first_full_pass.rst>`_,
`Run 9 <r09_router_iterations.rst>`_, `Run 10 <r10_filter_partial_sums.rst>`_,
`Run 11 <r11_routed.rst>`_, `Run 12 <r12_tree.rst>`_,
`Run 13 <r13_clean_signoff.rst>`_,
`Run 14 <r14_clean_route.rst>`_, `Run 15 <r15_eco_route.rst>`_,
`Run 16 <r16_miss_path.rst>`_, `Run 17 <r17_miss_path_tree.rst>`_,
`Run 18 <r18_routability.rst>`_,
`Run 19 <r19_grant_retiming.rst>`_,
`Run 20 <r20_untouched_clear.rst>`_,
`Run 21 <r21_scan_flop_repair.rst>`_,
`Run 22 <r22_release.rst>`_,
`Run 23 <r23_rebuild_port_skew.rst>`_,
`Run 24 <r24_mended_rtl_placement.rst>`_,
`Run 25 <r25_release_build.rst>`_.
