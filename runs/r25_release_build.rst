=====================================================================
Run 25: the release build of the mended design, through routing
=====================================================================

This run is the release build of the RTL frozen at commit 753cf33 with the
outline of 84c63c7 and the flow of run 24's fixes: ``make signoff`` on a
clean clone of commit 42a7f9e with an empty build folder, and ``make
signoff RECORD=1`` in the same clone once the routing stage had stopped,
at the flow's pinned thread counts (four threads, twelve for routing), with
nothing else of size running beside it. Its routing stage stopped once on
a fault of the flow, mended in commit 7596ba9, and commit 40e5f09 changed
the ECO while the router still held markers; the clone was moved to each
of them with ``git pull``, and ``make`` went on from the
stages that their content stamps left up to date. Neither commit changes an
input of synthesis, placement or the tree.

Synthesis to the tree
=====================

The stages up to the tree repeat run 24's trials: ``1_synth.odb``,
``2_floorplan.odb``, ``3_scan.odb``, ``4_1_place.odb`` and ``4_place.odb``
equal trial ``T3``'s byte for byte (SHA-256), and the tree stage's reports
give trial ``T4``'s figures, but for two clock arrivals that differ by
0.1 ps in their last digit::

   setup at slow:     WNS -25.8 ps, TNS -44.5 ps
   setup at fast:     WNS 195.0 ps
   hold at fast:      WNS 7.5 ps, TNS 0.0 ps
   hold at slow:      WNS 24.7 ps

After the repair after placement the placed design had 90,378 cells, 20.0%
of them SLVT, at 57.3% of the L (cells and SRAMs). Synthesis took 234 s,
placement 1,996 s, the repair after it 86 s and the tree stage 710 s.

The routing stage's first stop: a clock gate in the way of repair_design
=========================================================================

The global routes had no overflow after 7 extra iterations, 835,223 um,
and setup at -138.8 ps, TNS -67.98 ns (hold -19.7 ps at FF), against -25.8
ps at the tree: the directory's registers (``u_dir/snap_entry_valid``,
``entry_tag``, ``clear_pending``) lead, in the part of the die where the
router later left most of its markers. The
two setup rounds took it to -21.3 ps and then +10.1 ps (1,593 cells
resized, 1,514 of them to a faster threshold). ``repair_design`` then
stopped the stage::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_dir/g_set\[10\].set_gate/gate/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net63806

``net63806`` is a net of the ``scan_en`` tree, driven by a placement buffer
at (19.1, 38.1) um, with the SE pins of 44 scan flops from (16, 25) to
(36, 34) um, of 12 of the directory's set clock gates at (28 to 39, 57 to
63) um and two buffers as its loads. ``flow/clock_keep.tcl`` marks every cell that
drives a clock net dont_touch, the clock gates too, and ``repair_design``
stops when it would buffer a signal net ahead of such a cell's pin instead
of leaving that load out. It skips every net that a clock pin drives, so
it never changes the tree's own nets. ``flow/repair_design_kept.tcl``
(commit 7596ba9) frees, for the call only, the kept cells that have a
signal net at an input (110 clock gates) and keeps them again after it; the
routing stage and the ECO call it in place of ``repair_design``. The tree
stage's own ``repair_design`` is unchanged, since it passed and its inputs
would otherwise change.

With it, the routing stage on the same tree::

   global route: setup WNS -138.8 ps, TNS -67978.5 ps at slow; hold WNS -19.7 ps, TNS -321.7 ps at fast
   setup repair round 1: setup WNS -21.3 ps, TNS -54.9 ps at slow; hold WNS -49.6 ps, TNS -453.2 ps at fast
   setup repair round 2: setup WNS 10.1 ps, TNS 0.0 ps at slow; hold WNS -49.6 ps, TNS -453.2 ps at fast
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 15 nets.
   [INFO RSZ-0046] Found 515 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 365 hold buffers.
   after repair: setup WNS 5.7 ps, TNS 0.0 ps at slow; hold WNS 9.7 ps, TNS 0.0 ps at fast

The global routes were thus repaired to +5.7 ps setup and +9.7 ps hold
(run 21: -2.9 ps and +9.9 ps).

Detailed routing
================

The router ran its iterations numbered 0 to 9 and ended with no marker,
in 2 h 18 min (the routing stage took 9,503 s in all). Markers after each
iteration:

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 9 9 9 9 9 9 9 9

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Markers
     - 35,583
     - 7,827
     - 7,019
     - 279
     - 77
     - 30
     - 24
     - 22
     - 22
     - 0

Iterations 0 to 2 took 19, 30 and 22 minutes, and iterations 7 and 8
about 10 minutes each on the same 22 markers. After iteration 2, 4,500 of
the 7,019 markers lay in the directory's part of the die, from 0 to 60 um
across and 40 to 100 um up, mostly end-of-line keep-outs and spacing on M2
to M4; the 22 that stood through iterations 7 and 8 were there too, on the
set clock gates' clock nets and the directory's logic, and two on the
``fill_tdata[78]`` and ``fill_tdata[85]`` pins at the bottom edge.
Iteration 9 cleared them. While they stood, commit 40e5f09 made the ECO
route the nets of any marker that a routed database is left with again,
and run even when timing is met while a marker is left; this build's ECO
found none. The comment that it added to ``flow/eco.tcl`` says the 22
stood from the sixth iteration on, which is one iteration early: there were
24 after it. The comment in ``flow/repair_design_kept.tcl`` counts 45 scan
flops on ``net63806``, where there are 44. Both files are inputs of the
routing or ECO stages, whose content stamps a change of a comment would
void, so the two comments stay as they are until this build's stages are
done or rerun for another reason.

The routed design, extracted (``5_route.txt``)::

   router markers:    0
   antenna nets:      0
   setup at slow:     WNS -46.9 ps, TNS -1177.8 ps
   hold at fast:      WNS -2.1 ps, TNS -2.1 ps

Detailed routing left 644,726 um of wire (run 21: 710,589 um). Setup on the
extraction is 52.6 ps worse than on the repaired global routes (run 21:
13.0 ps worse, -15.9 ps against -2.9 ps). The registers' clock arrivals at
SS spread over 85.6 ps on the extraction, against 52.6 ps at the tree.

Where the markers lay after iteration 2, drawn by
``scripts/marker_picture.py`` from ``5_route_drc.rpt-2.rpt`` on the routed
database (each 2 um square that holds markers in red, full red at 20 or
more; SRAMs dark grey), converted with ``magick OUT.ppm -resize 640x
-colors 64 PNG8:runs/r25_route_markers.png``:

.. image:: r25_route_markers.png
   :width: 640

On the extraction, 221 pins were over the 320 ps slew limit at SS (188 in
the directory, 33 in the ray generator; worst 388.8 ps at
``u_dir/_25546_/B1``), read in a session of its own on the routed database
with its SPEF at both corners. Every one of the 20 worst setup endpoints is in
the directory (``snap_entry_tag``, ``snap_entry_pend``, ``clear_pending``,
``stage``, ``entry_tag``).

The first ECO round
===================

The ECO read the routed database and its extraction, found no router
marker, and repaired on the extracted wires::

   routed: setup WNS -46.9 ps, TNS -1177.8 ps at slow; hold WNS -2.1 ps, TNS -2.1 ps at fast; 221 slew and 0 capacitance misses
   ECO: the routed design has 0 router markers on 0 signal and clock nets
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 21 nets.
   after repair, estimated: setup WNS -4.7 ps, TNS -4.7 ps at slow; hold WNS 8.0 ps, TNS 0.0 ps at fast; 38 slew and 0 capacitance misses
   ECO: 763 cells new, resized, moved or reconnected, 1633 nets to route again

Its router left 15,251 markers after its first iteration, then 3,028,
2,179, 148, 28, 25 and 25, and none after its eighth (1 h 18 min; the stage
took 5,147 s). On its own extraction (``5_eco.txt``)::

   before:         setup WNS -46.9 ps at slow, hold WNS -2.1 ps at fast, 221 slew and 0 capacitance misses
   after:          setup WNS -55.7 ps at slow, hold WNS -21.0 ps at fast, 110 slew and 0 capacitance misses
   changed cells:  763
   router markers: 0
   antenna nets:   0

The round made setup worse, by 51.0 ps against its own estimate (run 21's
first round: 4.7 ps, +1.3 ps estimated and -3.4 ps extracted). The worst
endpoints are again the directory's (``u_dir/snap_entry_pend[6]`` -55.7 ps,
``snap_entry_valid[6]`` -34.0 ps, ``snap_entry_tag[99]`` -28.9 ps), and
the hold miss is one scan input, ``u_dir/entry_tag[952]/SI``, at
-21.0 ps. Which of the 1,633 nets routed again grew beyond the repair's
estimate was not read. The worst path, read afterwards in a session of its
own on ``5_eco.odb`` with its SPEF at both corners, starts at a tap
register clocked 469.4 ps after the edge at SS (the mean is 439.9 ps) and
crosses two nets of ten loads each with long wires (fanout, load in fF,
slew and delay in ps)::

     10   11.0  172.0   87.8  647.6 ^ u_tap/_4459_/Y (INVx1_ASAP7_75t_R)
      4    2.9   48.8   81.1  728.7 ^ u_dir/_22075_/Y (OR3x1_ASAP7_75t_R)
     10   43.2  283.6  115.4  844.1 ^ u_dir/_22076_/Y (OR3x2_ASAP7_75t_L)
     11   12.9   48.8  138.4  982.5 ^ u_dir/place59621/Y (BUFx5_ASAP7_75t_L)

Every one of the 110 pins over the slew limit after the round is in the
directory.

The second round did not run: the running ``make`` still held the
Makefile of 7596ba9, whose second round does not copy the first round's
router report into its folder, and ``flow/eco.tcl`` of 40e5f09 stopped, as
it should, on the missing report. The session ended before a second round
could run to its end, so the build stands at the first round's database
(``5_eco.odb``, stamped), from which ``make signoff RECORD=1`` in the same
clone goes on with the second round.

What this run shows
===================

* The stages up to the tree repeat their trials exactly; the placement fix
  of run 24 holds.
* The global routes and their repair are met (+5.7 ps, +9.7 ps), but
  detailed routing and the ECO lose 50 ps or more in the directory's part
  of the die, which the router found the hardest to route: 4,500 of 7,019
  markers after its iteration 2, 188 of 221 slew misses, and each of the
  20 worst setup endpoints before and after the ECO round. The placement
  of run 24's fix has less wire than the builds of the flow before it
  (474,399 um legalised, against 556,387 to 558,548 um in run 24's other
  builds); how densely it packs the directory against run 21's layout was
  not measured.
* Not done: the second ECO round, the threshold swaps, the final stage,
  the GDS, the views, ``make signoff`` and ``signoff run --release``. No
  figure of this run is a sign-off figure.
