=========================
mainmast-twu integration
=========================

mainmast-twu is the timewarp unit ``twu`` of the headset display SoC,
delivered as one flat ASAP7 block on an L-shaped outline of 238.140 by
170.100 um (1.4:1), whose notch is 40% of the width and 45% of the height. It reads tiles of an eye-buffer layer from the fabric, takes its
pose and layer registers over APB and sends reprojected pixels to the display
compositor, which sits in the notch at the block's top right. The views that
you integrate it with are listed in *mainmast-twu hand-off*, and the port
rules in *mainmast-twu interface*. This guide gives what the chip around the
block must provide.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Requirement
   * - ``clk``
     - 1.125 GHz (889 ps) in functional mode, 10 ns in scan shift
   * - ``pclk``
     - 200 MHz in functional mode, asynchronous to ``clk``, 10 ns in scan
       shift. Its period must stay longer than three ``clk`` periods, because
       the APB side relies on it after an APB reset (*mainmast-twu
       specification*, section Crossings)
   * - ``rst_n``
     - Core reset, active low, asserted and released without relation to
       ``clk``. Hold it low for at least two ``pclk`` periods (10 ns), so that
       the APB side sees the core reset, and keep ``clk`` running meanwhile
   * - ``presetn``
     - APB reset, active low, asserted and released without relation to
       ``pclk``. Hold it low for at least two ``pclk`` periods and keep
       ``pclk`` running meanwhile

Both resets are synchronised inside the block and act synchronously, because
the scan flops of the kit have no asynchronous reset. A reset of one domain
alone is allowed, and its effect at every port is given in *mainmast-twu
interface*, section Resets. The block has no clock-domain crossing that you
need to constrain at the top level.

The far end of the tile channel, the fabric port that answers ``treq_*``
with ``fill_*``, must be reset together with the core by the reset that
drives ``rst_n``. A core reset alone cuts a burst in progress, and the block
cannot tell the rest of that burst from the beats of its next tile. For
example, when the reset comes before the first beat is taken, the whole old
tile is written in place of the tile that the block requests next.

Tile channel
============

The far end must answer every request with exactly one burst of 16 beats of
128 bits, in request order and with ``fill_tlast`` on the 16th, accept as many
outstanding requests as *mainmast-twu interface*, section Tile request,
allows, send no beat without an outstanding request, and lay out each tile as
256 contiguous bytes, row by row, at the requested address. Software places
the tiles apart by the stride rule of the same section.

The block is sized for a fabric that presents the first beat of a burst 64
``clk`` cycles after the request handshake (the edge where ``treq_valid`` and
``treq_ready`` are both high) and then one beat every cycle. The workload run
of the testbench (two strips of 64 by 512 pixels on a cube face at about one
texel per pixel, crossing a seam) gives the whole-run rate below at three
latencies, on the RTL of the revised miss path. Two panels need 840 Mpixel/s,
747 pixels per kcycle at 1.125 GHz.

.. list-table:: Whole-run pixel rate against fabric latency, one beat per cycle
   :header-rows: 1
   :widths: 24 38 38

   * - Latency, cycles
     - Pixels per kcycle
     - Mpixel/s at 1.125 GHz
   * - 24
     - 884.3
     - 994.8
   * - 64 (sized for)
     - 843.8
     - 949.3
   * - 128
     - 781.9
     - 879.6

The 90-degree yaw pass gives 893.3 pixels per kcycle at a latency of 64, and
the steady rate with the tiles resident is one pixel per cycle. A fabric
slower than 128 cycles was not measured.

Display compositor
==================

Pixels leave on ``pix_*`` in vertical strips, not in raster order. For an
output of Wo by Ho pixels (OUT_SIZE), strip s covers the columns 64s to
min(64s + 63, Wo - 1). The strips are sent left to right, the lines of each
strip top to bottom, and each strip line left to right. ``pix_tuser`` marks
the first pixel of a pass, and ``pix_tlast`` the last pixel of every strip
line.

The compositor places each pixel with two counters. It counts strip lines L
from 0 at the pixel with ``pix_tuser``, adding one after every pixel with
``pix_tlast``, and counts the pixels i within the current strip line from 0.
The pixel then lies in line y = L mod Ho and column x = 64 floor(L / Ho) + i.
The compositor needs Ho, which software writes and commits before the pass.
A closed form by pixel number and a worked example are in *mainmast-twu
interface*, section Pixel output.

A pass cut by a core reset ends without its last pixel. Drop such a pass when
``pix_tuser`` comes again, or when ``frame_busy`` falls before Wo x Ho pixels
have arrived. Raise ``frame_sync`` (one ``clk`` cycle) for the next frame only
after ``frame_busy`` has fallen, because a pulse while a pass runs is counted
and ignored.

Scan test
=========

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. Every
flop is an SDFH scan flop (``SDFHx1`` in RVT or SLVT, and one ``SDFHx4``),
whose only output QN feeds the next stage, so a chain inverts a bit once per
flop. The lengths below are those of run 25's final netlist, as the
project's scan check traced and shifted them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0 and 3
     - ``clk``
     - 1,572
     - not inverted
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 1,573
     - inverted
   * - 7
     - ``pclk``
     - 89
     - inverted

A test runs in the shift mode of the block's constraints (``twu_shift.sdc``):

1. Run both clocks at 10 ns and hold ``rst_n`` and ``presetn`` high.
2. Raise ``scan_en`` and shift for the length of the longest chain, 1,573
   cycles. ``scan_in`` and ``scan_out`` have a budget of 4.0 ns outside the
   block, counted from the mean clock arrival of the chain's domain.
3. Lower ``scan_en`` for the capture cycles, then raise it again and shift
   the response out while the next pattern goes in.

``scan_en`` also drives the test enable of every clock gate, so every gated
clock runs during shift. The SRAMs are not scanned, so your patterns must
treat their read data as unknown. The project's scan check has run the shift
of step 2 on run 25's netlist (every bit came back after its chain's length),
but no capture pattern and no fault coverage have been run. In functional
mode the test controller must hold ``scan_en`` and every ``scan_in`` low,
because the functional constraints time the block with both at 0.

Placement and pins
==================

The block is an L: a rectangle with its top-right corner notched out above
y = 95.850 um and right of x = 144.288 um. The notch holds nothing of the
block and is left for the compositor. Signal pins are on M4 on the side
edges and on M5 on the bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - Pins
     - Count
     - Edge
     - Span, um
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - 100
     - left, x = 0, M4
     - y = 4.0 to 166.9
   * - ``treq_*``, ``clk``, ``rst_n``
     - 44
     - bottom, y = 0, M5
     - x = 3.8 to 60.0
   * - ``fill_*``
     - 131
     - bottom, y = 0, M5, at the four SRAM channels
     - x = 79.5 to 217.5
   * - ``pix_*``, ``frame_*``
     - 38
     - notch's inner vertical edge, x = 144.288, M4
     - y = 97.2 to 119.5

Signals use M1 to M7 only. M8 and M9 carry power, and the ``VDD`` and ``VSS``
pins are the block's vertical M9 straps: 22 for each net, 1.6 um wide on a
10.8 um pitch, with each ``VSS`` strap 3.2 um left of a ``VDD`` strap. The
straps of the upper arm run from y = 2.151 to 168.759 um and those of the
lower arm right of the notch to y = 94.850 um. Connect your grid to them on M9
or from above, and route over the block on M8 and M9 only between the straps.

Supply and power
================

The block keeps its static IR drop within 3% of the 0.7 V supply (21 mV) on
each rail, measured from its M9 pins. The block is flat, so the whole 3% is
its own, and the drop of the chip grid above the pins comes on top of it.

Sign-off of run 25's final layout (``make signoff`` of commit a573c6b, and
the release run) gave these figures on the workload, at the typical corner with the activity of the testbench's
``workload`` run over 210.3 us, ``clk`` at 889 ps and ``pclk`` at 5 ns:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Estimate
   * - Total power
     - 79.8 mW
     - yes
   * - Eight SRAMs: their Liberty power at the workload's activity (about
       25.4 mW) and the 2.0 mW each (16 mW) that sign-off adds to it
     - 41.4 mW
     - yes
   * - Standard cells
     - 38.3 mW
     - no
   * - of them, the clock network
     - 11.2 mW
     - no
   * - of them, registers
     - 12.7 mW
     - no
   * - of them, other logic
     - 14.4 mW
     - no
   * - IR drop on ``VDD``
     - 8.38 mV (1.20%)
     - yes
   * - IR drop on ``VSS``
     - 8.71 mV (1.25%)
     - yes

The activity comes from a simulation without cell delays, so glitch power is
not counted. The ``workload`` run holds the same pass three times, with the
fill responder answering 64, 24 and 128 cycles after the request handshake,
so the figures are a mean over those latencies.

Estimates
=========

The SRAM macro ``fakeram_256x64`` is a placeholder of the kit with a typical
timing view only. Every figure that rests on it is an estimate:

* the SRAM area (702.2 um2 each) and so the outline
* the timing of every path into or out of an SRAM, which the block's own
  constraints derate by 10% in place of slow and fast views
* the SRAM power, and so the total power and the IR drop above. Sign-off
  adds 2.0 mW for each SRAM (``power.macro_mw`` of the limits), the
  specification's figure at full read rate, to the power that the SRAM's
  typical-only Liberty view gives at the workload's activity. The 41.4 mW
  of the eight SRAMs in run 25 are thus about 25.4 mW of Liberty power and
  16 mW added, and the IR analysis carries both: more than the 2.0 mW per
  SRAM that the requirements name for it
* the area in the Liberty views, which counts the SRAMs.
