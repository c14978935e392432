##########################
mainmast-twu specification
##########################

==========
The design
==========

mainmast-twu is the timewarp unit of a headset display SoC. In one pass it
reprojects one eye-buffer layer, either a cube map or an equirectangular image,
onto an output rectangle of the display. For every output pixel it rotates the
eye ray by the head pose, finds where the ray meets the layer, fetches the four
texels around that point from its tile memory and filters them bilinearly. It
delivers one output pixel per clock at 1.125 GHz.

Two panels of 2,160 by 2,160 pixels at 90 Hz need 839.8 Mpixel/s, which is
74.7% of the 1,125 million cycles in a second. The remaining quarter of the
cycles is what the block may lose to seams, tile misses, bank conflicts and
output backpressure.

The block is hardened as one flat ASAP7 macro (top module ``twu``) with about
92,000 standard cells and eight ``fakeram_256x64`` SRAMs. Software writes the
pose and layer registers over APB at 200 MHz, and they take effect at the next
``frame_sync`` that starts a pass. Tiles of the layer are fetched from the
fabric over a request channel and a 128-bit fill stream, and output pixels
leave on a 32-bit AXI4-Stream to the display compositor. The ports, the
register map and every rule that you can observe at the ports are given in
*mainmast-twu interface*. This document covers the inside of the block.

==================
Units and pipeline
==================

A pixel passes through the units below in order. The front half (pass control,
ray generator, coordinate unit) computes texel coordinates. The back half (tap
unit to output) fetches and filters the texels.

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Unit
     - Module
     - Function
     - Cycles
   * - APB interface
     - ``twu_apb``
     - APB3 slave in the ``pclk`` domain with one request register and a
       four-phase handshake to the core
     - not in the pixel path
   * - Registers
     - ``twu_regs``
     - Shadow and active copies of the pose and layer registers, status and
       counters, all in the ``clk`` domain
     - not in the pixel path
   * - Pass control
     - ``twu_pass``
     - Starts a pass, walks the output rectangle in strips and drives
       ``frame_busy`` and the pixel markers
     - 2 to the first line
   * - Ray generator
     - ``twu_raygen``
     - Rotates the start ray of each strip line by the pose and steps the ray
       across the line
     - 28 to the first ray
   * - Coordinate unit
     - ``twu_coord``
     - Cube face and face coordinates, or longitude and latitude, then texel
       coordinates with 8-bit fractions
     - 19
   * - Tap unit
     - ``twu_tap``
     - Skid FIFO of four pixels, four bilinear taps, seam remap, tile set, tag,
       bank and word of every tap
     - 3
   * - Line advance
     - ``twu_advance``
     - Direction in which the strip lines advance over the layer, measured
       beside the tap unit, for the prefetch
     - not in the pixel path
   * - Tile directory
     - ``twu_dir``
     - Four tag lookups a cycle, the request stage with a queue of four
       requests, the prefetch stage, victim choice, a fill buffer of two beats
       and the fill write
     - 1 (lookup register)
   * - Bank grant
     - ``twu_grant``
     - One access per bank per cycle for the taps of at most two pixels
     - 1 (window)
   * - Tile banks
     - ``twu_banks``
     - Eight SRAMs with their address, control and read-data registers
     - 3
   * - Tap collector
     - ``twu_collector``
     - ``COLLECTOR_ENTRIES`` entries of four 32-bit texels in flops, eight
       write ports and one 128-bit read port
     - 1
   * - Filter
     - ``twu_filter``
     - Bilinear filter of the four RGBA8 texels
     - 4 (input register and 3 stages)
   * - Output
     - ``twu_out``
     - Output register and skid buffer of ``pix_*``
     - 1

Let E be the ``clk`` edge that samples a ``frame_sync`` that starts a pass.
``pass_start`` is high in the cycle after E, and the first pixel leaves the
coordinate unit at edge E + 51. From there a pixel whose tiles are resident is
on ``pix_*`` 13 edges later. It is in the tap register after 3 edges, in the
lookup register after 4 and in the grant window after 5, where it is granted.
Its texels are in the collector after 8 edges, it is read into the filter after
9, and it is in the output register after 13. The directory is empty at a pass
start, so the first pixel also waits for the fills of its tiles, which queue
behind any bursts still outstanding from the pass before. With
``front_en`` high, one pixel follows every cycle, except that a strip line
takes at least 22 cycles in the ray generator, which only a last strip
narrower than 22 pixels can feel.

Three latencies are fixed and held by RTL assertions that the testbench runs:

* bank read-data register to collector write, one cycle
* collector read to filter input register, one cycle
* tap grant to texel written in the collector, at most four cycles without
  contention (grant at cycle G, SRAM address register loaded at the end of G,
  SRAM read at the end of G+1, read-data register at the end of G+2, collector
  slot at the end of G+3).

Stalls
======

No combinational stall crosses more than one unit. The front half advances
under one registered enable, ``front_en``, which ``twu_tap`` raises while its
skid FIFO will have at least two free entries. The enable drives the clock
gates of every front-half stage, so nothing in the front half changes while it
is low, and the pixels already in flight when it falls land in the FIFO.

The collector is the elastic buffer of the back half. A pixel enters the grant
window only when a collector entry is free, and the filter takes an entry only
while it holds a credit for a place in the output stage. A stall at
``pix_tready`` therefore reaches the filter through the credits and the banks
only through a full collector, never within one cycle.

The grant is a single-cycle loop by design. Its requests and bank indices come
from registers, because splitting it over two cycles would cost the
conflict-free rate of one pixel per cycle.

==========
Strip walk
==========

Pass control walks the output rectangle in vertical strips 64 pixels wide, the
last one narrower, and within a strip goes down the lines, each line left to
right. The exact order and the rule by which a receiver places each pixel are
in *mainmast-twu interface*, section Pixel output.

The walk keeps the tiles of a strip resident. At about one texel per output
pixel, a 64-pixel strip line touches 9 tile columns, and the bilinear footprint
of two neighbouring lines touches 2 tile rows, so the 18 tiles that a line needs
sit well inside the 64 resident tiles, and every tile is filled about once per
strip. A raster walk of a 2,160-pixel line would touch 270 tiles, about 8 for
each 2-way set, and would fill every tile again on every line.

At one fill a tile, a strip of 64 by 2,160 pixels needs about 9 by 271 = 2,439
fills, one for every 57 pixels. A demand miss stalls the pipeline for the fabric
latency, the 16 beats and about five cycles of the block's own. Most misses are
hidden by prefetch. A read of a newly filled tile requests its neighbour in the
direction in which the strip lines advance, about 500 cycles before the
neighbour is needed, with up to four requests outstanding. Only the first tile
row of each strip, the tiles of a face without a direction and the seams still
stall. With the fabric at 64 cycles the estimate is about 840 pixels per 1,000
cycles over the workload (945 Mpixel/s), above the 840 Mpixel/s of two panels.

.. include:: plan_front.rst

==============
Taps and seams
==============

The coordinate unit gives each pixel its face f, the texel position
(i0, j0) of the top-left tap and the fractions fu and fv. Tap k = 2dy + dx, with
dx and dy in {0, 1}, is the texel (tx, ty) = (i0 + dx, j0 + dy), and it fills
slot k of the pixel's collector entry. Since i0 and j0 range from -1 to the
layer size minus 1, a tap can lie one texel outside the face.

On a cube face of size N, a tap with exactly one coordinate outside 0 to N - 1
moves to the neighbouring face as the table gives, where k is the coordinate
that stayed inside. A tap with both coordinates outside (the diagonal tap at a
cube corner) is clamped to 0 to N - 1 on its own face.

.. list-table:: Cube seam remap, new face and (tx, ty)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Face
     - tx = -1
     - tx = N
     - ty = -1
     - ty = N
   * - +X (0)
     - +Z, (N-1, k)
     - -Z, (0, k)
     - +Y, (N-1, N-1-k)
     - -Y, (N-1, k)
   * - -X (1)
     - -Z, (N-1, k)
     - +Z, (0, k)
     - +Y, (0, k)
     - -Y, (0, N-1-k)
   * - +Y (2)
     - -X, (k, 0)
     - +X, (N-1-k, 0)
     - -Z, (N-1-k, 0)
     - +Z, (k, 0)
   * - -Y (3)
     - -X, (N-1-k, N-1)
     - +X, (k, N-1)
     - +Z, (k, N-1)
     - -Z, (N-1-k, N-1)
   * - +Z (4)
     - -X, (N-1, k)
     - +X, (0, k)
     - +Y, (k, N-1)
     - -Y, (k, 0)
   * - -Z (5)
     - +X, (N-1, k)
     - -X, (0, k)
     - +Y, (N-1-k, 0)
     - -Y, (N-1-k, N-1)

On an equirect layer of W by H texels, longitude wraps (tx = -1 becomes W - 1,
and tx = W becomes 0). A tap above the top or below the bottom row flips over
the pole, so ty = -1 becomes 0 and ty = H becomes H - 1, and tx becomes
(tx + W/2) mod W, applied after the wrap.

A remap can move two taps of a pixel into one bank, which is why a pixel may
need more than one cycle in the grant window at a seam.

========
Memories
========

The eight banks hold 64 resident tiles of 8 by 8 RGBA8 texels, in two ways of
32 sets. A 64-bit word holds two horizontally adjacent texels, so a tile is 32
words, 8 rows of 4 words. The bank of a texel is chosen by its way and the
parities of its row and of its word column (``b = {way, v[0], u[1]}``), so each
bank holds 8 words of each of its way's 32 tiles and uses all 256 words. The
exact set, tag, bank, word and half of a tap are given in the memory section
below.

This mapping puts the four taps of a bilinear footprint into four different
parity banks, or lets two of them share one word when the footprint starts at
an even u, even where the footprint crosses a tile edge. Taps collide on a bank
only where a seam remap changes their parity, or where the two pixels of the
grant window need the same bank. A fill beat carries half a tile row and writes
one word into each of the two banks of one ``{way, v[0]}`` pair, so a tile
fills in 16 beats with one SRAM write per bank and beat.

Misses are served in request order by a queue of up to four outstanding tile
requests, in which demand misses come first and prefetches take any free place.
Beats enter a fill buffer of two places, and each beat is written into its two
banks in a cycle that the pixel reads leave free, or after at most two cycles of
waiting with those banks closed to reads.

The directory is emptied at the start of every pass, because an eye buffer is
often rendered again at the same address. Requests still outstanding when the
last pixel of a pass leaves turn stale, and their bursts are taken and
discarded without a fill error. SRAM
chip enables are driven only for granted reads and fill writes, to save power.

The SRAMs have a typical timing view only, and their abstract is a kit
placeholder. Every figure in this document that rests on them (SRAM area,
SRAM timing, SRAM power and the IR drop) is an estimate.

.. include:: plan_memory.rst

.. include:: plan_protocol.rst

========================
Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - 0.889 ns (1.125 GHz), setup uncertainty 27 ps, hold 8 ps
     - 5.0 ns, asynchronous to ``clk``
     - held at 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - free, timed as a port with the ``scan_*`` budget

The two clocks are asynchronous. Each reset pin is synchronised in its own
domain by two flops and then acts synchronously, because the scan flops of
ASAP7 (``SDFHx1_ASAP7_75t_R``) have no asynchronous reset. The clock of a domain
must therefore run while its reset is low. What each reset does at the ports,
and the window after ``rst_n`` rises in which an APB access can still end with
an error, are given in *mainmast-twu interface*, section Resets.

Crossings
=========

The only paths between the clocks are these:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Crossing
     - Direction
     - Scheme
   * - Handshake request
     - ``pclk`` to ``clk``
     - ``twu_sync``
   * - Handshake acknowledge
     - ``clk`` to ``pclk``
     - ``twu_sync``
   * - Request register (address, write data, direction), no reset
     - ``pclk`` to ``clk``
     - still from before the request rises until the acknowledge is seen, read
       only behind the request synchroniser
   * - Response register (read data)
     - ``clk`` to ``pclk``
     - held until the next access, read only behind the acknowledge
       synchroniser
   * - Core-reset status bit
     - ``clk`` to ``pclk``
     - ``twu_sync``
   * - ``rst_n`` and ``presetn``
     - pin to ``clk`` and to ``pclk``
     - ``twu_reset_sync``, two flops each

Every crossing is bounded in the constraints by ``set_max_delay`` of one
``clk`` period (0.889 ns) with ``-ignore_clock_latency``, and its hold check is
removed. The bound is enough because each data register is read only after a
two-flop synchroniser of the receiving clock has seen the qualifier, which takes
at least two periods of the faster clock.

An APB reset drops the request without waiting for the acknowledge. The request
register can then change one ``pclk`` period later, and by that time the core
has seen the request fall, because its synchroniser needs at most three ``clk``
periods (2.67 ns). The scheme therefore needs a ``pclk`` period longer than
three ``clk`` periods, which holds in ``func``.

Clock gating
============

Clock gates are instantiated in the RTL through ``twu_icg`` around
``ICGx1_ASAP7_75t_R``. They gate the front-half stages (``front_en``), the
filter stages, every collector entry-slot write, every directory set and the
register banks. Every
gate enable is ORed with its domain's synchronised reset, so that gated flops
see the clock edges that reset them, and the test enable of every gate is tied
to ``scan_en``, so that every gated clock runs during shift.

Scan
====

Scan is inserted after synthesis by the project's own script. Every flop is
swapped for ``SDFHx1_ASAP7_75t_R``, whose only output is QN, so every chain
inverts from stage to stage. A bit shifted through a chain of L flops leaves
``scan_out`` inverted when L is odd.

There are eight chains, stitched by location after global placement:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Content
   * - 0 to 6
     - ``clk``
     - every core flop, with the longest chain at most 10% longer than the
       shortest
   * - 7
     - ``pclk``
     - the whole ``pclk`` domain, which is far shorter than the ``clk``
       chains and is not balanced against them

Once the clock tree is built, each chain is put in a new order between its
first and its last flop (``flow/scan_reorder.tcl``): the flops are grouped by
the clock leaf net that drives them, the groups follow each other nearest
first, and so do the flops within a group. A link between two flops of one
leaf needs no hold buffer, because they are clocked within a few picoseconds
of each other. On the tree of run 5, 2,891 of the 10,274 links joined flops of
one leaf, and the hold repair put buffers on 2,103 of the others; in the new
order 9,212 links join flops of one leaf. A chain keeps its flops, so the
chains' lengths do not change.

No chain mixes the two clocks, so no lockup latch is needed, and no chain ends
on the first stage of a synchroniser. The SRAMs are not scanned. Each
``scan_in`` port drives its chain through an input buffer placed at the
port when the chains are stitched. The flow's own constraints leave
``scan_en`` and, from the tree on, ``scan_in`` free, so that shift paths get
hold repair, and cut their setup paths, which only the shift mode times;
sign-off holds ``scan_en`` at 0 in ``func`` by case analysis.

Clock tree
==========

The tree is built by ``flow/cts.tcl`` in these steps:

1. Each of the 110 clock gates moves to the centre of the registers that it
   clocks. The placer leaves a gate beside its enable logic, up to 55 um
   from its registers, and the gates with the first buffers of their
   branches gathered where detailed routing later failed (run 7).
2. The eight SRAM clock pins are taken off their nets, so that the tree
   builder gives them no tree of their own.
3. The tree is built with ``BUFx12f`` buffers on an M5 wire model
   (``set_wire_rc -clock -layer M5``), and each SRAM is then hung on the
   nearest register leaf of its own clock that holds no other SRAM.
4. The scan chains are put in order by clock leaf (see Scan).
5. The constraints are read again with the tree built, so that the port
   budgets count from the mean register arrival.
6. The delay chain that the tree builder puts ahead of the free registers'
   tree is trimmed (``flow/trim_delay.tcl``): a buffer comes out while the
   free registers arrive later than the gated ones by more than half its
   delay at SS.
7. The gated branches are balanced (``flow/balance_gates.tcl``): a branch
   whose registers arrive on average more than 10 ps before the mean of all
   registers of ``clk`` at SS gets a buffer ahead of its gate, in up to six
   rounds. Late branches stay as they are.
8. Slew, setup and hold are repaired at both corners, setup on every
   failing endpoint.

From the setup repair after placement on, the signal wire of every estimate
is the one of ``flow/rc.tcl``, which run 11's extraction correlated: the
platform's wire scaled by 1.5 in resistance and 1.1 in capacitance. The
placement stage keeps the platform's wire, with which its timing-driven
mode behaves (run 12).

Clock nets are routed on M4 to M7.

.. include:: plan_control.rst

=========
Floorplan
=========

Outline
=======

The core outline is an L: a rectangle of aspect ratio 1.4 (width to height)
whose top-right corner is notched out for the display compositor. The notch
takes 40% of the width and 45% of the height, so the L keeps 0.82 of its
bounding box. The outline is sized for a starting utilisation of 53% of the L
(cells and macros over the area of the L) and never grows after RTL freeze.

With cell area C and SRAM area M, the L area A, the height H and the width W
are:

.. math::

   A = \frac{C + M}{0.53}, \qquad H = \sqrt{\frac{A}{1.4 \times 0.82}},
   \qquad W = 1.4\,H

H is rounded to whole rows (0.27 um) and W to whole sites (0.054 um), and the
notch edges likewise. The first estimates are C = 6,800 um2 of standard cells
and M = 8 x 702.2 um2 = 5,618 um2 of SRAM (16.72 by 42.0 um each, an
estimate). At the first placement, C is replaced by the cell area that
synthesis measures, with every flop counted at the area of its scan twin, and
the outline is computed again by the same formula. From RTL freeze on it stays
fixed.

.. list-table:: Outline at the first estimates
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Rounded
   * - L area A
     - 23,430 um2
     - 23,421 um2
   * - Bounding box W by H
     - 200.0 by 142.9 um
     - 199.962 by 142.83 um (3,703 sites, 529 rows)
   * - Notch, width by height
     - 80.0 by 64.3 um
     - 79.974 by 64.26 um
   * - Lower arm, full width, height
     - 78.6 um
     - 78.57 um
   * - Upper arm, width by height
     - 120.0 by 64.3 um
     - 119.988 by 64.26 um
   * - Utilisation of the L
     - 53.0%
     - 53.0%

The core L is the die less a margin of 2.16 um on every side, so that the pins
sit outside the rows and straps. The margin is eight rows and also a whole
number of M4 tracks, which keeps the SRAMs' pins on the track grid while the
SRAMs stand flush with the core edge. The notch holds no cell, wire or strap of
the block. Because the utilisation figure of a rectangular core counts the
notch, the project's own script measures it over the L.

Regions
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Content
   * - Bottom edge, from x = 26.2 um to the right edge
     - The eight SRAMs in one row, flush with the bottom core edge, as four
       facing pairs
   * - Left end of the bottom edge, x below 26.2 um, as high as the bank row
     - ``treq_*`` pins and logic, ``clk`` and ``rst_n`` pins and the core reset
       synchroniser
   * - Above the bank row, left and centre
     - Tap unit, tile directory, bank grant
   * - Above the bank row, centre-right, under the inner corner
     - Tap collector
   * - Upper arm, at the inner corner, against the notch's vertical edge
     - Filter and output stage, with the ``pix_*`` and ``frame_*`` pins on that
       edge
   * - Upper arm, middle
     - Coordinate unit
   * - Upper arm, left of the coordinate unit
     - Ray generator and pass control
   * - Left edge
     - APB interface and registers, ``pclk``, ``presetn`` and the scan pins

Bank row
========

Each pair of SRAMs is one ``{way, v[0]}`` group, so a fill beat lands in one
pair. The left SRAM of a pair is mirrored (MY) and the right one is placed R0,
so the signal pins of both (all on one 42 um edge, on M4) face a channel between
them. Banks are numbered 0 to 7 from left to right, bank ``b = {way, v[0],
u[1]}``, so pair p holds banks 2p and 2p+1. The backs of neighbouring pairs
carry no pins and abut.

The channel holds both banks' address, control, write-data and read-data
registers. That is about 147 flops a bank (10 address and control, 64 write
data, 64 read data and 9 for the collector tag), or about 107 um2 of
``SDFHx1`` flops and about 150 um2 with the half-steering multiplexers and
buffers for a pair. A channel is 10 um wide, and a keep-out of 1.08 um along
each SRAM edge leaves room for the hold buffers that the SRAM inputs need. The
remaining 7.8 by 42 um (330 um2) holds the registers at about 45% density and
leaves the tracks for 141 pins on each side. The row is then
8 x 16.72 + 4 x 10 = 173.8 um wide, flush with the right edge, which leaves
26.2 um at the left end of the bottom edge.

The channels are centred at x = 47.9, 91.4, 134.8 and 178.2 um. With the
collector centred near x = 120 um just above the bank row, the longest
read-data bus, from the leftmost channel, is about 90 um long.

Utilisation by region
=====================

The estimate below splits C by the unit sizes in the section Size. The upper
arm (7,715 um2) carries the coordinate unit, the ray generator and pass
control, about 48% of the cells or 3,280 um2, which is 42% of its area. The
lower arm outside the SRAMs (10,097 um2) carries the rest, about 3,520 um2 or
35%. If the upper arm passes 60% at placement, the ray generator and pass
control move into the lower arm.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Pins
     - Placement
   * - Bottom, left of the bank row
     - 44
     - ``treq_*``, ``clk``, ``rst_n``
   * - Bottom, at the four channels
     - 131
     - ``fill_*``
   * - Notch, inner vertical edge
     - 38
     - ``pix_*``, ``frame_*``
   * - Left
     - 100
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``

Bottom-edge pins are on M5 and side-edge pins on M4. At four tracks of pitch
the 175 bottom pins need about 34 um of edge, and the 66 um at the left end and
in the channels is enough.

==========
Power grid
==========

The grid has these layers:

* M1 and M2 follow-pin rails on every standard-cell row
* M5 vertical and M6 horizontal straps over the standard-cell area, joined to
  the rails
* a macro grid over every SRAM, with M5 straps crossing the SRAM's M4 supply
  stripes (which run across its full width every 0.768 um) and joined to M6
* M7 straps that carry M6 up to M8
* M8 horizontal and M9 vertical straps, which carry power only and no signal
* the block's VDD and VSS pins on the M9 straps.

Signals route on M2 to M7, with M1 used only inside cells, and never above M7.
The notch is kept free of straps.

Static IR drop is analysed at the typical corner (0.7 V) with the activity of
the workload run. Each SRAM draws the power of its typical-only Liberty view
at that activity plus 2.0 mW, the figure at full read rate, which sign-off
adds to it; both are estimates. The added part alone is 16 mW for the eight
SRAMs, about 23 mA; with the Liberty part they drew 41.4 mW in run 25's
sign-off, which the drop analysis carries. The limit is 3% on each rail,
which is 21 mV on VDD and 21 mV on VSS, measured from the M9 pins. The block is
flat, so the whole 3% is its own share, and the drop in the chip grid above the
pins comes on top of it.

=============
Timing budget
=============

The core clock is 889 ps at the slow corner (SS, 0.63 V, 100 C) with 27 ps of
setup and 8 ps of hold uncertainty. Cells and nets carry 5% early and late
derates, and the SRAMs, which have only a typical view, carry 10%. Hold must be
met at the slow and the fast corner.

.. list-table:: Register-to-register budget at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 889
   * - Setup uncertainty
     - 27
   * - Clock to QN and setup of ``SDFHx1`` (RVT, about 95 and 35), derated
     - about 135
   * - Clock skew allowance
     - 30
   * - Left for logic and wires, as derated
     - 697
   * - Left for logic and wires, before the 5% late derate
     - about 664

The paths that set the clock are the multiplier stages of the coordinate unit,
the directory lookup, the grant loop and the read-data bus from the farthest
bank through the eight-way write select into the collector. Long paths are cut
by pipelining in the RTL before the first placement, except the grant loop,
which stays one cycle. The first placement missed the period by 300 ps in
the coordinate unit, so every product there now leaves its stage as a sum
and carry pair that the next stage adds (19 stages in place of 15). The
frozen RTL then met the period within 25 ps at placement, with only the
filter's u blend failing (runs 2 and 4 in ``runs/``).

The filter's u blend was still the worst setup path at SS in the clock-tree
database of run 8, at -58.4 ps with 746 ps of cell delay, and after detailed
routing its row and v-blend stages missed by up to 86 ps. Both blends now leave
their stages as partial sums of at most five operands, and the filter's last
stage, which had the slack, adds them. The filter keeps its input register
and three stages, so its latency and credits stay as given here. In the unit
synthesis of ``scripts/unit_timing.sh`` the filter's worst slack moved from
-129.1 ps to -57.3 ps, and about half of the remaining path is the unbuffered
fanout of a fraction flop, which placement buffers.

The SRAM paths are estimates. The SRAM's clock to ``rd_out`` is 218 ps in its
typical view, or 240 ps with the 10% derate, so the read-data register in the
channel has about 560 ps left for the wire. Address, control and write data
meet a setup of 50 ps (55 ps derated) from registers in the same channel.

Ports count their budgets from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Ports
     - Outside
     - Inside (before derate)
     - Tightest path
   * - ``fill_*``, ``treq_*``
     - 445 ps
     - 417 ps
     - ``fill_tvalid`` to the ``beat_valid`` flop alone (the fill-buffer
       places load from a copy of the ``fill_tready`` flop). ``treq_ready``
       reaches only the ``treq_*`` output register and its skid register
   * - ``pix_*``, ``frame_*``
     - 355 ps
     - 507 ps
     - ``pix_tready`` to the load enables of the output register, the
       six-place skid buffer and its pointers, about 250 flops
   * - ``apb_*`` (on ``pclk``)
     - 2.25 ns
     - 2.72 ns
     - none critical
   * - ``scan_*`` (shift)
     - 4.0 ns
     - 5.97 ns
     - none critical

Every other input goes into a flop at its pin and every output comes from a
flop at its pin. The input minimum delay is 0, so port registers need hold
buffers against their clock insertion.

Threshold voltages
==================

LVT cells are unrestricted. SLVT cells may make up at most 28% of the standard
cells of the final netlist, counted by instance, with tap, fill and decap cells
left out. They are meant for the paths listed above. The project's own script
counts the share.

====
Size
====

.. list-table:: Cells, estimate
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - APB interface, registers, pass control
     - 3,000
   * - Ray generator
     - 3,000
   * - Coordinate unit (about 14 pipelined multipliers of 16 to 24 bits,
       seed and arctangent tables, ray bits carried through about 12 stages)
     - 23,000
   * - Tap unit, directory, grant
     - 10,000
   * - Banks and fill path
     - 3,000
   * - Tap collector, 12 entries (about 850 cells an entry)
     - 11,000
   * - Filter and output
     - 3,000
   * - Total
     - 56,000

The target is about 50,000 cells. The collector depth moves the size most, so
``COLLECTOR_ENTRIES`` (8 to 16) is chosen at the first
synthesis. Synthesise at 12 and at 8 entries to get N\ :sub:`12` and
N\ :sub:`8`, take the cost of one entry as c = (N\ :sub:`12` - N\ :sub:`8`) / 4,
and set

.. math::

   E = \min\left(16, \max\left(8, \operatorname{round}\left(12 -
   \frac{N_{12} - 50{,}000}{c}\right)\right)\right)

At the estimate above this gives 8 entries and about 52,600 cells. The unit
syntheses in the front-half section already count about 26,000 cells for the
coordinate unit and 4,100 for the ray generator, 4,100 more than planned, so 8
entries is the likely choice. If the count is still off with the parameter
set, the planned size is corrected, and no logic is added or removed to reach
it. The planned size is now the measured one. Synthesis of the miss path with
four outstanding requests and prefetch counts 92,217 cells, 7,413 more than the
84,804 before it. Most of the growth is in the directory, which went from 13,153
to 19,329 cells in unit synthesis. The locked ceiling of 100,000 cells is set at
twice the estimate and stays.

The first synthesis gave N\ :sub:`12` = 93,698 and N\ :sub:`8` = 87,376
cells, so c = 1,580 and the rule gives 8 entries, which the RTL now uses. The
count is 1.75 times the estimate. The coordinate unit alone is 28,000 cells
with its tables, the directory 13,600 and the filter 10,300 (run 1 in
``runs/``). The later timing changes moved the filter to 7,700 cells and the
coordinate unit to about 24,800. The partial sums of the filter's blends then
raised it from 7,707 to 9,774 cells in the unit synthesis of
``scripts/unit_timing.sh``.

The collector is built from standard-cell flops only. About five entries are in
use at one pixel per cycle, so the smallest depth of 8 still sustains the rate,
and the entries beyond that absorb misses and conflicts.

============
Verification
============

The specification and the reference model come before the RTL. The model
(``model/twu_model.py``, Python 3.11 with its standard library only) is bit-exact for every
arithmetic step and computes the expected pixel stream of a configuration in
port order. It writes, for each testbench run, the register writes and the
expected pixels into ``tests/cases/``, and the texel contents of a layer are a
hash of the texel's byte address, so that the testbench's fill responder
computes them in SystemVerilog (see *mainmast-twu interface*, section Tile
fill).

The self-checking testbench is written from this specification by another
engineer than the RTL's author, and sign-off runs it on the RTL and on the
synthesised and final netlists. Its twelve runs are ``cube``, ``equirect``,
``seams``, ``misses``, ``backpressure``, ``core_reset``, ``apb_reset``,
``fill_tlast``, ``overrun``, ``commit``, ``yaw`` and ``workload``. What each run
drives and checks, and how the figures are measured, is described in
*mainmast-twu testbench*. Each reset is tested alone in mid-traffic, with an
access in the first cycle after it ends.

The sustained workload is a pass of two strips of 512 lines on a cube layer at
0.7 to 1.4 texels per output pixel, across a face edge, with a fill responder
that answers each request 64 cycles after its handshake at one beat per cycle,
and with ``pix_tready`` always high. The same pass then runs at fabric
latencies of 24 and 128 cycles. Its figures are held as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Bound
   * - ``steady_pixels_per_kcycle``
     - At least 1,000, that is one pixel per cycle where the tiles are
       resident and no seam is crossed
   * - ``miss_overhead_cycles``
     - At most 6, checked by the run itself
   * - ``pixels_per_kcycle``
     - At least 747, which times 1.125 is the 840 Mpixel/s of two panels,
       checked by sign-off
   * - ``pixels_per_kcycle_latency24``, ``pixels_per_kcycle_latency128``
     - None, recorded to show how the rate depends on the fabric
   * - ``demand_misses``, ``late_prefetch_stalls``, ``lost_to_misses_pct``,
       ``lost_to_seams_pct``, ``lost_to_fill_writes_pct``,
       ``lost_to_backpressure_pct``
     - None, recorded to show where the cycles go

The workload also gives the activity for power and IR analysis.

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a short four-state simulation in Icarus in
which no control output is unknown after reset, the utilisation of the L, the
SLVT share, and a CI check of the placed design and the flow settings against
the floorplan and scan targets (utilisation, keep-outs, pin edges, macro
orientation, chains, routing layers).

==========
RTL freeze
==========

The RTL is frozen at commit 01fa07c. Its placement meets the period within
25 ps at SS (run 4 in ``runs/``), and its testbench gives 99.9% line and
99.5% branch coverage, which CI checks from the freeze on. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test, and
is recorded with that reason. The partial sums in the filter's blends (commit
05d1ffa) are such a change, made for the setup misses of run 8 (see Timing
budget); with them the clock tree of run 10 misses by 10.6 ps, where run 8
missed by 58.4 ps. The miss path with four outstanding requests and prefetch
is another, made because misses with one request outstanding held the
whole-run rate below the 840 Mpixel/s of two panels (*mainmast-twu design
review*, section Second review, case 1).

The RTL with the revised miss path is frozen at commit b4f3b23. Its
testbench gives 99.9% line and 99.6% branch coverage and catches 29 of 30
mutants, and its workload runs at 843.8 pixels per kcycle. The revision
(commit 1646650) synthesises to 92,217 cells, and its placement at a density
of 0.66 is within 13 ps of the period at SS after repair (run 16). Two
timing changes followed, neither of which changed the testbench's figures
(run 17). Commit e885bda opens each directory set's clock gate on the set's
registered candidate and offer state instead of the request stage's pick,
because those gate enables were the worst endpoints at the clock tree
(-253.7 ps before repair). Commit b4f3b23 loads the fill buffer's next place
whenever ``fill_tready`` is high and counts the beat a cycle later, because
``fill_tvalid`` reached 260 load enables across the four channels within
its port budget (-47.4 ps at placement).

The RTL is frozen again at commit 8610a08, one timing change later. It
registers the grant window's ``miss_*`` and ``protect_*`` outputs from the
window's next state, because the worst setup path at the tree of run 18
(-75.0 ps) ran from the window's age flop through the oldest pixel's select
of ``protect_*`` into the directory's victim choice and the ``pick`` that
loads its 1,024 tag registers; 184 ps of that path lay before the directory.
The outputs hold in every cycle what the window's registers give, which an
assertion in the window checks in every cycle. The testbench's figures, its
99.9% line and 99.6% branch coverage and its 29 of 30 mutants caught did not
change; the RTL synthesises to 92,051 cells.

The RTL is frozen at commit 753cf33. On run 19's global routes, after
the routing stage's setup repair, the only failing group left was the 64
untouched bits of the directory's sets (-92.8 ps, TNS -4.90 ns), reached from
the prefetch stage's source tag select, neighbour compare and request start
through ``source_clear``. The untouched bit of a taken offer's source now
clears at the next edge from a registered flag, set and way, and the offer
choice passes over that way in the cycle between (section Offers of the
memory chapter). The testbench's figures did not change in any run; coverage
is 99.92% of lines and 99.57% of branches, and 29 of 30 mutants (18 of 20 in
control) are caught.

The outline is fixed with the RTL. The die is 238.140 by 170.100 um (4,410
sites by 630 rows, so exactly 1.4:1) with a notch of 95.256 by 76.545 um at
the top right, which is exactly 40% of the die's width and 45% of its height.
Its bounding box covers 40,507.6 um2, within the frozen die area of
40,608.3 um2. The core L is 233.820 by 165.780 um and covers 31,471 um2. The
outline does not grow with a later change of the RTL. At the floorplan the
cells and SRAMs take 57.49% of the core L, and ``scripts/check_floorplan.py``
checks the die's proportions, holds the die, core and notch to the sizes
above and reports the utilisation.
