==========================================
Run 10: the filter's partial sums, density
==========================================

Run 10 is the flow of commit 05d1ffa, as ``make cts`` runs it, in
``build/flow``: the filter's blends split into partial sums, every other
script as in run 8. Global routing ran on its own (``route.tcl`` with
``TWU_GLOBAL_ONLY``), since the router of run 9 held the memory for a
detailed route. Trials J and K place the same scan database at a lower
global density, to relieve the pin-dense bins where the router's markers
gather, and are judged at the tree and at global routing.

The filter
==========

In run 8 the filter's u blend was the worst path at the tree (-58.4 ps). The
filter's row and v-blend stages now end in partial sums of at most five
operands, added in its last stage::

   run 8 (4_cts.txt):   setup at slow:     WNS -58.4 ps, TNS -869.9 ps
   run 10 (4_cts.txt):  setup at slow:     WNS -10.6 ps, TNS -11.6 ps

The worst path at the tree is now in the filter's last stage
(``blend_part`` to ``filt_data``, -10.6 ps). Placement met the period
(+1.2 ps, against -23.5 ps in run 4). The partial sums added 172 flops and
raised the utilisation of the L at the floorplan from 53.03% to 53.90%,
inside the specification's 53% +/- 1.

Density
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 10 (0.70)
     - Trial J (0.60)
     - Trial K (0.65)
   * - 10 um bins over 2,000 signal pins, at the tree
     - 13 (at most 2,596)
     - 0 (at most 1,813)
     - 9 (at most 2,340)
   * - Setup at SS after placement
     - +1.2 ps
     - -30.7 ps, TNS -12.3 ns
     - +0.8 ps
   * - Setup at SS at the tree
     - -10.6 ps, TNS -0.01 ns
     - -26.1 ps, TNS -0.82 ns
     - -17.7 ps, TNS -0.04 ns
   * - clk spread at SS at the tree
     - 41.4 ps
     - 74.3 ps
     - 63.7 ps
   * - Port registers from their mean at SS, at the tree
     - 17.8 ps
     - 30.2 ps
     - 19.7 ps
   * - Hold buffers at the tree
     - 2,571
     - 2,029
     - 2,511
   * - Global route wire, overflow
     - 814,480 um, 0
     - 967,765 um, 0
     - 820,602 um, 0
   * - Setup at SS at global route, after repair
     - -76.3 ps, TNS -3.55 ns
     - -68.4 ps, TNS -9.81 ns
     - -81.0 ps, TNS -3.74 ns
   * - Probe: congested gcells, overflow sum, worst gcell
     - 1,621, 3,011, 10
     - 1,326, 1,633, 6
     - 1,413, 2,280, 8

The probe routes each tree database globally with layer adjustments of 0.7
on M2, 0.6 on M3, 0.5 on M4 and 0.3 above, three congestion iterations and
``-allow_congestion``, so that the global router sees the shortage that the
detailed router meets. In run 10 and trial K its overflow lies over the
directory at x = 20 to 60 um, y = 40 to 80 um, where runs 7 to 9 left their
markers. At 0.60 the directory's read logic spreads into the lower left
corner, no 10 um bin keeps more than 1,813 signal pins, and the probe's
overflow halves. That costs 15 ps at the tree and 6 ns of TNS at global
routing, where the worst path is 8 ps better, 19% more wire, and a wider
tree: the port registers lie within 30.2 ps of their mean at SS, inside
sign-off's 44.45 ps but further than the 17.8 ps at 0.70. At 0.65 the
directory keeps most of its overflow.

The flow takes 0.60 (``flow/place.tcl``), because the router's time over
the directory decides whether the flow finishes. On trial J's placement
``scripts/check_flow.tcl``, ``scripts/check_floorplan.py`` and ``signoff
--early`` pass, as CI runs them. Detailed routing has not run on any
database of this run; it is the first step of the next full pass.

.. image:: r10_place.png
   :width: 640

Trial J's placement, drawn by ``flow/picture.tcl`` in its resize stage: the
directory (pink) spreads over the lower left corner beside the SRAM row,
and the collector (red) and the bank registers (green) lie above the SRAMs.
