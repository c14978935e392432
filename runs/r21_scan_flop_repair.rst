===========================================================
Run 21: scan flop repairs, the ECO in two rounds, sign-off
===========================================================

Run 20 left the frozen RTL (a1a58f8) at -26.9 ps on its repaired global
routes, with the failing paths starting at scan flops that the repairs were
not allowed to touch. Commit 2bfa34b lets the routing stage's and the ECO's
repairs resize those flops within SDFH. This run takes run 20's tree through
that routing stage, the ECO, the final stage, the views and the whole
sign-off run.

The run used the checkout and build folder of run 20, moved to commit
544a485. By their content stamps, synthesis, placement, repair and the tree
were up to date (the RTL and their scripts are unchanged since 6cadec0), so
``make`` ran the routing stage and everything after it, at the flow's
pinned thread counts.

Global routing
==============

The global routes are run 20's (903,744 um, no overflow after 4 extra
iterations, -41.5 ps before repair). With the scan flops free, the two setup
rounds now close setup, and the hold repair costs 13 ps of it::

   global route: setup WNS -41.5 ps, TNS -4375.0 ps at slow; hold WNS -15.4 ps, TNS -113.4 ps at fast
   setup repair round 1: setup WNS -2.7 ps, TNS -2.7 ps at slow; hold WNS -15.4 ps, TNS -145.3 ps at fast
   setup repair round 2: setup WNS 10.1 ps, TNS 0.0 ps at slow; hold WNS -15.4 ps, TNS -145.3 ps at fast
   after repair: setup WNS -2.9 ps, TNS -9.6 ps at slow; hold WNS 9.9 ps, TNS 0.0 ps at fast

(round 1: 516 cells resized, 456 of them threshold swaps, 11 buffers, 1
clone; round 2: 2 buffers; then 179 hold buffers, and legalisation moved
cells by up to 15.9 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routing stage, at SS
     - Run 20 (SDF* barred)
     - This run (SDFH free)
   * - After the setup rounds
     - -26.9 ps, TNS -0.74 ns
     - +10.1 ps, TNS 0
   * - After the hold repair
     - -26.9 ps, TNS -1.22 ns
     - -2.9 ps, TNS -0.01 ns
   * - Detailed routing
     - 9 iterations, 1 h 39 min
     - 12 iterations, 1 h 21 min
   * - Extracted
     - -35.9 ps, TNS -0.65 ns, hold -4.5 ps
     - -15.9 ps, TNS -0.16 ns, hold -4.5 ps

Detailed routing
================

The router (12 threads, peak 41.4 GB) reached no marker after 12 iterations
in 1 h 21 min (38,848, 8,844, 7,257, 444, 43, 10, 8, 6, 5, 5, 5, 0); the
routing stage took 6,065 s::

   Total wire length = 710589 um.
   router markers:    0
   antenna nets:      0
   setup at slow:     WNS -15.9 ps, TNS -163.4 ps
   hold at fast:      WNS -4.5 ps, TNS -13.4 ps

The worst endpoints are directory registers (``entry_tag``,
``snap_entry_tag``, ``g_set[31].pend``, ``stage``).

ECO, first round
================

The first ECO stopped before routing: ``check_placement`` failed the
padding on seven cells (``DPL-0033``). The routed database, before any ECO
change, fails the same check on the same seven cells when
``flow/padding.tcl`` is read on it. The padding leaves the cells in the
SRAM channels unpadded by where they stand when it is read, and the routing
stage's legalisation had moved two of them (``u_banks/_10485_``,
``u_dir/_21716_``) by a row. Commit 7b292be checks the ECO's placement
without the padding, after legalising the new cells with it. Run again::

   routed: setup WNS -15.9 ps, TNS -163.4 ps at slow; hold WNS -4.5 ps, TNS -13.4 ps at fast; 85 slew and 0 capacitance misses
   after repair, estimated: setup WNS 1.3 ps, TNS 0.0 ps at slow; hold WNS 8.0 ps, TNS 0.0 ps at fast; 0 slew and 0 capacitance misses
   ECO: 445 cells new, resized, moved or reconnected, 906 nets to route again
   after:          setup WNS -3.4 ps at slow, hold WNS 5.7 ps at fast, 0 slew and 0 capacitance misses
   router markers: 0

(4 slew buffers, 34 cells resized, 31 of them threshold swaps, 37 hold
buffers; the ECO route reached no marker after 7 iterations in 44 min, and
the stage took 3,067 s.) On
the flow's constraints 13 endpoints still fail, 12 of them ``skid_addr``
bits from the ``treq_ready`` input, whose path runs through two hold
buffers (70 ps) on its way to a 36-load enable buffer, and ``stage[0]``
at -1.0 ps from ``source_select[0]`` through the neighbour's column adder.

Sign-off of the first round
===========================

``scripts/signoff_all.sh`` ran on this layout after the final stage, the
GDS and the views (every view read whole by ``scripts/check_views.sh``)::

   FAIL  electrical   13 of 14 items passed, 440 s
           fail pending/*: nothing fails under the pending row twu:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 442 s
           fail setup/func/SS: -0.001025 ns (at least 0), u_dir/source_select[0]$_SDFFCE_PP0P_/QN to u_dir/stage[0]$_DFF_P_/D; 1 of 22879 endpoints miss, by 0.001025 ns in all
   SIGNOFF FAIL twu (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: drc, lvs, routing, IR drop 1.25% (VDD) and 1.19%
(VSS), power 79.8 mW on the workload at TT, hold +5.7 ps at FF, port skew
37.8, 40.1 and 42.5 ps at SS, TT and FF (at most 44.45), clock slew 50.4
ps at TT (at most 60), no slew or capacitance miss, and the scan_out ports
buffered (the electrical row's fault is gone, so the row is removed). The
``skid_addr`` paths pass at sign-off (+143 ps at TT), because sign-off's
port budgets differ from the flow's. The project's scan check (10 chains)
and reset check (45 of 45) passed; the latency check was stopped when the
run went on to the second round. The run wrote ``runs/signoff.csv``.

ECO, second round
=================

Commit 25a2a54 runs ``flow/eco.tcl`` once more, in a folder of its own, on
the first round's routed database and extraction (stage ``eco2``), and the
final stage reads its result.

(2 threshold swaps, 1 pin swap, 7 hold buffers; 17 cells changed, 46 nets
routed again; the ECO route reached no marker after 7 iterations, 3,517 s
for the stage)::

   before:         setup WNS -3.4 ps at slow, hold WNS 5.7 ps at fast, 0 slew and 0 capacitance misses
   after repair, estimated: setup WNS 5.3 ps, TNS 0.0 ps at slow; hold WNS 8.1 ps, TNS 0.0 ps at fast
   after:          setup WNS -1.5 ps at slow, hold WNS 8.0 ps at fast, 0 slew and 0 capacitance misses
   router markers: 0

The ``skid_addr`` endpoints pass now, but ``stage[0]`` reads -1.5 ps, 6.8
ps below the repair's estimate. Both rounds estimate the nets that they
change before those are routed, and the path keeps three LVT and three RVT
cells that the repair did not swap.

Threshold swaps
===============

Commit a41dd30 adds stage ``eco-vt`` (``flow/eco_vt.tcl``). On the second
round's database and extraction it swaps the LVT and RVT cells of every
path within 3 ps of the period to their SLVT twins, only where the two
masters have the same size and pin shapes, so no wire moves, and stops on a
hold miss. The layout check refused BUFx2 to BUFx3 and NAND2xp5 to NAND2xp67
when tried on them::

   second ECO round: setup WNS -1.5 ps, TNS -1.5 ps at slow; hold WNS 8.0 ps at fast
   swap round 1, 6 cells: setup WNS 5.4 ps, TNS 0.0 ps at slow; hold WNS 8.0 ps at fast
     u_dir/_29143_ XOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_SL
     u_dir/place60888 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
     u_dir/_29092_ OR4x1_ASAP7_75t_R OR4x1_ASAP7_75t_SL
     u_dir/_29071_ OR4x1_ASAP7_75t_R OR4x1_ASAP7_75t_SL
     u_dir/place64836 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
     u_dir/place64837 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL

The stage took 100 s.

Sign-off of the final layout
============================

The checkout moved to commit dac8a12, whose ``flow/eco_vt.tcl`` reads pin
shapes in one procedure. ``make signoff`` ran the threshold swaps again (98
s, the same six cells), found the final stage and the GDS up to date by
their content stamps, wrote the views again, read every view whole, and ran
``scripts/signoff_all.sh``::

   FAIL  slack        36 of 37 items passed, 423 s
           fail pending/*: nothing fails under the pending row twu:slack: remove the row
   SIGNOFF FAIL twu (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of every check passed. The one failure is the project's own
pending row for the setup miss of the first round, under which nothing
failed any more, so the row is removed. The lock check ran this time and
passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - First ECO round
     - Final layout
   * - Setup, func, SS
     - -1.0 ps (``stage[0]``)
     - +5.4 ps (``source_select[19]`` to ``neighbour_set[2]``)
   * - Hold, func, FF
     - +5.7 ps
     - +8.1 ps
   * - Setup, shift, SS
     - passed
     - +201.2 ps
   * - Port skew at SS, TT, FF (at most 44.45 ps)
     - 37.8, 40.1, 42.5 ps
     - 37.9, 40.2, 42.6 ps
   * - Clock slew at TT (at most 60 ps)
     - 50.4 ps
     - 50.4 ps
   * - Worst slew (at most 320 ps)
     - 317.4 ps
     - 317.4 ps
   * - IR drop, VDD and VSS
     - 1.25%, 1.19%
     - 1.25%, 1.19%
   * - Power on the workload, TT
     - 79.8 mW
     - 79.8 mW
   * - Cell area, wire length
     - 13,137 um2, 710,865 um
     - 13,138 um2, 710,883 um

The project's own checks passed: scan (11,094 scan flops, all on a chain
with ``scan_en`` on their SE pins, and every bit of the eight chains back
after its chain's length, at most 1,573 shifts), reset4 (45 of 45), latency, floorplan (17.2% SLVT of every
cell, taps and fill included) and the clock report. The run wrote
``runs/signoff.csv``.

.. image:: r21_final.png
   :width: 480

The final layout from its GDS (``scripts/gds_picture.py``): cells tinted by
unit, the SRAMs numbered by bank, the pins marked on their edges.

What it decided
===============

* Resizing scan flops within SDFH in the routing stage stays: it took the
  extracted routes from -35.9 to -15.9 ps.
* The padding check in the ECO ignores padding, which only spaces pins for
  the router.
* The ECO runs in two rounds, and a last stage swaps the remaining
  failing paths' cells to SLVT without moving a wire.
* Pending row ``twu:electrical`` is removed, since sign-off found the
  scan_out ports buffered, and row ``twu:slack`` once the final layout
  passed every check.
* The final layout is the one to release.
