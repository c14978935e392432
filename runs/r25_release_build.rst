=====================================================================
Run 25: the release build of the mended design, release 1.0.1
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
input of synthesis, placement or the tree. A later session moved it to
14dd9ba for the second ECO round and the first sign-off run, to ffc6f88
for the slew split that the sign-off run called for, to a573c6b for the
hold repair after it, and to d397e49 for the release run.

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
void, so the two comments stayed as they were through this build, and
were corrected once release 1.0.1 had been signed off.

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

The second round did not run at first: the running ``make`` still held
the Makefile of 7596ba9, whose second round does not copy the first round's
router report into its folder, and ``flow/eco.tcl`` of 40e5f09 stopped, as
it should, on the missing report. The next session moved the clone to
commit 14dd9ba (``git pull``; no stage input had changed since 40e5f09) and
ran ``make signoff RECORD=1`` in it, which went on from the second round.

Which nets grew beyond the first round's estimate was read afterwards on
the worst path, in sessions of their own on ``5_route.odb`` and
``5_eco.odb`` with their SPEF: the first round had resized
``u_dir/_22076_`` from OR3x1 SLVT to OR3x2 LVT, and its output net, routed
again, carried 43.2 fF against 23.0 fF before the round, which took the
path from -8.6 ps to -55.7 ps. The round's repair estimates every net that
it changes with the wire load model (EST-0027), which has no wire on this
kit; a trial repair on ``5_route.odb`` with the placement model estimating
the changed nets (``estimate_parasitics -placement`` ahead of
``read_spef``, which then annotates every other net) read -9.9 ps after its
setup repair; the round itself, with the wire load model, estimated -4.7 ps
after its setup and hold repairs. Most of the 51.0 ps is in the new routes,
not in the estimate.

The second ECO round
====================

``make`` found the first round's database up to date and ran the second
round on it (4,037 s)::

   routed: setup WNS -55.7 ps, TNS -696.1 ps at slow; hold WNS -21.0 ps, TNS -21.0 ps at fast; 110 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 11 nets.
   [INFO RSZ-0051] Resized 50 instances: 12 up, 0 up match, 0 down, 38 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   after repair, estimated: setup WNS 5.3 ps, TNS 0.0 ps at slow; hold WNS 8.0 ps, TNS 0.0 ps at fast; 55 slew and 0 capacitance misses
   ECO: 165 cells new, resized, moved or reconnected, 536 nets to route again

Its router left 8,160 markers after its first iteration, then 1,442,
1,085, 78, 5, 5 and none after its seventh (1 h 1 min, 645,837 um). On
its own extraction::

   after:          setup WNS -7.4 ps at slow, hold WNS 7.6 ps at fast, 46 slew and 0 capacitance misses

The worst setup endpoints were ``u_dir/clear_pending`` (-7.4 ps) and
eight ``u_dir/entry_tag`` registers (-3.4 to -1.6 ps).

The first final layout and its sign-off
=======================================

The threshold swaps (``flow/eco_vt.tcl``, 108 s) swapped 52 cells to SLVT
in one round and took setup to +5.1 ps, hold +7.6 ps. The final stage,
the GDS and the views followed, and the views' load check passed.
``scripts/signoff_all.sh`` then gave SIGNOFF FAIL: 25 check items passed
and three failed.

* electrical: 46 pins over the 320 ps slew limit at SS (31 at TT, 32 at
  FF), worst ``u_dir/_20549_/C`` at 349.1 ps. They are loads of five
  directory nets of 27 to 37 loads each, driven by BUFx5 to BUFx12f; the
  slew at each net's near loads was 62 to 191 ps and at its far loads, 20
  to 40 um away, up to 349 ps. ``repair_design`` on this extraction (read
  in a session of its own) found the five nets, buffered one and left 44
  misses.
* clocks: 14 of 11,098 clock pins over 60 ps at TT, worst
  ``u_dir/entry_tag[213]`` at 70.4 ps, on four leaf nets of the directory's
  set clocks (``g_set[2]``, ``[3]``, ``[4]`` and ``[6]``), each a BUFx12f
  with 12 to 14 registers over up to 40 um (21 pins over 60 ps at SS).
* crossings: in the shift mode, ``rst_n`` and ``presetn`` reach the first
  stages of their synchronisers (``u_core_reset.held``,
  ``u_apb_reset.held``) with no ``[[crossing]]`` entry for that mode. The
  shift mode now leaves ``scan_en`` free, so these functional inputs are
  live in it; the reset entry named the ``func`` mode only.

The first final layout from its GDS (``$PYTHON_EXE scripts/gds_picture.py
build/flow/6_final.gds build/flow/6_final.def runs/r25_first_final.png``):

.. image:: r25_first_final.png
   :width: 640

Every other item passed on that layout: setup +5.1 ps at SS in ``func``,
hold, port skew (25.9 ps at SS, 24.5 ps at FF), drc, lvs, IR drop (1.20%
on VDD, 1.25% on VSS) and power (79.77 mW at TT on the workload). Of the
project's own checks the scan shift, the four-state reset run, the latency
assertions, the floorplan and Vt checks (22.2% SLVT) and both self-tests
passed.

Commit ffc6f88 adds the stage ``eco-slew`` (``flow/eco_slew.tcl``, routing
procedures in ``flow/eco_route.tcl``) between the second ECO round and the
threshold swaps, and lists the reset crossing in both modes. On the second
round's database, without its routing, the stage split the five signal
nets (8 to 22 loads each to a new BUFx6f) and the four clock leaf nets (6
to 11 registers each to a copy of the net's BUFx12f, driven from the same
net).

The slew split
==============

The clone was moved to ffc6f88, and ``make signoff RECORD=1`` ran the new
stage on the second round's database (5,961 s). It read 46 slew misses and
21 clock pins over 60 ps at SS on four nets, split five signal nets (8 to
22 loads each to a new BUFx6f) and four clock leaf nets (6 to 11 registers
each to a copy of the net's BUFx12f), and routed 32 nets again: the 18
that it changed, ``clk`` and ``pclk``, and 17 with a kept wire ending on a
worker edge (some counted in both). Its router left 2,167 markers after
its first iteration, then 908, 766, 230, 99, 44, 35, 19, 19, 1, 1 and none
after its twelfth (1 h 32 min, 646,079 um). The global router took the
non-default rule off the three set-clock nets that feed the copies
(GRT-0273). On its own extraction (``5_eco_slew.txt``)::

   second ECO round: setup WNS -7.4 ps, TNS -33.7 ps at slow; hold WNS 7.6 ps at fast; 46 slew misses
   after the split, extracted: setup WNS -8.8 ps, TNS -94.6 ps at slow; hold WNS -6.3 ps at fast; 5 slew misses
   clock pins over 60 ps at SS after the split: 0, worst 57.1 ps
   router markers: 0
   antenna nets:   0

Every clock pin is now under 60 ps at SS, and so under the limit at TT.
The five pins left over 320 ps (up to 327.2 ps) are loads of one net,
driven by ``u_dir/wire67548`` (BUFx12f RVT). Three hold misses are new,
all at scan inputs in the directory: ``u_dir/g_set[4].untouched[0]/SI``
(-6.3 ps), ``u_dir/entry_tag[129]/SI`` (-5.1 ps) and
``u_dir/entry_tag[250]/SI`` (-1.6 ps). Read on both databases in
sessions of their own, the first one's capture clock arrives 19.2 ps later
than before the split: the net from ``g_set[4]``'s first clock buffer,
routed again to reach the copy's input, carries 33.8 fF against 21.4 fF,
and the next buffer's delay at FF grew from 19.8 to 36.4 ps. The launch
side is unchanged, and the path already runs through four RVT hold
buffers.

The threshold swaps stopped the build on the hold miss, as they must::

   Error: eco_vt.tcl, 107 the threshold swaps left hold at -6.28619381284849 ps

A trial of ``flow/eco_vt.tcl`` in a session of its own (its result not
written) that first swapped ``u_dir/wire67548`` to SLVT cleared the five
slew misses (worst 318.9 ps at SS), and its two swap rounds (65 cells)
took setup to +4.6 ps; hold stayed at -6.3 ps, since no swap slows the
scan path. Swapping the four copies to SLVT instead made setup -14.5 ps and
left hold as it was.

The hold repair and the second threshold swaps
===============================================

Commit a573c6b adds the stage ``eco-hold`` (``flow/eco_hold.tcl``) after
the split and makes the threshold swaps swap the driver of each net with a
load over the slew limit to SLVT first. The clone was moved to it, and
``make signoff RECORD=1`` found the split up to date and ran the hold
repair (3,106 s): ``repair_timing -hold`` at a 3 ps margin on the split's
extraction inserted 5 hold buffers, and 16 nets were routed again (10 of
the repair's, ``clk``, ``pclk`` and 14 with a kept wire ending on a worker
edge, some counted twice). Its router left 229, 145, 144, 3 and no marker
(45 min, 646,076 um)::

   slew split: setup WNS -8.8 ps, TNS -94.6 ps at slow; hold WNS -6.3 ps, TNS -13.0 ps at fast; 5 slew misses
   after the hold repair, estimated: setup WNS -8.8 ps, TNS -94.6 ps at slow; hold WNS 3.3 ps, TNS 0.0 ps at fast; 5 slew misses
   after the hold repair, extracted: setup WNS -8.2 ps, TNS -84.3 ps at slow; hold WNS 3.2 ps, TNS 0.0 ps at fast; 5 slew misses

The threshold swaps (125 s) swapped ``u_dir/wire67548`` to SLVT, which
left no pin over the slew limit, and 64 cells of the failing paths in one
round::

   threshold swaps: 64 cells; setup WNS 4.1 ps at slow, hold WNS 3.2 ps at fast; 0 slew misses

Sign-off of the final layout
============================

The final stage, the GDS and the views followed, and the views' load check
passed (the views are listed in *mainmast-twu hand-off*). ``make signoff
RECORD=1`` at a573c6b then gave::

   SIGNOFF PASS twu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed: the scan shift through all eight chains
(1,572 or 1,573 flops on ``clk``, 89 on ``pclk``), the four-state reset
run, the latency assertions, the floorplan check (59.52% of the L, 22.2%
SLVT), the SRAM clock report and both self-tests. The figures, from
``build/signoff/twu/report.json``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - setup at SS
     - +4.1 ps in ``func``, +164.3 ps in ``shift``
   * - hold
     - +3.2 ps at FF, +16.1 ps at TT, +20.6 ps at SS, in both modes
   * - port skew at the port registers of ``clk``
     - 26.1, 26.0 and 26.6 ps at SS, TT and FF (at most 44.45)
   * - clock slew at TT
     - 49.6 ps, no pin over 60
   * - slew and capacitance
     - no pin over; worst slew 319.0 ps at FF and 315.0 ps at SS
   * - router markers, opens, shorts, drc, lvs
     - none
   * - IR drop
     - 1.20% on VDD, 1.25% on VSS
   * - power on the workload at TT
     - 79.8 mW; standard cells 38.3 mW (clock network 11.2, registers
       12.7, other logic 14.4)
   * - cells and wire
     - 96,219 placed standard cells, 13,120 um2; 646,076 um of wire

The file that the record check wrote was committed as ``runs/signoff.csv``
in d397e49, the clone was moved to it, and ``signoff run signoff/twu.toml
--release --out build/signoff/release -j 8`` on the same layout gave::

   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS twu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0.1 is commit d397e49.

The final layout from its GDS (``$PYTHON_EXE scripts/gds_picture.py
build/flow/6_final.gds build/flow/6_final.def runs/r25_final.png``):

.. image:: r25_final.png
   :width: 640

What this run shows
===================

* The stages up to the tree repeat their trials exactly; the placement fix
  of run 24 holds.
* The global routes and their repair are met (+5.7 ps, +9.7 ps), but
  detailed routing and the first ECO round lose 50 ps or more in the
  directory's part of the die, which the router found the hardest to
  route: 4,500 of 7,019 markers after its iteration 2, 188 of 221 slew
  misses, and each of the 20 worst setup endpoints before and after the
  first round.
* The second ECO round and the threshold swaps meet timing, but leave long
  nets of the directory over both slew limits, which ``repair_design``
  does not buffer on the extraction. The slew split mends them; the clock
  routes that it changes move two set clocks by up to 19.2 ps, which the
  hold repair after it covers.
* The final layout signs off in ``make signoff`` and in ``signoff run
  --release``, with the shift mode timing ``scan_en`` from both clocks.
  Setup (+4.1 ps) and hold (+3.2 ps) have less margin than release 1.0's
  (+5.4 ps, +8.1 ps).
