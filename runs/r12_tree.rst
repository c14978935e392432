=====================================================================
Run 12: a correlated wire model, scan enable out of placement timing
=====================================================================

Run 12 is the flow of commit 80c534a, which adds ``flow/rc.tcl`` and
``flow/trim_delay.tcl``, run stage by stage (``place.tcl``, ``resize.tcl``,
``cts.tcl``) in a build folder of its own from run 11's scan database (the
same synthesis, floorplan and grid). It is judged at the tree and
in a trial of global routing (below): a make signoff from a clean checkout
of run 11's commit held the memory for its detailed route meanwhile.
Detailed routing, the ECO and sign-off of this flow have not run.

The placement estimate against the extraction
=============================================

On run 11's routed database (before its ECO), every tenth signal net
(8,536 nets) was read with the placement estimate and with the extracted
SPEF (``report_net``), by bounding-box size:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Nets
     - Count
     - Wire capacitance, extracted / estimated
     - Wire resistance, extracted / estimated
     - Extracted fF/um of box
   * - under 5 um
     - 6,194
     - 0.96 to 1.02
     - 2.96
     - 0.166 to 0.180
   * - 5 to 20 um
     - 1,487
     - 1.05 to 1.07
     - 1.68
     - 0.189 to 0.204
   * - 20 to 50 um
     - 650
     - 1.12
     - 1.48
     - 0.240
   * - over 50 um
     - 205
     - 1.19
     - 1.26
     - 0.281

Resistance is from the 7,926 of those nets whose names matched in the SPEF.
The estimate leaves out vias and detours. On the same database the 339
worst setup endpoints outside the register file read 53.6 ps better on the
platform's wire than on the extracted wires (median 42.7 ps); the worst
path (-107.1 ps extracted) read -6.7 ps, and lost 86 ps in its data path,
most of it in the nets of one high-fanout select. ``flow/rc.tcl`` scales
the platform's signal wire by 1.5 in resistance and 1.1 in capacitance. With
it the same endpoints read 12.2 ps better than extracted on average (median
1.6 ps), the worst path -81.0 ps, and the whole design -98.8 ps, TNS -16.51
ns over 622 endpoints, against -107.1 ps, TNS -11.39 ns over 498 endpoints
extracted (the platform's wire: -37.5 ps, TNS -1.05 ns over 102).

A first trial used the model in the placement stage as well. Its
timing-driven global placement inserted 7,464 virtual buffers (40% of the
cell area), the legalised wire grew from 598,231 to 767,024 um, and setup
after the placement's repair was -212.8 ps. The placement stage keeps the
platform's wire; every later stage uses ``flow/rc.tcl``.

Scan enable in the placement's timing
=====================================

A second trial used the model from the setup repair after placement on:
setup -104.8 ps, TNS -402.8 ns over 9,330 endpoints after the repair. A
timing run of the project's on the same database found 9,377 failing
endpoints, 9,102 of them scan enables. The
flow's constraints timed ``scan_en`` against its functional budget, which
neither sign-off mode does: the functional mode holds it at 0, and the
shift mode runs both clocks at 10 ns. The backend constraints had cut its
setup paths since run 3. ``flow/twu_flow.sdc`` now cuts them too, and hold
from ``scan_en`` is still repaired.

The placement changed with it: the scan enables no longer weigh in the
timing-driven placement, and the units lie in compact groups, with the bank
registers in the channels between the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 11 (trial J of run 10)
   * - Legalised wire after placement
     - 474,335 um
     - 598,231 um
   * - Cells after placement, cell area
     - 81,826, 11,367.2 um2
     - 82,351, 11,445.4 um2
   * - Setup after the placement's repair, ideal clocks
     - +0.9 ps, TNS 0 (``flow/rc.tcl``)
     - -30.7 ps, TNS -12.3 ns (platform's wire)
   * - 10 um bins over 2,000 signal pins, after placement
     - 4 (at most 2,316, in the directory's read logic); 39 over 1,600
     - 0 (at most 1,781); 10 over 1,600
   * - SLVT share
     - 19.9%
     - 20.1%

The pin-dense bins are back, fewer and lower than at the density of 0.70
(13 bins, at most 2,596, run 10), where the router's markers gathered. Global
routing will tell whether they route.

.. image:: r12_place.png
   :width: 640

The placement of run 12: the coordinate unit (violet) in the upper arm, the
filter (cyan) and output stage (grey) at the notch's inner corner, the bank
registers (green) in the SRAM channels.

The tree
========

Three changes in ``flow/cts.tcl``:

* ``flow/trim_delay.tcl`` takes buffers out of the delay chain that the
  tree builder puts ahead of the free registers' tree, while the free
  registers stay later than the gated ones by more than half a buffer's
  delay. On run 11's tree it would have taken one out (free registers 461.4
  to 446.2 ps, gated 442.2 ps at SS); on run 12 it took one of six out
  (409.6 to 394.2 ps, gated 399.2 ps).
* A leaf takes one SRAM at most. In run 11 banks 6 and 7 shared one leaf,
  whose registers' clock slew reached 61.0 ps at TT in sign-off.
* Setup is repaired on every failing endpoint, not only the worst: with the
  correlated model the misses at the tree are real ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at the tree (``4_cts.txt``, ``4_cts_clock.txt``)
     - Run 12
     - Run 11 (trial J)
   * - Setup at SS
     - +3.3 ps, TNS 0 (-217.8 ps over 322 endpoints before repair)
     - -26.1 ps, TNS -0.82 ns (platform's wire)
   * - Hold at FF
     - +7.1 ps (2,363 hold buffers)
     - +4.6 ps (2,029)
   * - Mean clock arrival of clk registers at SS
     - 397.3 ps
     - 449.4 ps
   * - Spread of clk registers at SS
     - 47.7 ps
     - 74.3 ps
   * - Port registers, latest from the mean at SS
     - 22.5 ps (sign-off's port skew: at most 44.45)
     - 30.2 ps (48.2 ps in sign-off after routing)
   * - SRAM clocks from the register mean at SS
     - -1.7 to +10.0 ps
     - +16.9 to +43.8 ps
   * - Gate balance
     - 18 buffers ahead of clock gates
     - 159

Global routing, a trial
=======================

The routing stage's first part ran on run 12's tree in a trial
(``route.tcl`` with ``TWU_GLOBAL_ONLY``, four threads), without
``pin_access``, whose router database needs about 26 GB (run 11), and with
the memory held to 7 GB. Legalisation with every cell padded failed on six
directory flops in the SRAM channels (DPL-0036); commit 4ba4008 leaves the
scan flops unpadded, and the trial then placed every cell:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12 trial (no pin access)
     - Run 11 (with pin access)
   * - Overflow
     - 0
     - 0
   * - Global routes
     - 786,779 um
     - 967,765 um
   * - Usage of M2, M3, M4 (and of all layers)
     - 51.5%, 34.7%, 33.3% (25.8%)
     - 59.9%, 49.0%, 41.5% (33.0%)
   * - Setup at SS on the global routes, before and after repair
     - -17.0 ps, TNS -0.35 ns; -17.0 ps, TNS -0.35 ns
     - -77.5 ps, TNS -10.48 ns; -68.4 ps, TNS -9.81 ns
   * - Hold at FF, before and after repair
     - -25.8 ps; +9.7 ps (233 hold buffers, 4 slew buffers)
     - -16.6 ps; +10.0 ps (303 hold buffers, 54 slew buffers)

The global routes' estimate keeps the platform's layer wires. On run 11's
netlist (its global routing database routed again, without pin access) it
read -71.8 ps, TNS -11.17 ns, against -107.1 ps, TNS -11.39 ns extracted,
and scaling the layer wires by 1.3 in resistance and 1.1 in capacitance
read -132.0 ps, TNS -40.49 ns, so the layer wires stay as they are; the
total agrees, the worst path does not.

Other changes for the next route
================================

* ``scan_in`` gets an input buffer when the chains are stitched (run 11's
  sign-off found ``scan_in[7]`` without one; the ECO's hold repair had
  buffered the other seven). The project's placement checks pass on run
  12's placed database (``scripts/check_flow.tcl``,
  ``scripts/check_floorplan.py``), and ``signoff run --early`` passes lock,
  placement, exceptions, constrained and sdc.
* The backend constraints free ``scan_in``, so that the tree, the routing
  stage and the ECO repair hold into the chains' first registers (in run
  11 only the ECO timed them).
* The routing stage blocks M3, M5 and M7 over 0.1 um along the notch's inner
  vertical edge. In run 11 the router took ``pix_tdata[29]`` up the last M5
  track beside the notch (x = 144.204 um) and dropped to M4 there; the via's
  M4 enclosure stood 0.061 um from the notch's obstruction, the one marker
  that twenty router iterations and the ECO left. Not yet routed.
* The ECO sources ``flow/rc.tcl`` too, but that bears on its
  ``repair_design`` only: on a routed design, ``repair_timing`` of the
  installed OpenROAD sets its parasitics source to detailed routing and
  estimates the nets that it changes by incremental global routing, on the
  layer wires. The 62.6 ps by which run 11's ECO fell short of its estimate
  stays open.
