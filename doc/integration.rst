KEENER-RFC integration notes
============================

KEENER-RFC is delivered as one hard block, ``keener_rfc``, 289.278 x 360.720 um
in ASAP7, with four copies of the hardened partition ``tree_unit`` inside it.
It runs its core at 800 MHz and its register port at 100 MHz, routes its
signals on M1 to M7, and takes its supply from a bump array on its own M9.
This note gives what you need to place the block in the chip and to close the
chip around it. The function, floorplan and clocks are given in :doc:`plan`,
and the ports and registers in :doc:`interface`.

Every figure below names the run that produced it. The release build of
release 1.0 (top run 11, tree unit run 10) is the clean build of commit
``6072c78`` by ``make signoff``, from the frozen RTL. Both levels passed
sign-off on it with the release bars (``signoff run --release``, SIGNOFF
PASS).

Views
-----

``make handoff`` writes the views of both levels of release 1.0 into
``build/handoff/`` (``make handoff-1.0``), and then those of release 1.4's
800 MHz top into ``build/handoff/release_1_4/`` (``make handoff-eco``). It
builds whatever is missing first, starts from an empty folder, and fails when
any of the files below is missing or empty, or when one of the checks
described below fails.

The release 1.4 folder holds the top's files of the table below under the
same names (GDS, abstract with the M7 bands open, netlist, parasitics, the
three timing models, both mode SDCs, the M7 band table and the bumps), written
the same way from the changed top's final database. The tree unit's views,
the bump sources and the power plan are those of release 1.0, since the ECO
changes no pin, strap or tree unit; ``make handoff-eco`` fails unless the
changed top's bump table equals 1.0's.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``keener_rfc.gds``, ``tree_unit.gds``
     - layout. The top's GDS contains the tree units.
     -
   * - ``keener_rfc.lef``, ``tree_unit.lef``
     - abstract. The top's leaves the reserved M7 bands open.
     -
   * - ``keener_rfc_m7_bands.csv``
     - the M7 openings of the top's abstract, one line per band
     -
   * - ``keener_rfc_slow.lib``, ``tree_unit_slow.lib``
     - timing model (estimate)
     - SS, 0.63 V, 100 C
   * - ``keener_rfc_typical.lib``, ``tree_unit_typical.lib``
     - timing model (estimate)
     - TT, 0.70 V, 25 C
   * - ``keener_rfc_fast.lib``, ``tree_unit_fast.lib``
     - timing model (estimate)
     - FF, 0.77 V, 0 C
   * - ``keener_rfc.v``, ``tree_unit.v``
     - gate-level netlist
     -
   * - ``keener_rfc.spef``, ``tree_unit.spef``
     - parasitics of the routed database, one extraction for every corner
     -
   * - ``keener_rfc_func.sdc``, ``tree_unit_func.sdc``
     - constraints, self-contained
     - func
   * - ``keener_rfc_shift.sdc``, ``tree_unit_shift.sdc``
     - constraints, self-contained
     - shift
   * - ``keener_rfc_bumps.csv``
     - bump name, net, centre and pad size in um
     -
   * - ``keener_rfc.sources.toml``
     - source points of the static IR analysis on the M9 straps
     -
   * - ``keener_rfc_power_plan.txt``
     - bumps by rail, and every supply strap layer of both levels as built:
       net, direction, width, pitch, offset and count
     -

In the release build ``make handoff`` wrote the first 21 of these files from
the final databases of top run 11 and tree unit run 10, and the SDCs from
those databases and the mode SDCs in ``constraints/``. The power plan was
written into the same folder afterwards by the commands that ``make
handoff`` now runs for it (``scripts/strap_table.tcl`` on both final
databases, then ``flow/keener_rfc/bump_plan.py --plan``).

The SRAM Liberty files of the kit give typical timing only, and the same
figures are used at every corner. Every timing model above therefore rests on
the typical SRAM model, and its figures are estimates. The layout, abstract,
netlist and parasitics do not depend on it.

Each timing model is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast view takes the slow clock to
output. The models are written from the final SDC without its
``set_driving_cell`` lines, because the model writer would count that driver
into every arc from the input, and your own driver takes its place. The
models include the block's clock insertion delay in their arcs.

The mode SDCs in ``constraints/`` place each port budget at the register
nearest the mean clock arrival, with procedures that only the sign-off tool
provides. The hand-off SDCs are therefore written by
``scripts/write_mode_sdc.tcl`` from what the timer holds after reading them.
It reads the level's final database, its SPEF and the SS Liberty files (for
the top, with the tree unit's slow view), then the mode's SDC, and writes the
result with ``write_sdc``. Each port budget then names its register clock pin
with ``-reference_pin``, so the files need no other file, but they only fit
the netlist of the same build. Times are in ps and capacitances in fF, as the
``set_units`` line at the top of each file states. The reference registers
were chosen at SS. Sign-off chooses them again at every corner, so at TT and
FF your figures can differ slightly from those of sign-off.

``make handoff`` reads every written SDC back in a new session, which neither
sources a file nor has the sign-off tool's procedures, and fails unless the
worst setup and hold slack at SS equal those of its source. In the release
build they were equal for every file:

.. list-table::
   :header-rows: 1

   * - File
     - Setup slack at SS
     - Hold slack at SS
   * - ``tree_unit_func.sdc``
     - 241.863 ps
     - 21.430 ps
   * - ``tree_unit_shift.sdc``
     - 5,307.263 ps
     - 23.274 ps
   * - ``keener_rfc_func.sdc``
     - 50.185 ps
     - 20.850 ps
   * - ``keener_rfc_shift.sdc``
     - 445.543 ps
     - 20.850 ps

``keener_rfc_bumps.csv`` is written by ``scripts/write_bumps.py`` from the die
outline of the final database, and its first line names it.

Placement and pins
------------------

Place the block with its south edge toward the fabric port and its east edge
toward the skeletal-fit block. It was built and checked in R0 only. Its
bumps lie on a 50 um array from (44.639, 30.360) um, so place it with these
points on your bump array. Its M7 tracks lie at x = 0.016 + 0.064 n um from its
origin, so place it where these positions fall on your own M7 tracks, or the
reserved bands below will not meet them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Extent (top run 11)
   * - south
     - M5
     - ``m_axi_*``, ``reg_*``, ``scan_*``, ``test_mode``, ``core_clk``,
       ``core_rst_n``
     - 303 pins, x = 108.156 to 181.116 um
   * - east
     - M4
     - ``m_axis_*``
     - 68 pins, y = 178.812 to 185.244 um

The north and west edges have no signal pin. Inside the block the four tree
units stand in the corners, with the spine of top logic between the two
columns:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_tree_0``
     - R0
     - (0, 0)
   * - ``u_tree_1``
     - MX
     - (0, 186.276)
   * - ``u_tree_2``
     - MY
     - (182.142, 0)
   * - ``u_tree_3``
     - R180
     - (182.142, 186.276)

The four staging SRAMs stand in the spine's south half, from x = 127.946 to
161.386 um and y = 8.112 to 177.072 um.

Routes across the block
-----------------------

One third of the M7 tracks is left to your global routes across the block.
The block's M7 track grid starts at 0.016 um and steps 0.064 um (4,520
tracks). In every period of 48 tracks, tracks 16 to 31 are reserved, as set by
``M7_BAND_PERIOD`` and ``M7_BAND_TRACKS`` in the top's flow settings. Band k
(k = 0 to 93) therefore holds tracks 48 k + 16 to 48 k + 31, with centres from
x = 1.040 + 3.072 k to 2.000 + 3.072 k um, and the block draws nothing on M7
from x = 1.024 + 3.072 k to 2.016 + 3.072 k um over its full height. The 94
bands hold 1,504 tracks, and no M7 shape of top run 11 lies in one. M7 runs
north to south, so the bands carry north-south routes only. M8 and M9 carry
the block's power grid, so no route can cross the block east to west.

``keener_rfc.lef`` obstructs every metal layer over the whole block except
these bands on M7. The flow's own abstract covers all of M7, so
``make handoff`` cuts the bands out of it. ``scripts/m7_bands.tcl`` derives
them from the M7 track grid of the final database and writes
``keener_rfc_m7_bands.csv`` (each band's first and last track and the x range
of its opening), and ``scripts/open_m7_bands.py`` replaces the M7 obstruction
with the outline less the bands. Each opening reaches one minimum
spacing (0.032 um) past the wires of its outer tracks, from
x = 0.992 + 3.072 k to 2.048 + 3.072 k um. The M7 obstruction states
``DESIGNRULEWIDTH 0.032``, so that your router keeps the minimum spacing from
it and a route fits on every band track. Without it, the wide-metal spacing of
0.072 um would leave only the 14 inner tracks of each band.

The hand-off fails if any M7 shape of the block lies in an opening, or if a
shape wider than 0.032 um comes within 0.072 um of a band's wires. It also
fails if the written abstract obstructs any part of a band over the block's
height, or leaves any other part of the outline open on M7.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Ports synchronous to it
   * - ``core_clk``
     - 1.25 ns (func), 10 ns (shift)
     - 40 / 10 ps (func), 300 / 10 ps (shift)
     - AXI4, label stream, chains 0 to 21
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 300 / 10 ps
     - register port, chain 22

The budgets below are the delays outside the block, as the mode SDCs give
them. Each counts from the mean arrival of its clock at the block's registers.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min
     - Load
   * - ``m_axi_*``
     - ``core_clk``
     - 625 / 0 ps
     - 10 fF on ``m_axi_ar*``, ``m_axi_rready``
   * - ``m_axis_*``
     - ``core_clk``
     - 500 / 0 ps
     - 5 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     - 5 / 0 ns
     - 10 fF on ``reg_rdata``, ``reg_ack``
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``core_clk``
     - 625 / 0 ps
     - 5 fF
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``reg_clk``
     - 625 / 0 ps
     - 5 fF
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
   * - ``core_rst_n``, ``reg_rst_n``
     -
     - at most 1,250 ps to every register, hold not checked
     -

.. list-table:: Scan shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min
   * - AXI4, label stream, ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``core_clk``
     - 5 / 0 ns
   * - register port, ``scan_in[22]``, ``scan_out[22]``
     - ``reg_clk``
     - 5 / 0 ns
   * - ``scan_en``
     -
     - held at 1
   * - ``test_mode``, ``core_rst_n``, ``reg_rst_n``
     -
     - at most 10 ns on every path, hold not checked

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it. The mean clock
arrival and the port skew of each level, from the sign-off reports of the
release build with extracted parasitics, are:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Insertion delay SS / TT / FF
     - Port skew SS / TT / FF
     - Port registers
   * - top, ``core_clk`` (top run 11)
     - 433.5 / 323.5 / 262.8 ps
     - 28.0 / 20.0 / 18.6 ps
     - 246
   * - top, ``reg_clk`` (top run 11)
     - 74.3 / 54.6 / 43.6 ps
     - 2.0 / 1.8 / 1.8 ps
     - 73
   * - tree unit, ``core_clk`` (tree unit run 10)
     - 257.8 / 187.6 / 148.9 ps
     - 27.0 / 28.6 / 30.8 ps
     - 245

The insertion delay is the mean arrival at the level's registers, counted
from its clock pin. Port skew is the largest distance of a port register's
arrival from that mean. The top's ``core_clk`` tree has 56.0 ps of skew, and
the tree unit's 52.0 ps.
Because the budgets count from the mean arrival, drive ``core_clk`` into the
block early by its insertion delay against the registers at the far end of
each interface, as the top does for each tree unit.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each must be
held low for at least 4 cycles of its own clock with that clock running
(5 ns for ``core_rst_n`` at 800 MHz, 40 ns for ``reg_rst_n``). Assert both at
power-up. Each asserts its domain at once and is released through a two-flop
synchronizer two edges of its clock after the pin rises. The top's core logic
takes one more register stage, so ``m_axi_rready`` rises at the third
``core_clk`` edge after ``core_rst_n`` rises.

The two resets need no order. A reset of either domain alone is specified in
:doc:`plan`, and the register port holds any access until the core domain has
left reset. ``core_rst_n`` is also the reset of the fabric port, because no
burst is left outstanding across it, so reset your AXI4 port with it.

Scan
----

The block has 23 scan chains, each within one clock domain. Chain ``4k + j`` is
chain ``j`` of ``u_tree_k``. The lengths below were traced by
``scripts/scan_shift.py`` on the netlists of the release build, which also
shifted a random pattern through every chain (861 cycles at 10 ns, SCAN SHIFT
PASS).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Inverted from ``scan_in`` to ``scan_out``
   * - ``4k``, ``4k + 1``, ``4k + 2`` (k = 0 to 3)
     - ``core_clk``
     - 303 each
     - yes
   * - ``4k + 3`` (k = 0 to 3)
     - ``core_clk``
     - 304 each
     - no
   * - 16, 19
     - ``core_clk``
     - 660 each
     - no
   * - 17, 18, 20, 21
     - ``core_clk``
     - 661 each
     - yes
   * - 22
     - ``reg_clk``
     - 78
     - no

The 800 MHz grade's ECO adds two scan flops to chain 18 (``core_clk``):
the RLAST pin register ``u_tile_fetcher.u_read.beat_last`` ahead of
``u_control.frame_height[6]`` and the status flag
``u_control.rlast_error_flag``, ahead of
``u_tile_fetcher.request_address[6]`` in release 1.4, so that chain 18 holds
663 flops. From release 1.4 it adds the two flops of the register port's
core reset view to chain 22 (``reg_clk``): ``u_core_reset_view.stage1``
ahead of ``u_reg_port.reg_rdata[0]`` and ``u_core_reset_view.data_out``
ahead of ``u_reg_port.u_acknowledge_sync.data_out``, so that chain 22 holds
80 flops. Each chain keeps its inversion from ``scan_in`` to ``scan_out``
(chain 18 inverted, chain 22 not), since each adds an even number of flops,
and the other chains are those of release 1.0. The scan shift check on the
netlists of release 1.4's build traced these lengths and shifted a random
pattern through every chain (863 cycles at 10 ns, SCAN SHIFT PASS).

The six reset synchronizer flops are the only flops on no chain. To shift,
hold ``scan_en``, ``test_mode``, ``core_rst_n`` and ``reg_rst_n`` at 1, and run
both clocks at 10 ns. For capture, lower ``scan_en`` and keep
``test_mode`` at 1. ``test_mode`` holds every clock gate open and bypasses the
reset synchronizers, so the reset pins act directly. In operation tie
``scan_en`` and ``test_mode`` to 0.

Power
-----

The supply bumps form a 50 um array over the whole block, VDD and VSS
alternating in a checkerboard, each landing on a 16 um pad on the block's M9.
Bump ``bump_cC_rR`` stands in column C and row R from the south-west corner, and
is VDD when C + R is even.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump (um)
   * - VDD
     - 18
     - (44.639, 30.360)
   * - VSS
     - 17
     - (44.639, 80.360)

The array has 5 columns at x = 44.639 + 50 C um and 7 rows at
y = 30.360 + 50 R um. The tables below give the straps of both levels, with
the centre of each rail's first strap from the level's origin, as built in
top run 11 and tree unit run 10.

.. list-table:: Tree unit grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - First VDD / VSS centre (um)
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
     - 0.810 / 0.540
   * - M5
     - vertical
     - 0.12
     - 2.7
     - 1.032 / 0.840
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 1.437 / 1.053

The tree unit's M6 straps are its supply pins. Over its SRAMs a second M5
grid at 2.7 um meets their M4 supply stripes.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - First VDD / VSS centre (um)
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
     - 0.270 / 0.540
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 1.692 / 1.500
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 1.888 / 1.504
   * - M7
     - vertical
     - 0.544
     - 12.288
     - 3.056 / 9.200
   * - M8
     - horizontal
     - 2.0
     - 10.0
     - 2.860 / 7.860
   * - M9
     - vertical
     - 2.0
     - 6.25
     - 5.577 / 8.702

The M7 straps stand in the middles of the gaps between the reserved bands.
The M8 and M9 rows follow the constants of ``flow/keener_rfc/bump_plan.py``.
M9 is one set of alternating VDD and VSS straps across the whole block, eight
of each rail in every bump pitch, so that every pad covers two whole straps
of its own rail. The bump plan puts the first VDD strap at 5.5765 um, and the
grid was built on the 1 nm manufacturing grid at 5.577 um. Over the staging
SRAMs a second M5 grid at 1.08 um meets their M4 supply stripes, and via
stacks join M7 to every tree unit's M6 straps.

The block expects the following from the chip's grid:

* A bump of the given net on every position of ``keener_rfc_bumps.csv``,
  landing on the block's M9 pad at that centre.
* None of your own metal on M8 or M9 over the block, and on M7 only in the
  reserved bands.
* 0.7 V at the bumps. The static IR analysis holds the bumps at the supply, so
  the drop in your package and bumps comes on top of the figures below.

The abstract lists VDD and VSS pins at the ends of the block's M6 and M8
straps on its edges. The grid analysis fed the block only at its bumps, so
connect the supplies there. The block draws 118.45 mW in the testbench's
all-foreground workload (top run 11, TT), 109.88 mW of it in the tree units
and SRAMs, and so 148.06 mW at 1.25 times that power.

The specification's limit is 3% of 0.7 V (21 mV) at 1.25 times the peak
workload's power, on the sum of the top's drop (from the bumps to the tree
units' pins and the top's cells) and the drop inside a tree unit (from its M6
pins to its cells). Sign-off computes the drop at the workload's power from
the workload's own activity. Static drop is linear in current, so its sum is
scaled by 1.25.

.. list-table:: Worst drop per rail at the workload's power (sign-off)
   :header-rows: 1

   * - Rail
     - Top (top run 11)
     - Tree unit (tree unit run 10)
     - Sum
     - Sum times 1.25
     - Limit
   * - VDD
     - 5.339 mV (0.763%), at ``u_tree_1``
     - 2.174 mV (0.311%)
     - 7.513 mV
     - 9.391 mV (1.34%)
     - 21 mV
   * - VSS
     - 9.189 mV (1.313%), at ``u_tree_2``
     - 1.496 mV (0.214%)
     - 10.685 mV
     - 13.356 mV (1.91%)
     - 21 mV

The IR maps are drawn by ``scripts/ir_map.py`` (``make ir-maps``) at 1.25
times the sign-off power, with the typical Liberty and a uniform activity
scaled to reach that power. Their worst points are:

.. list-table:: Worst drop per rail at 1.25 times that power (IR maps)
   :header-rows: 1

   * - Rail
     - Top (top run 11)
     - Tree unit (tree unit run 10)
     - Sum
     - Limit
   * - VDD
     - 6.113 mV (0.873%), at ``u_tree_1``
     - 3.542 mV (0.506%)
     - 9.655 mV (1.38%)
     - 21 mV
   * - VSS
     - 10.805 mV (1.544%), at ``u_tree_2``
     - 1.596 mV (0.228%)
     - 12.401 mV (1.77%)
     - 21 mV

The pictures in ``runs/ir_map_*.png`` are these maps of the release build.

Tree unit inputs
----------------

Every data input of a tree unit is buffered next to its pin inside the unit,
and the net from the pin to that buffer is kept from repair, so the unit's hold
buffers stand behind the buffer. The unit's port budget assumes a
``BUFx4_ASAP7_75t_R`` next to the pin, as its constraints state:

.. code-block:: tcl

   set data_inputs [all_inputs -no_clocks]
   set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

No input transition is set. The clock pin gets the same driver in the func and
shift SDCs only, because the timing model is written from the base SDC and
would otherwise count that driver into every arc. The budgets are 500 ps
(max) and 20 ps (min) outside each input and 500 ps and 0 outside each output
in func, and 4 ns in place of 500 ps in shift. Every output carries 10 fF.

The top drives every unit input from a ``BUFx4_ASAP7_75t_R`` placed 3 um from
the unit's pin toward the spine. A net that several units share gets one such
buffer for each unit, and repair leaves the net from the buffer to the pin
alone. Inputs tied to a constant get no buffer. If you place ``tree_unit``
elsewhere, drive its inputs the same way. In flat timing of the release build
the worst slew at SS was 290.77 ps (limit 320 ps), at the input of one of
these buffers.

Taking either grade
-------------------

Release 1.2, the 900 MHz speed grade, drops into the place of release 1.1.
Its die and core outline, pins and pin order, the tree units' places, the
reserved M7 bands and the M9 straps and bump landing are those of release
1.x, so the chip's floorplan, bump map and routes across the block serve
both grades. The grade's sign-off configurations hold the outline, pins and
pin order against release 1.0's with a ``[frozen]`` table, and the grade
keeps ``signoff/keener_rfc.sources.toml`` unchanged.

``make handoff-900`` writes the grade's views into ``build/handoff_900/``
under release 1.x's file names, the same set as ``make handoff`` writes for
release 1.0: both levels' GDS, abstracts (the top's with the M7 bands open),
netlists, parasitics, timing models and mode SDCs, the band and bump tables,
the power plan and the bump sources. The tree unit's views other than its
SDCs are those of release 1.0's routed unit, because the grade takes it as it
is. The target fails unless the grade's M7 band and bump tables equal release
1.0's byte for byte; those are kept in ``signoff/frozen/`` (``make
frozen-tables``, from release 1.0's final database with the recipes of ``make
handoff-1.0``), so the grade's hand-off builds no 1.0 top. To take the faster
grade, you replace the top's views and both levels'
SDCs with those of ``build/handoff_900/`` and close the chip at 1.111 ns on
``core_clk``. Each port budget in nanoseconds is unchanged, so the logic
outside the block gets the same time as at 800 MHz and the block keeps less.

Release 1.4 carries the register port's mends in both grades: the
acknowledge of release 1.3, and a two-flop synchronizer on the port's view of
the core reset, which widens the interface's window on a core reset before
``reg_ack`` to three ``reg_clk`` cycles. Its 800 MHz top is release 1.0's
routed top with one ECO that makes the RLAST check of release 1.1 and both
mends, and its 900 MHz top is a new run of the grade from the mended copy.
Pins, outline, M7 bands and bumps are unchanged, so each replaces the views
of releases 1.1 to 1.3 as they are.

What was not checked
--------------------

* SRAM timing. The kit's SRAM model is typical only, so every timing model and
  every timing figure of both levels is an estimate. Sign-off derates the
  SRAM cells by 10% instead of 5% for this. Power and IR drop rest on the SRAM
  power of the Liberty files and the specification's figures, so they are
  estimates too.
* The top's abstract and timing models were written from the release build's
  database by ``make handoff`` and were not read by any sign-off check. The
  tree unit's were read by the top's sign-off.
* No chip-level route was tried through the bands of the top's abstract. The
  release build's abstract was read back by OpenROAD, which found 95 M7
  obstructions, each with a design rule width of 0.032 um.
* Orientations other than R0 were not built or checked.
* The IR analysis assumes ideal supplies at the bump points.
