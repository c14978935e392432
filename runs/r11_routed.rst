==============================================
Run 11: detailed routing on the 0.60 placement
==============================================

Run 11 is ``make route`` and then ``make signoff`` in ``build/flow``, on
the flow of commit 211e322: the placement and tree of run 10's trial J
(density 0.60, commit 05d1ffa, whose stage stamps still matched), the
routing stage of commit dde83f2 (12 threads, the router's bound of twenty
iterations) and the ECO of commit 211e322. The build folder kept the
results of synthesis to the tree from the previous session, so this is not
a run from a clean checkout.

Global routing
==============

As trial J: no overflow, 967,765 um of global routes; setup at SS on the
global routes -77.5 ps before repair and -68.4 ps, TNS -9.81 ns, after
(54 slew buffers, 303 hold buffers); hold at FF +10.0 ps. The stage took
12 minutes to the start of detailed routing.

Detailed routing
================

The router converged to two markers, on 12 threads, in 2 hours 22 minutes
(``logs/route.log``; peak 38.7 GB):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Markers
     - Minutes
     - Run 9 (0.70 placement, 8 threads)
   * - 0
     - 30,953
     - 30
     - 44,896
   * - 1
     - 7,192
     - 48
     - 16,082
   * - 2
     - 5,976
     - 36
     - 16,135
   * - 3
     - 423
     - 17
     - 7,281
   * - 4
     - 116
     - 6
     - 5,488
   * - 5
     - 37
     - 3
     - 4,592
   * - 6 to 20
     - 12, 9, 9, 3, then 2
     - 2 in all
     - not run

The last two markers are one M4 spacing fault between a wire of the output
port net ``pix_tdata[29]`` and the notch's routing obstruction, at x =
144.23 to 144.29 um, y = 115.20 um: the port's pin lies on the notch's
inner edge (x = 144.096 to 144.288 um), and the wire ends 0.06 um from the
obstruction. Wire length 783,920 um; no antenna net (ASAP7 has no antenna
rules).

On the extracted wires the routed design read, at SS, setup -107.1 ps,
TNS -11.39 ns over 498 endpoints (filter 104, directory 151, coordinate
unit 136, register file 83, collector 14, ray generator 10), and hold
-15.3 ps at FF; with ``scan_in`` timed as the ECO times it, hold -22.6 ps
and 923 slew misses, most within 2 ps of the 320 ps limit. Global routing
had estimated setup 39 ps too well. The worst path runs from the
collector's ``read_pointer[1]`` through a four-level buffer tree of 55, 38,
42 and 36 loads into the filter's texel registers, launched 458.2 ps and
captured 358.5 ps after the clock edge at SS.

The ECO
=======

``make signoff`` then ran the ECO stage of commit 211e322 on the routed
database (``logs/eco.log``). On the extracted wires it read what the routing
stage read, and repaired:

* slew: 70 nets, 90 buffers (``repair_design``);
* setup: 525 endpoints within the 5 ps margin, 295 cells resized (83 up,
  212 to a faster threshold voltage), 32 pin swaps, 19 clones and 7 buffers
  that split loads;
* hold: 110 endpoints, 126 buffers.

Its estimate after the repair was setup +5.1 ps, TNS 0, hold +8.0 ps and 14
slew misses. Legalisation moved cells up to 16.0 um, and 2,274 cells were
new, resized, moved or reconnected, whose 5,040 nets lost their wires.

The router then met nearly as many markers as the first route: 29,810
after iteration 0 (31 minutes), 4,088 after iteration 1 (35 minutes) and
2,782 after iteration 2 (22 minutes). In iteration 3, at 303 markers after
15 minutes, it stopped with DRT-0206 (``checkConnectivity break, net clk``:
a piece of the clock input net, from its port at the bottom edge to the
tree's first buffer ``wire56264``, no longer reached the buffer's pin). The
stage wrote no database. Run again with clock nets kept out of the repair
(``dont_touch``, commit 563a974), the repair changed the same 2,274 cells,
so it had not touched net clk. The ECO now also routes the two clock input
nets again from scratch, and writes the repaired design before it routes;
that stage was started again at the end of the session.

Sign-off of the routed layout
=============================

Since the ECO wrote nothing, the routed database was taken through the
final stage, the GDS, the views (one session a corner) and
``scripts/signoff_all.sh`` by hand, in a build folder of its own, as in run
8: ``signoff run signoff/twu.toml`` with every check in both modes, and the
project's own checks. It gave::

   SIGNOFF FAIL twu (not signed off): 22 passed; failed: drc, lvs; open:
   routing, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

drc and lvs failed only on their pending rows from run 8, under which
nothing fails any more: the deck found no violation in its 87 windows
beyond the rules that stock blocks break too, and the trace found no open
and no short. The rows were removed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Run 11 (routed, no ECO)
     - Run 8 (three router iterations, no ECO)
   * - routing
     - 1 marker (M4 spacing, ``pix_tdata[29]`` to the notch's obstruction)
     - 15,472 markers
   * - drc
     - pass
     - 1,163 violations
   * - lvs
     - pass
     - 305 shorts
   * - setup at func SS
     - -107.1 ps, 498 endpoints, TNS -11.39 ns
     - -95.2 ps, 334 endpoints, TNS -11.81 ns
   * - hold
     - -7.8 ps at func FF (4 endpoints); -26.9 ps in shift at SS (3
       endpoints, from ``scan_in[2]``)
     - -1.0 ps at FF; -1.9 ps in shift at SS
   * - clocks
     - port skew 48.7 ps at SS (limit 44.45, 12 of 439 port registers);
       clock slew 61.0 ps at TT on 1 pin (limit 60)
     - clock slew 102.2 ps at TT on 4 pins
   * - electrical
     - 923 slew misses at SS, 358 at TT, 377 at FF; ``scan_in`` ports
       without a buffer
     - 328 slew misses at SS
   * - power, IR drop
     - 71.1 mW at TT; 0.995% on VDD, 0.921% on VSS (limit 3%)
     - 68.8 mW; 1.29% and 1.32%
   * - wire
     - 783,919 um (M2 148,343, M3 279,370, M4 192,530, M5 87,036, M6 62,534,
       M7 14,106)
     - 631,794 um

Power, IR drop, gate-level simulation, equivalence, the RTL proof,
structure, crossings, placement, macros, grid, corners, parasitics, sdc,
constrained, exceptions, size, design, bench, coverage and mutants pass.
The project's scan shift check passed on the final netlist (10 of 10
chains), as did the four-state reset check (45 of 45) and the latency check
(15 of 15).

The ``scan_in`` ports got no input buffer because ``buffer_ports`` in the
placement stage finds them without a load: ``flow/scan_chains.tcl``
connects each to its chain's first register only after global placement.
The functional SDC's case analysis on ``scan_in`` kept every stage before
the ECO from timing it for hold; the ECO times it. Port skew grew with the wider tree of the 0.60 placement (spread
83.8 ps at SS in the final stage).

.. image:: r11_route.png
   :width: 640

The GDS of run 11 (M2 to M7, ``scripts/gds_picture.py``): the directory's
dense wiring in the lower left corner, the collector's band above the SRAM
row, and the notch at the top right left empty.

The ECO, run again
==================

The ECO of commit 8f7a5ce (the clock input nets routed afresh) ran to the
end on the same routed database in ``build/flow``: the same repair, 5,042
nets rerouted, and the router at 29,805, 4,070, 2,802, 215 and 6 markers
after iterations 0 to 5, then 2 after iteration 20, with no DRT-0206. Its
report (``reports/5_eco.txt``)::

   before:  setup WNS -107.1 ps at slow, hold WNS -22.6 ps at fast, 923 slew and 0 capacitance misses
   after:   setup WNS -57.5 ps at slow, hold WNS 7.4 ps at fast, 85 slew and 0 capacitance misses
   router markers: 2

Setup TNS went from -11.39 ns to -1.24 ns on the extracted wires, 62.6 ps
short of the repair's estimate (+5.1 ps), since the rerouted nets came out
longer than estimated. The two markers are again one M4 spacing fault at
the notch's inner edge (x = 144.23 to 144.29 um, y = 112.70 um).

Sign-off of the ECO's layout
============================

``make signoff`` of commit dcb1d33 then ran, in the same build folder, the
final stage, the GDS, the views and ``scripts/signoff_all.sh`` on the ECO's
database (``logs/final.log``, ``signoff/own/signoff.log``; 45 minutes in
all). Sign-off gave::

   SIGNOFF OPEN twu (not signed off): 24 passed; open: routing, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

OPEN means that every check that missed has its row in ``signoff/pending``;
the design is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - After the ECO
     - Routed, no ECO
   * - routing
     - 1 marker (the same M4 fault at the notch, ``pix_tdata[29]``)
     - 1 marker
   * - setup at func SS
     - -57.5 ps, 70 of 21,599 endpoints, TNS -1.24 ns; worst
       ``u_dir/held_miss_set[3]`` to ``u_dir/row_part[30]``
     - -107.1 ps, 498 endpoints, TNS -11.39 ns
   * - hold
     - met in both modes at every corner: +7.4 ps at FF, +15.6 ps at TT,
       +26.5 ps at SS
     - -7.8 ps at func FF; -26.9 ps in shift at SS
   * - clocks
     - port skew 48.2 ps at SS (limit 44.45, 7 of 439 port registers over,
       latest ``u_dir/beat_data[42]``); clock slew 61.0 ps at TT on 1 pin
       (``u_banks/wr_data[479]``, limit 60)
     - port skew 48.7 ps, 12 over; clock slew 61.0 ps on 1 pin
   * - electrical
     - 85 slew misses at SS, 25 at TT, 24 at FF (worst
       ``u_dir/entry_tag[761]`` SE, 363.8 ps against 320, on the scan
       enable tree); ``scan_in[7]`` without an input buffer
     - 923 slew misses at SS; ``scan_in[0]`` to ``scan_in[7]`` without a
       buffer
   * - power, IR drop
     - 71.1 mW at TT; 1.00% on VDD, 0.92% on VSS (limit 3%)
     - 71.1 mW; 0.995% and 0.921%
   * - wire
     - 785,778 um
     - 783,919 um

drc (87 windows), lvs, gate-level simulation, equivalence, the RTL proof,
structure, crossings, placement, macros, grid, corners, parasitics, sdc,
constrained, exceptions, size, design, bench, coverage and mutants pass;
so do the project's scan (10 of 10 chains), reset (45 of 45), latency (15
of 15), floorplan and clock checks. The ECO's hold repair put buffers on
seven of the eight ``scan_in`` nets.

Of the 69 setup endpoints that miss (a timing run of the project's on the
same database and SPEF), 28 are in the coordinate unit, 23 in the filter,
11 in the directory, 4 in the collector and 3 in the ray generator. Their
clock skew is small (-10.7 ps on average from launch to capture), except
on two clock-gate enables (-102.0 and -59.3 ps, the gate's clock pin ahead
of its registers): the misses lie in the data paths, in the nets of
high-fanout registers such as ``u_dir/held_miss_set[3]`` and the filter's
``fv_bits[2]``.

.. image:: r11_eco.png
   :width: 640

The GDS of run 11 after the ECO (M2 to M7, ``scripts/gds_picture.py``).
