==============================================================
Run 23: a rebuild from an empty folder, and port skew at FF
==============================================================

Release 1.0 (run 22) was signed off on run 21's build, and ``make signoff``
rebuilt nothing before the views. A rebuild of the same flow from an empty
folder, on another machine, stopped at the views on the word ``source`` in
a register's name, and once past them failed sign-off on port skew at FF
(46.3 ps at ``u_dir/treq_addr[16]``, against 44.45 ps), after a detailed
route that differed from run 21's. This run rebuilds the flow of commit
0d68bb8 (RTL, constraints and flow equal to release 1.0's) from an empty
folder on this machine, repeats the early stages in a second clean clone,
finds the cause of the port skew at the tree, and takes the fix through the
tree and routing stages.

Checkouts: ``a``, a clean clone of 0d68bb8 with an empty build folder, moved
to commits d9ace80 and b626d5c for the tree stage; ``r``, a second clean
clone of 0d68bb8 with an empty build folder. Both ran ``make`` at the
flow's pinned thread counts (four threads, twelve for routing), at times
side by side.

What repeats
============

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Stage
     - ``a`` against ``r`` (one machine)
     - Against run 21 and the other machine's rebuild
   * - Synthesis to repair after placement (``1_synth.odb`` to
       ``4_place.odb``)
     - equal databases, byte for byte (SHA-256); the netlist
       ``1_2_yosys.v`` differs only in the source paths of its attributes
     - same figures
   * - Tree
     - same figures in every line of the stage's report (+0.3 ps setup,
       -6.1 ps hold after its repair), databases not byte for byte equal
     - same figures as run 20's tree, which run 21 routed
   * - Global routing and its repair
     - same figures: 903,744 um, -41.5 ps before and -2.9 ps, TNS -9.6 ps
       after repair, hold +9.9 ps
     - same figures
   * - Detailed routing, markers after the first iteration
     - 38,869 in ``a``, 38,556 in ``r``
     - 38,848 in run 21; the other machine's rebuild then ended after 8
       iterations at 710,574 um, run 21 after 12 at 710,589 um

Detailed routing does not repeat, on one machine or across two, from
inputs with equal figures. Every stage before it gave the same figures in
all four builds. ``r``'s router was stopped after its first iteration, and
``a``'s in its second, once the cause below was found; neither was run to
the end. The two routers did not start from byte-equal tree databases, so
this run does not show whether the router alone varies on one database.

The cause of the port skew at FF
================================

At the tree (``a``, before the stage's repair) the port registers of
``clk`` spread over 49.6 ps at FF, from -20.0 to +29.6 ps off the mean
arrival of all registers, and the latest were the tile request's port
registers in the bottom-left corner, on leaf buffers 207 to 214 of the free
registers' tree::

   clk    fast  all         11005    244.0    223.1    275.2     52.1      31.2
   clk    fast  free         4328    240.4    223.1    274.2     51.2      33.9
   clk    fast  ports         602    243.3    224.0    273.6     49.6      30.3

The clock path of ``u_dir/treq_addr[16]`` (arrival at each cell's output at
FF and SS, from a session on the tree stage's database)::

   clkbuf_0_clk_regs        (113.7, 55.6)  146.6/252.8 ps
   clkbuf_1_0_0_clk_regs    ( 78.6, 55.4)  164.5/281.7 ps
   clkbuf_2_0_0_clk_regs    ( 76.0, 45.4)  180.2/309.1 ps
   clkbuf_4_0_0_clk_regs    ( 49.4, 42.4)  200.8/343.9 ps, net clknet_4_0_0_clk_regs to 16 leaf buffers
   clkbuf_leaf_214_clk_regs ( 22.4, 10.8)  270.9/428.9 ps

The net ``clknet_4_0_0_clk_regs`` reached 16 leaf buffers from (56, 40) to
(13, 16) um, and the input of its farthest leaf buffer saw the edge 37.5 ps
after its nearest at FF (212.2 against 249.7 ps). Four more nets of the
free tree spread their leaves' inputs over 15 to 25 ps. Wire delay does not
shrink with the cells at FF, which is why those registers sat further off
the mean at FF (+30.1 ps after the stage's repair) than at SS (+24.8 ps),
and why FF binds. After
routing, the extraction adds to such long wires what the tree's M5 estimate
leaves out: the worst port register went from +24.8 ps at SS and +30.1 ps
at FF at the tree to 37.9 and 42.6 ps at run 21's sign-off, and to 41.3 and
46.3 ps in the other machine's rebuild.

The fix at the tree
===================

``flow/split_leaf_nets.tcl`` (commit d9ace80) runs in the tree stage. It
measures, at FF, when the edge reaches the input of each leaf buffer below
each leaf-feeding net of the free tree, and where the latest comes more
than 12 ps after the earliest, it places a copy of the net's driver at the
centre of the late half of those leaves, fed from the driver's own input,
and moves the late half to it::

   split round 1: clknet_4_10_0_clk_regs drove 12 leaf buffers over 15.2 ps at FF; 9 late ones moved to clk_split_1
   split round 1: clknet_4_9_0_clk_regs drove 9 leaf buffers over 24.6 ps at FF; 8 late ones moved to clk_split_2
   split round 1: clknet_4_8_0_clk_regs drove 11 leaf buffers over 16.5 ps at FF; 7 late ones moved to clk_split_3
   split round 1: clknet_4_1_0_clk_regs drove 12 leaf buffers over 23.2 ps at FF; 11 late ones moved to clk_split_4
   split round 1: clknet_4_0_0_clk_regs drove 16 leaf buffers over 37.8 ps at FF; 12 late ones moved to clk_split_5
   split round 2: widest leaf arrival spread 11.7 ps at FF, 0 nets split

.. image:: r23_tree.png
   :width: 640

The free registers' tree before the split (left, ``r``'s tree stage) and
after it (right, the trial of commit b626d5c), drawn by
``scripts/tree_picture.tcl``: each leaf-feeding driver (black square) with
a line to each leaf buffer, the leaf buffers coloured by their clock
arrival at FF against the mean of all registers (blue 20 ps early, white on
the mean, red 20 ps late), port registers as black dots and SRAMs in grey.
Nets that keep one leaf buffer after the split are not drawn.

With the split ahead of the delay chain's trim (d9ace80), the trim still
compared the free registers with the gated ones before the gated branches
were balanced, took out one chain buffer, and left every port register
early, with the directory's paths into free registers failing after the
stage's repair. Commit b626d5c balances the gated branches first and trims
after. The tree stage on run 23's placement, after its repair:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree stage (``4_cts_clock.txt``, ``4_cts.txt``)
     - 0d68bb8 (run 20's tree)
     - d9ace80, split, then trim
     - b626d5c, split, balance, then trim
   * - Port registers off the mean at FF
     - -18.6 to +30.1 ps
     - -17.2 to +0.7 ps
     - -13.6 to +4.2 ps
   * - Port registers off the mean at SS
     - -24.7 to +24.8 ps
     - -24.3 to -0.3 ps
     - -19.0 to +5.1 ps
   * - Port registers off the mean at TT
     - -20.1 to +27.7 ps
     - not measured
     - -15.0 to +4.9 ps
   * - Spread of all clk registers at SS
     - 77.9 ps
     - 77.9 ps
     - 62.5 ps
   * - Delay chain buffers taken out; buffers ahead of clock gates
     - 1; 81
     - 1; 81
     - 0; 113
   * - Setup at SS, hold at FF after the stage's repair
     - +0.3 ps, -6.1 ps
     - -8.0 ps (TNS -0.11 ns), +6.2 ps
     - -0.6 ps (TNS -0.6 ps), +6.2 ps

(The first column's port figures are from the session on the tree stage's
database that gave the paths above, the others from the stage's reports.
The flow loads SS and FF only; the TT figures come from sessions that load
the typical libraries as a third corner on ``r``'s and the trial's tree
databases.)
The worst port register now sits 19.0 ps off the mean at the tree (SS),
against 30.1 ps before (FF), which leaves room for what routing adds. The b626d5c tree
costs 32 more buffers ahead of clock gates and about 8 ps more mean
insertion delay at SS (415.8 against 407.9 ps).

Global routing of the new tree
==============================

``a``'s routing stage on the b626d5c tree (commit b626d5c, twelve threads)::

   [INFO GRT-0018] Total wirelength: 903874 um
   global route: setup WNS -66.2 ps, TNS -2988.7 ps at slow; hold WNS -2.7 ps, TNS -6.9 ps at fast
   setup repair round 1: setup WNS 7.5 ps, TNS 0.0 ps at slow; hold WNS -10.7 ps, TNS -57.3 ps at fast
   setup repair round 2: setup WNS 10.1 ps, TNS 0.0 ps at slow; hold WNS -10.7 ps, TNS -57.3 ps at fast
   after repair: setup WNS 8.5 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps, TNS 0.0 ps at fast

No overflow. Against run 20's tree on the same placement (run 21, and the
two rebuilds here), the stage ends 11.4 ps better in setup (+8.5 against
-2.9 ps, TNS 0 against -0.01 ns), with the same hold, and started from a
worse global route (-66.2 against -41.5 ps) with fewer hold misses (-2.7
against -15.4 ps).

Detailed routing of the new tree
================================

The router (twelve threads, peak 41.0 GB) reached no marker after its
eighth iteration, in 1 h 46 min (39,596, 8,982, 7,254, 369, 49, 4, 4, 0);
the routing stage took 7,444 s::

   Total wire length = 710135 um.
   router markers:    0
   antenna nets:      0
   setup at slow:     WNS -18.7 ps, TNS -67.9 ps
   hold at fast:      WNS 1.8 ps, TNS 0.0 ps

Nine endpoints fail setup on the extraction, in the directory
(``u_dir/stage[0]`` -18.7 ps, ``clear_pending``, ``snap_entry_tag``,
``neighbour_set[2]``) and the coordinate unit (``p6_w0_cube[3]``), with 34
slew misses, which the ECO repairs. Run 21's route of run 20's tree had
read -15.9 ps, TNS -0.16 ns and hold -4.5 ps.

Port skew on the extraction
---------------------------

The flow's clock report on the routing stage's database and SPEF, in a
session that loads SS, TT and FF (the TT corner reads the same SPEF)::

   clk    fast  all         11005    233.7    212.2    257.3     45.1      23.6
   clk    fast  ports         602    230.7    218.2    240.5     22.3      12.6
   clk    slow  all         11005    388.2    363.5    417.8     54.2      29.5
   clk    slow  ports         602    383.3    372.6    391.7     19.0      10.7
   clk    typ   all         11005    288.5    265.4    310.1     44.7      23.1
   clk    typ   ports         602    285.1    273.8    294.1     20.2      11.3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port registers off the mean of all clk registers
     - SS
     - TT
     - FF
   * - Run 21, sign-off of the final layout (limit 44.45 ps)
     - 37.9 ps
     - 40.2 ps
     - 42.6 ps
   * - Another machine's rebuild of 0d68bb8, sign-off
     - 41.3 ps
     - 43.7 ps
     - 46.3 ps
   * - This run, b626d5c tree, after detailed routing
     - -15.6 to +3.5 ps
     - -14.7 to +5.6 ps
     - -15.5 to +6.8 ps

The worst port register now sits 15.6 ps off the mean on the extraction,
which leaves 28.8 ps against the limit at every corner, eight times the
3.7 ps that the router moved it between two builds. FF no longer binds.
The figures are the flow's, before the ECO; sign-off measures its own on
the final layout, which this run has not yet reached.

ECO and threshold swaps
=======================

The first ECO round repaired on the extraction (291 cells new, resized,
moved or reconnected, 660 nets routed again) and its route reached no
marker; the stage took 4,289 s::

   before:         setup WNS -18.7 ps at slow, hold WNS 1.8 ps at fast, 34 slew and 0 capacitance misses
   after:          setup WNS 3.8 ps at slow, hold WNS 7.9 ps at fast, 0 slew and 0 capacitance misses
   router markers: 0

With nothing failing, the second round kept the design as it was (129 s),
and the threshold-swap stage, whose margin is 3 ps, swapped no cell (119 s).
Run 21 needed both ECO rounds and six swaps to reach +5.4 ps.

Sign-off of the trial layout
============================

The final, GDS and views stages followed (every view read whole), and in
``a`` (commit b626d5c), ``make signoff`` and ``signoff run signoff/twu.toml
--release --out build/signoff/release -j 8`` ran side by side, beside a CI
run of a clean clone. Neither recorded; both record checks compared with
run 21's committed ``runs/signoff.csv``::

   make signoff:   SIGNOFF PASS twu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                   8 passed, 0 failed (own checks: scan, reset4, latency, floorplan, clocks and both self-tests)
   --release:      PASS  record       40 of 40 items passed, 0 s
                   SIGNOFF PASS twu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 21, release 1.0
     - This run, b626d5c
   * - Setup at SS, func and shift
     - +5.4 ps, +201.2 ps
     - +3.8 ps, +201.2 ps
   * - Hold at FF
     - +8.1 ps
     - +7.9 ps
   * - Port skew, worst corner (at most 44.45 ps)
     - 42.6 ps (FF)
     - 15.6 ps
   * - Clock slew at TT (at most 60 ps)
     - 50.4 ps
     - 53.0 ps
   * - Power on the workload at TT (estimate): all, clock, registers,
       other logic, SRAMs
     - 79.8, 10.6, 12.7, 15.1, 41.4 mW
     - 79.8, 10.7, 12.7, 15.0, 41.4 mW
   * - IR drop (estimate)
     - 1.25%
     - 1.15%
   * - Cell area, wire length
     - 13,138 um2, 710,883 um
     - 13,143 um2, 710,311 um
   * - SLVT share of the final layout, tap, fill and decap left out
     - not counted
     - 19.2% (18,481 of 96,422 cells)
   * - Utilisation of the L, floorplan and final layout
     - 56.84%, not measured
     - 56.84%, 58.89%

.. image:: r23_final.png
   :width: 480

The trial's final layout from its GDS (``scripts/gds_picture.py``).

This is a trial, not release 1.0.1: the build began on a clean checkout of
0d68bb8 with an empty folder and moved to d9ace80 and then b626d5c, whose
tree stage ``make`` ran in ``a`` after a trial of it in a folder of its
own. Release 1.0.1
needs its own run from an empty folder on a clean checkout of its commit,
which routes a layout of its own.
