KEENER-RFC design plan
======================

KEENER-RFC labels every foreground pixel of a depth frame with one of 31 body
parts. A forest of four decision trees is evaluated, one tree in each of four
hardened tree units, and a vote merges the four results. The block is built in
ASAP7 for 800 MHz (1.25 ns at the SS corner, 0.63 V, 100 C) and holds 36 SRAM
macros and 80,349 placed cells: 13,005 in each tree unit and 28,329 at the top,
as placed by the release 1.0 build. The plan was sized for about 103,000 cells
(22,000 in each tree unit and 15,000 at the top). The tree units came out 41%
smaller and the top 89% larger than that estimate, and the block as a whole
22% smaller, so the outlines follow the measured cells and not the estimate.
The depth feature, the foreground
filtering and the vote follow *Random Decision Tree Body Part Recognition Using
FPGAs*, sections 2 and 5.

This document fixes the function bit for bit, so that the reference model in
``model/``, the testbench and the RTL can be written from it independently. The
ports, registers and handshakes are given in :doc:`interface`.

Frame and tiles
---------------

A frame is an array of 16-bit pixels in memory, stored row by row. Pixel
``(x, y)`` lies at byte address ``FRAME_BASE + y * FRAME_STRIDE + 2 * x``,
little-endian.

.. list-table:: Pixel format
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - foreground flag
   * - 14:0
     - depth in mm (0 to 32,767)

A pixel is *foreground* when its flag is set and its depth is not zero. Every
other pixel, including a flagged pixel of depth 0, is *background*: it is not
classified, and a probe that lands on it reads far depth. Far depth is the
largest depth code, 32,767.

The frame is ``FRAME_WIDTH`` by ``FRAME_HEIGHT`` pixels (1 to 65,535 each) and
is processed in tiles of 32 x 32 pixels. There are ``ceil(FRAME_WIDTH / 32)``
tile columns and ``ceil(FRAME_HEIGHT / 32)`` tile rows, taken in raster order:
tile row by tile row, and left to right within a row. The tile number is the
position in that order, starting at 0. Tile ``(tx, ty)`` covers frame columns
``32 tx`` to ``32 tx + 31`` and rows ``32 ty`` to ``32 ty + 31``. A 1280 x 720
frame has 40 x 23 = 920 tiles, and the last tile row is half outside the frame.

Window
~~~~~~

Each tile is classified from its *window*: the 64 x 64 pixels centred on it,
with 16 pixels of margin on every side. Window pixel ``(wx, wy)``, with ``wx``
and ``wy`` from 0 to 63, is frame pixel ``(32 tx - 16 + wx, 32 ty - 16 + wy)``.
A window pixel outside the frame (a column below 0 or at ``FRAME_WIDTH`` or
above, or a row below 0 or at ``FRAME_HEIGHT`` or above) is background. The
tile's own pixel ``(x, y)``, with ``x`` and ``y`` from 0 to 31, is window pixel
``(x + 16, y + 16)``.

``FRAME_BASE`` and ``FRAME_STRIDE`` are multiples of 16 bytes, so a window row
falls into eight aligned 16-byte beats of eight pixels each. For each window,
the fetcher reads once every beat of the window that holds at least one pixel
inside the frame, and no other. The
order of the bursts, and their lengths within the rules of :doc:`interface`,
are free. A beat
that is only partly inside the frame (when ``FRAME_WIDTH`` is not a multiple of
8) is read whole, and its pixels beyond the last column are stored as
background. The fetcher therefore reads no byte more than 14 bytes beyond the
last pixel of a frame row, and never reads a row outside the frame.

Forest model
------------

The forest has four trees, tree ``t`` in tree unit ``t``. A tree holds up to
1,023 nodes in breadth-first order: node 0 is the root, and the children of
node ``n`` are ``2n + 1`` and ``2n + 2``. Level ``L`` holds nodes ``2^L - 1`` to
``2^(L+1) - 2``, and the deepest level is 9 (nodes 511 to 1,022). Each node is
64 bits.

.. list-table:: Split node (bit 63 clear)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:48
     - threshold, signed 15 bits
   * - 47:36
     - ``u_x``, signed 12 bits
   * - 35:24
     - ``u_y``, signed 12 bits
   * - 23:12
     - ``v_x``, signed 12 bits
   * - 11:0
     - ``v_y``, signed 12 bits

.. list-table:: Leaf node (bit 63 set)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62:39
     - ignored
   * - 38:26
     - pair 2: weight (38:31), label (30:26)
   * - 25:13
     - pair 1: weight (25:18), label (17:13)
   * - 12:0
     - pair 0: weight (12:5), label (4:0)

Weights are unsigned 8 bits. Labels 0 to 30 are body parts. Label 31 is
reserved: a pair with label 31 adds nothing to the vote.

Every node at level 9 is taken as a leaf, whatever its bit 63 holds, because its
children would lie outside the tree. Node 1,023 is loaded but never read.

In memory the model is four blocks of 8,192 bytes from ``MODEL_BASE`` (a
multiple of 16). Node ``n`` of tree ``t`` lies at ``MODEL_BASE + 8192 t + 8 n``,
little-endian, so one 16-byte beat holds node ``2k`` in its low half and node
``2k + 1`` in its high half. The frame, up to the last beat that the fetcher
reads, and the model block must lie below address 2^32.

Classification of a pixel
-------------------------

The pixel's *reciprocal* is

``recip = min(65535, floor(2^24 / depth))``

for its depth of 1 to 32,767. It is 16 bits unsigned, and saturates for depths
of 256 mm and less.

An offset ``o`` (one of ``u_x``, ``u_y``, ``v_x``, ``v_y``) is in units of 16
pixel-millimetres. Its displacement in pixels is

``d(o) = (o * recip + 2^19) >> 20``

with ``o * recip`` exact and signed, and ``>>`` an arithmetic shift, so the
displacement is rounded half up. It lies between -128 and 128.

The two probes of a split node, for the pixel at window position ``(px, py)``,
are

``p_u = (px + d(u_x), py + d(u_y))`` and ``p_v = (px + d(v_x), py + d(v_y))``.

A probe reads the depth of the window pixel it names. It reads far depth
(32,767) when it falls outside the window (a coordinate below 0 or above 63) or
on a background pixel. Note that a probe is never clamped to the window edge:
the window's edge pixel is not read in place of one beyond it.

The feature is ``f = depth(p_u) - depth(p_v)``, a signed value from -32,767 to
32,767. When ``f`` is less than the threshold (sign-extended) the walk goes to
the left child ``2n + 1``, otherwise to the right child ``2n + 2``.

The walk starts at node 0 and takes exactly ten node steps, at levels 0 to 9.
The first leaf that it reaches is the pixel's result from that tree. A leaf
reached above level 9 is held for the remaining steps, so every pixel takes the
same time in every tree.

Vote
~~~~

The four leaves give twelve (label, weight) pairs. The score of each label 0 to
30 is the sum of the weights of the pairs that carry it, from 0 to 3,060. The
pixel's label is the label with the highest score, and the lower label wins a
tie. When every score is 0, label 0 wins. The stream carries the label and its
score.

Results
-------

Results leave on the 64-bit label stream, tile by tile in tile order. For each
tile, one *pixel beat* is sent for each foreground pixel of the tile's own 32 x
32 pixels, in raster order within the tile (row by row, left to right). Then
eight *count beats* follow, and the last of them has ``m_axis_tlast`` set.
``m_axis_tuser`` is 0 on pixel beats and 1 on count beats.

.. list-table:: Pixel beat (``m_axis_tuser`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - score of the winning label
   * - 51:47
     - label
   * - 46:32
     - depth
   * - 31:16
     - frame row ``y``
   * - 15:0
     - frame column ``x``

Count beat ``k`` (``k`` from 0 to 7) carries four 16-bit fields. Field ``j``
(bits ``16j + 15`` to ``16j``) holds the number of pixels of the tile labelled
``4k + j``. The last field of beat 7, where label 31 would stand, holds the
tile number (its low 16 bits). A background tile sends its eight count beats
only, with all counts 0.

Frame sequence
--------------

A frame is started by a write of ``CONTROL`` with ``START`` set (see
:doc:`interface`). The block copies ``FRAME_BASE``, ``FRAME_STRIDE``,
``FRAME_WIDTH``, ``FRAME_HEIGHT`` and ``MODEL_BASE`` at the start, so later
writes to them take effect at the next start.

1. The model is loaded first when ``CONTROL.LOAD_MODEL`` is set, or when
   ``STATUS.MODEL_VALID`` is clear. The fetcher reads the 32,768 bytes from
   ``MODEL_BASE`` (2,048 beats) and writes them into the four node memories.
2. Every tile of the frame is fetched, copied into the tree units and walked,
   and its results are streamed.
3. After the last beat of the last tile has been accepted on the stream,
   ``STATUS.BUSY`` clears and ``STATUS.DONE`` is set.

A frame with a width or height of 0 has no tiles, and ends as soon as the model
load (if any) is done.

Processing of a tile
~~~~~~~~~~~~~~~~~~~~

The fetcher reads the window into one half of a ping-pong staging buffer while
earlier tiles are still in progress. A tile then runs in two phases.

1. Copy. The 512 words of the staged window (eight pixels each) are broadcast
   to all four tree units in 512 cycles. Each unit writes them into both of its
   window copies. While the words pass, the issue captures the foreground mask
   of the tile's own 32 x 32 pixels.
2. Walk. The issue scans the mask in raster order and sends each foreground
   pixel to all four units in the same cycle, at most one every 10 cycles. Each
   unit returns the pixel's leaf after its ten node steps, and the vote merges
   the four leaves and streams the result.

The copy of the next tile starts when the last pixel of the current tile has
left the tree units and the first staging SRAM of the next window is full. The
copy moves to the second SRAM of that window only once it is full too.

Performance
-----------

A tree unit completes one node step per cycle, so with ten pixels in flight it
finishes one pixel every 10 cycles.

.. list-table:: Tile cycles at 800 MHz
   :header-rows: 1

   * - Tile
     - Budget
     - Derivation
   * - all foreground
     - 11,000
     - 1,024 pixels x 10 cycles of walk, about 100 cycles for the last pixel
       to drain, and 512 cycles of copy: about 10,860
   * - background
     - 600
     - 512 cycles of copy and a few cycles of hand-over: about 520

A 1280 x 720 frame with every pixel foreground therefore takes 920 x 10,860 =
10.0 million cycles, and 60 frames per second need 600 million of the 800
million cycles in each second.

A tile's cycles are measured between the last beats of consecutive tiles, at a
read latency of 100 cycles with ``m_axi_arready`` and ``m_axis_tready`` always
high and no gaps in read data. The testbench's workload and background runs
measure 10,871 and 517 cycles in both speed grades.

The fetcher keeps up to 16 bursts in flight, so at a read latency of 100 cycles
a window of 512 beats arrives in little more than 512 cycles. Each staging SRAM
is released on its own, once the copy has passed it and the issue needs no more
depths from it, so the fetch of a window overlaps the copy of the one before.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low. Each must be held
low for at least 4 cycles of its own clock, with that clock running. Each is
synchronized in its own domain by flops that assert asynchronously and release
synchronously, two cycles after the pin rises. The handshake outputs
(``m_axi_arvalid``, ``m_axi_rready``, ``m_axis_tvalid`` and ``reg_ack``) fall in
the cycle that their reset asserts.

A reset of the core domain alone (``core_rst_n`` low, ``reg_rst_n`` high):

* aborts any frame. Results not yet accepted on the stream are lost, and no
  burst is left outstanding on the AXI port, since ``core_rst_n`` is also the
  reset of the fabric port;
* clears every core register to its reset value, including ``STATUS`` and
  ``MODEL_VALID``. The node memories keep their contents, but the model must be
  loaded again before it is used;
* holds the register port: an access in progress, or one that begins during the
  reset, is acknowledged only after the core domain has left reset, and then
  acts on the core registers exactly once.

A reset of the register domain alone (``reg_rst_n`` low, ``core_rst_n`` high)
drops ``reg_ack`` and abandons any access in progress. A write that the core has
already acted on stays done. A request that is still high when the domain
leaves reset is served as a new access. Frame processing goes on undisturbed.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - tile fetcher (top)
     - AXI4 read master: model load, window bursts over the frame, 4 KB split,
       up to 16 bursts outstanding
   * - staging (top)
     - four 256 x 128 SRAMs, two windows ping-pong, each SRAM released on its
       own
   * - issue (top)
     - window copy, foreground mask, raster scan, reciprocal, pixel broadcast,
       credits
   * - vote (top)
     - 12-way merge, argmax, a result FIFO of 16 merged pixels, label counts,
       stream
   * - register port (top)
     - ``reg_clk`` side of the handshake, and the crossing into ``core_clk``
   * - control (top)
     - core-side registers and frame sequencing
   * - tree unit (four copies)
     - node memory, two window copies, two walkers

Tree unit
~~~~~~~~~

A tree unit holds one tree. Its node memory is four 256 x 64 SRAMs, node ``n``
in bank ``n mod 4`` at row ``n / 4``, read through one shared port. Its two
window copies are two 256 x 128 SRAMs each, window rows 0 to 31 in the first
and 32 to 63 in the second, word ``8 wy + wx / 8`` holding pixels ``wx`` to
``wx + 7`` of a row (pixel ``i`` of a word in bits ``16 i + 15`` to ``16 i``).

``WALKERS`` (1 or 2) sets the number of walkers. Each walker has five pixel
contexts and its own window copy, and issues one node step every 2 cycles:
walker 0 reads the node memory on even cycles and walker 1 on odd ones. A step
of one context takes 9 cycles and is back in time for that context's next slot,
10 cycles later.

.. list-table:: Node step
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - node address to the node banks
   * - 1
     - node read, bank select, node register
   * - 2 to 3
     - offset times reciprocal, two stages, for ``u`` and ``v``
   * - 4
     - add to pixel position: word address, lane and off-window bit
   * - 5 to 6
     - window reads of ``u`` and ``v``
   * - 6 to 7
     - lane select of ``u`` and ``v``, far depth where off-window or background
   * - 8
     - subtract, compare with threshold, next node index

A new pixel is taken into the first free context whose slot comes up, so pixels
keep their issue order, and two results can leave in consecutive cycles. Every
input and output of a tree unit is registered next to its pin.

.. list-table:: Tree unit ports
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low, from the top's core reset synchronizer
   * - ``fill_data[127:0]``
     - in
     - window word, or two nodes (low half node ``2a``, high half ``2a + 1``)
   * - ``fill_addr[8:0]``
     - in
     - window word ``8 wy + wx / 8``, or node pair ``a``
   * - ``fill_window``
     - in
     - writes ``fill_data`` into both window copies
   * - ``fill_node``
     - in
     - writes ``fill_data`` into the node memory
   * - ``pixel_valid``
     - in
     - a pixel is offered; only while ``pixel_ready`` is high
   * - ``pixel_x[4:0]``, ``pixel_y[4:0]``
     - in
     - pixel position in the tile
   * - ``pixel_recip[15:0]``
     - in
     - reciprocal
   * - ``pixel_ready``
     - out
     - a pixel can be taken; the same in every unit in every cycle. The top
       issues on the registered ``pixel_ready`` of the cycle before, so a unit
       must keep it low while a pixel could arrive up to two cycles after it
       falls
   * - ``leaf_valid``
     - out
     - a leaf leaves, in issue order
   * - ``leaf_data[38:0]``
     - out
     - the leaf's three pairs, as bits 38:0 of the leaf node
   * - ``leaf_tag[3:0]``
     - out
     - number of pixels taken before this one since reset, modulo 16 (the
       first pixel after reset has tag 0)
   * - ``scan_en``, ``test_mode``
     - in
     - scan enable, test mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains

The pixel fields are taken in the cycle that ``pixel_valid`` is high, and
``leaf_data`` and ``leaf_tag`` have a meaning only while ``leaf_valid`` is high.
Window writes and pixel walks never overlap: the issue starts a copy only when
no pixel is in flight.

Floorplan
---------

.. list-table:: Macro sizes
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.5
     - 4 per tree unit (window copies), 4 in the top (staging)
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.2
     - 4 per tree unit (node banks)

A tree unit holds 8,427 um2 of SRAM. The plan counted 22,000 cells at about
0.2 um2 each (4,400 um2), for a unit of about 145 x 172 um at 53%
utilization. The RTL synthesizes to about 9,800 cells and 1,220 um2 with two
walkers, so the outline is computed from the synthesized area for 53% at the
floorplan: 107.1 x 174.4 um, with 173.3 um of core height for the SRAM columns
and their gaps. The SRAM pins all lie on the macro's left
edge on M4, a horizontal layer, so every SRAM stays unrotated (R0 or MY) and
stands in a column of 168 um: window copy 0 (two 256 x 128), the four node
banks, and window copy 1. Walker 0 sits between copy 0 and the node banks, and
walker 1 between the node banks and copy 1. Each pin edge faces logic across a
channel of at least 8 um. The node column's pins face walker 0, and walker 1
reaches them over the column on M5 and M6. The unit's own pins are all on M4
on its east edge, near its north end, 0.192 um apart. Two of the four copies
are mirrored top to bottom at the top, and M4 and M6 pins could not both stay
on the top's tracks there.

The die is two columns of two tree units with a spine of top logic, 75 um
wide, between them. Its size follows the tree unit's abstract: two unit widths
and the spine across, and two unit heights and a 12 um channel up, about 289 x
359 um (aspect 1.24, within the 1.3 that the requirements allow). The two units of a column
are 12 um apart, and nothing is placed in that channel. Each unit is placed so
that its pins face the spine at the die's centre line: the south-west unit R0,
the north-west MX, the south-east MY and the north-east R180. The spine's south
half holds the fetcher above the AXI, register and test pins, with the four
staging SRAMs beside it in two columns of two (33.4 x 169 um, the two SRAMs of
a column 0.96 um apart so that the upper one's lowest pin can be reached). The issue and the
vote sit at the centre, level with the inner ends of the four units. The label
stream leaves through the channel between the east units to pins at mid-height
on the east edge.

Routing layers
~~~~~~~~~~~~~~

A tree unit routes on M1 to M6 and has its supply pins on M6. The top routes on
M1 to M7. One third of the M7 tracks, in evenly spaced bands (16 tracks in
every 48), are reserved for global routes that cross the block, and are drawn
as routing obstructions over the whole die. M8 and M9 carry power. East-west
top signals cannot cross a tree unit (M6 is the unit's and M8 is power), so
they stay in the spine and the channels, and north-south ones cross on M7.

Clocks, scan and clock gating
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.25 ns
     - 40 ps
     - 10 ps
   * - ``reg_clk``
     - 10 ns
     - 300 ps
     - 10 ps
   * - both, in shift mode
     - 10 ns
     - 300 ps
     - 10 ps

Timing is signed off at the SS corner (0.63 V, 100 C) for setup and the FF
corner for hold, with extracted parasitics and 5% on-chip variation.
``reg_clk`` is asynchronous to ``core_clk``: the register port crosses by a
four-phase handshake whose request and acknowledge each pass a two-flop
synchronizer, with address and data held stable and qualified by them. The
port reads the ``reg_clk`` view of the core reset through a two-flop
synchronizer too (release 1.4), because that view asserts between edges and
the port's state, request, acknowledge and read data flops must all take the
same value of it at an edge. Every other reader of a reset synchronizer's
output is reset by it within a cycle, so a split there is cleared.

``core_clk`` enters at the south edge of the spine. The top's clock tree
drives each tree unit's clock pin early by that unit's own insertion delay, and
the SRAMs hang on the register tree rather than on a separate macro tree.
``reg_clk`` has a small tree of its own in the spine. Clock gates (the ASAP7
ICG cell behind a wrapper, with its test enable tied to ``test_mode``) stop idle
walkers, the copy path and the vote. SRAM clocks are never gated.

Every flop except the reset synchronizers is a scan flop. ASAP7 has no scan
flop with an asynchronous reset, so all other logic takes the synchronized
reset synchronously. Chains stay within one clock domain and one level, never
end on a synchronizer's first stage, and are at most 1,500 flops long. Each
tree unit has four chains; the top has six ``core_clk`` chains and one
``reg_clk`` chain of its own. In shift mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 10 ns. The SDC that the flow repairs with leaves
``scan_en`` and ``test_mode`` free, and the sign-off mode SDCs hold them by case
analysis: ``func`` holds both at 0, and ``shift`` holds only ``scan_en`` at 1,
so that clocks pass the clock gates and every scan path is timed.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Inside, after uncertainty
   * - ``m_axi_*``
     - 625 ps
     - 585 ps
   * - ``m_axis_*``
     - 500 ps
     - 710 ps
   * - register port
     - 5 ns
     - 4.7 ns
   * - every port in shift mode
     - 5 ns
     - 4.7 ns

The budgets count from the mean clock arrival at the registers. Every port is
registered next to its pin, with at most one gate between the flop and the
pin. A tree unit's inputs and outputs are registered next to its pins too, so a
path from the top to a unit is one flop-to-flop path of up to about 100 um.

Power grid
----------

Static IR drop is limited to 3% of 0.7 V at 1.25 times the peak workload's
power. Static drop is linear in current, so this is 2.4% at the workload's
power, which is what sign-off computes. The drops of the two levels add, so the
limit is shared out as 1.6% for the top (from the bumps to the tree units' pins
and the top's cells) and 0.8% inside a tree unit (from its M6 pins to its
cells).

The supply bumps form a 50 um array over the whole outline, VDD and VSS
alternating in a checkerboard, each landing on a 16 um M9 pad: 5 x 7 bumps for
this die, 18 on VDD and 17 on VSS, placed by ``flow/keener_rfc/bump_plan.py``
from the die outline. M9 carries alternating VDD and VSS straps, 2 um wide on a
6.25 um pitch, so that every pad covers two whole straps of its own rail. M8
straps run horizontally, with via stacks down to the tree units' M6 straps and
to the spine's M5 and M6 grid. The via stacks' M7 landings stay out of the
reserved bands. Inside a tree unit, M1 and M2 rails are joined by M5 straps
at a 2.7 um pitch and M6 straps at 5.4 um, with a denser M5 grid over the
SRAMs to meet their M4 supply stripes. With M5 at 5.4 um, the drop in walker 0's channel was
0.938%, above the unit's 0.8%.

The requirements count 1.6 mW for a 256 x 64 SRAM and 2.5 mW for a 256 x 128,
as if read every cycle. The 256 x 128's Liberty gives about 2.28 mW when clocked
every cycle (1.345 pJ on each clock edge and 0.13 mW of leakage), so sign-off
adds only the difference, 0.22 mW, to each. The 256 x 64's Liberty figure is
already above its 1.6 mW and stands as margin. The planned power is about 28 mW
for each tree unit (19.1 mW of it SRAM) and 14 mW for the top: about 126 mW, or
1 W/mm2.

Verification
------------

The reference model in ``model/`` follows this document bit for bit, and writes
the test inputs in ``tests/cases/``. The testbench predicts every label and
count itself from the same rules and checks every beat of the stream.

RTL freeze
----------

The RTL is frozen at commit ``c490bf9``. Both levels were built from it to GDS
by ``make signoff`` from a clean checkout (tree unit run 7 and top run 8 in
``runs/runs.rst``), and again for release 1.0 from commit ``6072c78`` (tree
unit run 10 and top run 11), which passed sign-off at both levels. A later
change to ``rtl/`` needs a reason from a report, a review row or a failing
test, named in its commit and in the run record that follows it.

900 MHz speed grade
-------------------

Release 1.2 is a faster speed grade of release 1.1: the same function, the
RLAST check included, with ``core_clk`` at 1.111 ns (900 MHz) at SS, 0.63 V,
100 C. It keeps release 1.x's die and core outline, pins and pin order, the
tree unit's footprint and places, the reserved M7 bands and the M9 straps
and bump landing, so that the chip can take either grade without a change.
Releases 1.0 and 1.1 keep their sources and results, and the grade is built
beside them (``make signoff-900``).

Clocking and budgets
~~~~~~~~~~~~~~~~~~~~

Only the core clock changes. The register port clock, the 10 ns shift clock,
the uncertainties, the derates and every port budget in nanoseconds are those
of the 800 MHz grade, so an AXI4 or scan port keeps 625 ps outside and now
has 446 ps inside, and each bound of one core cycle on a register port
crossing is 1111 ps. The grade's constraints are
``constraints/keener_rfc_900*.sdc`` and ``constraints/tree_unit_900*.sdc``.

The tree unit is release 1.0's routed unit, taken as it is. Its port budgets
were derived again from the top's paths: timed flat at the grade's
constraints, the top takes at most 469 ps of a path into a unit pin (the
synchronous core reset, 411 ps on a data pin) and 124 ps of a path out of
one. The unit keeps 500 ps outside on its inputs, which leaves 571 ps inside,
and its outputs get 250 ps.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

At 1.25 ns the top's worst path ran from the staging read select,
``read_select[0]``, to the issue's word marks, ``word_any``. The select bit
chose between the lower and the upper SRAM of each column, whose read pins
were 85 um apart, so it drove 514 mux inputs across the SRAM block, and the
SRAMs' own clocks came about 89 ps after the capture registers'. Timed flat at
1.111 ns, release 1.0's layout misses by 88.8 ps on this path. The grade
removes its causes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - One read flag per staging SRAM, and each pixel's foreground mark
       computed from each SRAM's data before the select
       (``grade900/pixel_marks_rtl.patch``)
     - The foreground marks that set ``word_any`` no longer pass through the
       128-bit select, and each flag gates only its own SRAM's 128 data bits
       and eight marks. The function is release 1.1's: after a read, the four
       flags are the one-hot form of the old select.
   * - Lower SRAM of each column mirrored (west MX, east R180)
     - The read pins lie on the lower 36.6 um of an SRAM's pin edge. Mirrored,
       the lower SRAM's read pins face the gap next to the upper SRAM's, and
       all read pins lie within 74 um instead of 121 um.
   * - Each staging SRAM's clock buffer driven from the net above its leaf
     - The buffer takes the leaf's place in the clock tree, so the SRAM's
       clock no longer arrives a buffer after its neighbours'. An SRAM that
       already hangs on an inner buffer stays there.

The flow keeps the 800 MHz grade's settings otherwise, including the setup
repair margin of 100 ps at the clock tree and global route. With the three
changes the ``word_any`` paths had +98.7 ps at global route, and the worst
path of the top moved to the scan ports of the tree units, which cross the
die from their pins.

The grade's global route stage has one hook of its own,
``flow/keener_rfc_900/pre_global_route.tcl``. In the grade's first build the
incremental route after the stage's slew repair stopped with GRT-0116
(congestion) while a full route of the same placement had no overflow on any
layer at 11.6% usage. The hook lets an incremental route end congested and
then routes the whole design again, with no congestion allowed, so that a
real overflow still stops the stage (``runs/keener_rfc_900_1_trials.rst``).

Three more flow changes of the grade came from its first routed top and its
first sign-off (run 900-3 in ``runs/keener_rfc_900_1_trials.rst``):

* Pins. Release 1.x's pins were placed by the flow's pin placer from its
  cell placement, so the grade's different placement moved 300 of them. The
  grade places and fixes every signal pin from
  ``signoff/frozen/keener_rfc_outline.def`` in the floorplan stage
  (``flow/keener_rfc_900/frozen_pins.tcl``) and leaves the pin placer out
  (``keep_pins.tcl``).
* Scan repeaters. The tree units' scan inputs run from pins on the die's
  bottom edge up to 229 um to a unit pin, with 625 ps outside and the
  capture at the unit's early clock pin, and their scan outputs as far to
  the port. The repair stage on the routed database
  (``flow/keener_rfc_900/eco_repair.tcl``) splits each wire of a setup path
  under 120 ps that runs over 100 um with evenly spaced BUFx12f repeaters,
  and puts one at each tree unit output pin whose wire runs over 10 um,
  since the unit drives its scan outputs from a BUFx2. The threshold is
  120 ps because the stage times the units by their timing models, which
  read the unit outputs up to 69 ps better than flat timing in run 900-3;
  the spacing is 100 um because one every 60 um lost 7 ps at the clock
  tree and 11 ps flat after routing in run 900-4.
* Resistance-aware routing of the cut nets. The repair stage's last
  incremental route weighs each layer's resistance and routes the worst
  10% of the nets first. In run 900-4 the scan output wires of the worst
  path ran 60 um on M3 at about 40 ps a stage; with this route flat timing
  read +20.80 ps on that path instead of -2.63 ps.
* Clock sinks at TT. The sign-off limits clock slew to 60 ps at TT, which
  the flow's tree repair does not judge. The repair stage makes a clock
  buffer one size larger where a register or SRAM clock pin reads over
  65 ps at SS (about 57 ps at TT, from the ratio measured in run 900-3).

The setup repair margin stays 100 ps at the clock tree and global route, as
in the 800 MHz grade: the stage never reaches it at 1.111 ns (+22.0 ps at
global route in run 900-3), so it makes repair work on every path within
100 ps of its limit, and the scan paths, whose cells are already large, are
left to the repeater stage. After routing, release 1.x's repair stage
repairs hold to 10 ps and setup to 0 ps; its setup repair judges nets that
the stage changed with no wire parasitics (EST-0027, wire load models), so
it found nothing to repair in run 900-4 even with a margin of 40 ps, and
setup after routing rests on the repeaters and the routing above. Flat
timing is the binding reading at the top: in run 900-4 it read -2.63 ps
where the stage read +16.75 ps and the sign-off +33.9 ps, on the same
path, because the unit's timing model puts the unit's scan outputs 16.7 ps
early. The margin that the top needs after routing is therefore about
20 ps in the stage's reading, which is what the resistance-aware route
gave (+39.63 ps in the stage, +20.80 ps flat).

Patches and sources
~~~~~~~~~~~~~~~~~~~

``make grade900-source`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/grade900/source``, applies release 1.1's patches from ``eco/`` and
then the grade's from ``grade900/``, each in name order, and writes the
grade's design descriptions beside them. A change that the grade needs is a
patch of its own in ``grade900/``, with its reason in the table above.
