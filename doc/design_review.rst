Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second reading of the plan later added R12 to R14,
the plan of release 1.1 (the RLAST check, made as an ECO on the routed
release 1.0 top) added R15 to R19, the plan of the 900 MHz speed grade
(release 1.2) added R20 to R24, and faults of the register port found after
releases 1.2 and 1.3 added R25 and R26.
Each finding below was fixed in the plan, and the last column names the test
or run that covers it. Bench runs are named by their plusargs (see the
testbench in ``tb/``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tree unit's eight SRAMs need 504 um of edge, but the three edges of a
       150 x 162 um unit away from the spine give about 429 um, and no edge
       holds a window copy (168 um). Turning a macro R90 puts its M4 pins and
       supply stripes the wrong way.
     - high
     - SRAMs stay R0 or MY in three 168 um columns (window copy 0, node banks,
       window copy 1) with the walkers between them and pin channels of at
       least 8 um. The unit is about 145 x 172 um.
     - ``scripts/check_floorplan.py`` on the placed tree unit (CI); tree unit
       runs 5 and 6 routed without overflow and with no router marker.
   * - R2
     - ``m_axis_tready`` low for 300 cycles in mid-walk: about 11 pixels are in
       flight and 30 more are issued, and the lockstep units cannot stall, so
       their leaves are dropped.
     - high
     - A result FIFO of 16 leaves in the vote, and a credit for each pixel in
       flight at the issue.
     - ``+test=stalls``: long and random stalls, every label and count checked.
   * - R3
     - With one issue every 10 cycles, two leaves can leave a unit in
       consecutive cycles. A vote built for one leaf every 10 cycles loses one,
       and one built for a leaf every cycle (31 x 11 adders) overruns the top's
       size.
     - medium
     - The result FIFO absorbs the bursts, and the vote merges the 12 pairs in
       several cycles.
     - ``+test=workload`` and ``+test=random +seed=1``: every pixel's label checked
       against the testbench's own prediction.
   * - R4
     - Background tiles with whole staging halves ping-ponged take 512 + L
       cycles at a read latency of L; at L = 100 that is about 612, above 600.
     - medium
     - Each staging SRAM is released on its own and refilled as soon as the
       copy has passed it. The throughput runs use 100 cycles of latency.
     - ``+test=background`` prints ``background_tile_cycles`` (goal 600).
   * - R5
     - A 1280-pixel frame has a 2,560-byte stride, so a window row can start at
       byte 12,256 and run across 12,288: an 8-beat burst per row breaks the
       AXI4 4 KB rule on about 3% of rows.
     - high
     - Such a row is split into two bursts at the boundary, and the fetcher
       counts outstanding bursts, not rows.
     - ``+test=crossing``: a row start at 4,000 modulo 4,096, with the memory
       model failing any burst that crosses 4 KB.
   * - R6
     - The pixel at tile (0, 0) is at window (16, 16); a probe displaced by
       (-24, 0) lands at x = -8, which a clamp turns into x = 0, a real pixel,
       instead of far depth, so the split can go the wrong way.
     - high
     - An off-window bit from the unclamped probe forces far depth at lane
       select; the clamp only keeps the SRAM address legal.
     - ``+test=probes``: probes off every side and corner of the window,
       checked against the prediction.
   * - R7
     - The core acknowledges a write of ``START``, then ``core_rst_n`` pulses
       before the register side drops its request; out of reset the core sees
       the request still high and writes ``START`` again.
     - high
     - The core reset is synchronized into ``reg_clk``. While it is asserted the
       register side drops its request and withholds ``reg_ack``. The core acts
       on a request only after seeing it low once since its reset.
     - ``+test=core_reset``: a core reset between ``reg_ack`` rising and
       ``reg_req`` falling, and an access in the first cycle after the reset.
   * - R8
     - With purely synchronous reset synchronizers, ``m_axi_arvalid`` and
       ``m_axis_tvalid`` stay high for two edges after ``core_rst_n`` falls, and
       ``reg_ack`` runs on for 20 ns after ``reg_rst_n`` falls.
     - medium
     - Reset synchronizers assert asynchronously and release synchronously, the
       handshake outputs are gated by the synchronized reset, and the
       specification states a minimum reset width with the clock running.
     - ``+test=core_reset`` and ``+test=reg_reset``: each reset alone in
       mid-traffic, no handshake completing from the cycle it asserts.
   * - R9
     - signoff adds ``power.macro_mw`` to each SRAM's Liberty power, which is
       already about 2.28 mW when clocked every cycle; entering 1.6 and 2.5 mW
       there counts 34.6 mW of SRAM in a unit instead of 16.4 mW.
     - medium
     - Only 0.22 mW is added to each 256 x 128. The 256 x 64's Liberty figure
       is above its 1.6 mW and stands as margin. SRAM clocks are not gated.
     - Tree unit run 6: 19.46 mW of SRAM power for its eight macros at the
       workload, against 16.4 mW counted by the requirements.
   * - R10
     - In a 50 um spine the staging SRAMs (33.4 x 168 um, unrotated) cover the
       centre where the issue and the vote must meet the units' pins, or push
       the vote 90 to 250 um from the south units.
     - high
     - The spine is about 75 um wide, with the staging SRAMs in its south half
       beside the fetcher, and the issue and the vote at the centre next to
       the units' inner pins. The die is about 365 x 356 um.
     - ``scripts/check_floorplan_top.tcl`` and the top's placement: path
       lengths and slack from the top to the units.
   * - R11
     - With the clock gates' test enable held at 1 in the flow's shift SDC,
       OpenSTA clocks no register behind a gate, so the flow repairs no shift
       hold there, while sign-off times them.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The sign-off
       mode SDCs set them by case analysis.
     - Tree unit run 6: ``shift`` timed at every corner, hold +9.8 ps at FF.
   * - R12
     - A frame size held in tiles cannot describe 720 rows: software writes 23
       (736 rows) and the fetcher reads 40,960 bytes past the frame, labelling
       pixels that do not exist; rows 704 to 719 then probe those bytes.
     - high
     - The size registers hold the width and height in pixels. Tile counts are
       rounded up, and window pixels outside the frame are stored as
       background and never read.
     - ``+test=crossing``: a height that is not a multiple of 32, with the
       memory model failing any read past the frame's last row.
   * - R13
     - Holding ``test_mode`` at 1 in the shift mode's sign-off SDC blocks the
       clock at every clock gate, so no scan path behind a gate is timed in any
       mode, and a hold miss between two chain flops is seen nowhere.
     - high
     - The shift mode holds only ``scan_en`` at 1 and leaves ``test_mode``
       free, so clocks pass the clock gates.
     - Tree unit run 6: ``shift`` timed at every corner with ``constrained``
       passing, so every scan flop is clocked.
   * - R14
     - The copy starts once the first SRAM of its window is full, and nothing
       made it wait for the second. With a 100-cycle gap in read data, the copy
       reaches the second SRAM while it is still being filled, and broadcasts
       an older window.
     - high
     - The copy moves to the second SRAM of a window only once that SRAM is
       full.
     - ``+test=gaps``: random read-data gaps of up to 100 cycles over
       background and mixed tiles.
   * - R15
     - The sign-off command allows at most twelve testbench runs, and the bench
       already has twelve. A thirteenth run for the RLAST check would fail the
       ``design`` check at both levels.
     - medium
     - The RLAST fault mode of the AXI4 memory model is used by an existing
       run, ``+test=gaps``, which already checks ``AXI_ERROR``.
     - Release 1.1's function checks on the patched copy (``lock``,
       ``design``, ``bench``): 12 runs; see the release 1.1 record in
       ``runs/``.
   * - R16
     - ``m_axi_rlast`` reaches only the top module; the read channel that
       counts beats sits two levels down, and the status register in control.
       A check at the top alone cannot know the master's own count.
     - high
     - The RTL patch carries RLAST through ``tile_fetcher`` to
       ``tile_fetcher_read``, which registers it beside the response and
       compares it with its own last-beat flag, and carries the error out
       through ``tile_fetcher`` and ``keener_rfc`` to control's sticky flag.
     - ``+test=gaps`` with the RLAST faults (cases C1 to C5 below); with the
       bench patch but without the RTL patch the run fails (8 errors).
   * - R17
     - Editing ``rtl/`` in place would make ``make signoff`` re-synthesize and
       re-route the top before the ECO runs, and would change the tree unit's
       bench, which lists top files.
     - high
     - The RTL and bench changes are patches in ``eco/``, applied by ``make
       eco-source`` to a copy under ``build/eco/source``, with its own design
       description and sign-off configuration
       (``signoff/keener_rfc_eco.toml``). ``rtl/``, ``tb/`` and ``model/`` stay
       those of release 1.0.
     - The release 1.1 build: the tree unit and the 1.0 top are built and
       signed off from unchanged sources before the ECO stage starts.
   * - R18
     - The ``frozen`` check's ``placement`` item fails on every start cell
       that the ECO removes unless it is listed under ``except``.
     - medium
     - The ECO stage sweeps only cells that no longer drive anything, reports
       each by name, and ``signoff/keener_rfc_eco.toml`` lists them under
       ``except`` with their reason, beside the two added registers.
     - ``frozen`` in the sign-off of the changed top.
   * - R19
     - The new registers sit near the south edge, beside the ``reg_clk`` chain
       22. On that chain a ``core_clk`` register would shift wrongly on a
       tester with skewed clocks, while a zero-delay shift simulation passes.
     - high
     - The ECO stage stitches each new scan register into the nearest
       ``core_clk`` chain (16 to 21), ahead of the nearest start register of
       that chain, and clocks it from an ungated ``core_clk`` net.
     - The ECO stage's log (chain and clock of each new register), the
       ``shift`` mode timing of the changed top, and the scan shift check of
       all 23 chains on its netlist.
   * - R20
     - Flat timing, the IR map and the top's floorplan check read the 800 MHz
       grade's SDC, levels and SRAM orientations. A grade top 40 ps short at
       1.111 ns reads about +99 ps in flat timing at 1.25 ns and passes, and
       flat timing is the only check that times the paths from the top into
       the tree units.
     - high
     - Each script takes the SDC, level or orientations as an option, with the
       800 MHz grade's as the default, and prints the period that it read.
       Flat timing fails when the SDC's ``core_clk`` period differs from the
       configuration's ``period_ns``, and the IR map when it differs from the
       level's limits. The grade's recipes (``mk/checks900.mk``) pass the
       grade's SDCs, levels and orientations.
     - ``flat-timing-900-bad-input`` (a 1250 ps session summary judged against
       the grade's configurations fails), ``ir-map-900-bad-input``,
       ``floorplan-top-900-bad-input``; release 1.0's databases timed flat at
       the grade's SDCs read -88.8 ps at SS, the select path into
       ``word_any``, where the 800 MHz grade's SDCs read +50.2 ps.
   * - R21
     - The top's ``levels`` check and each tree unit's power come from the
       sign-off run of the macro's name. Without ``report``,
       ``keener_rfc_900`` passes ``levels`` on release 1.0's unit run at
       1.25 ns, counts each unit at 24.97 mW instead of about 28 mW, and fails
       in a clean grade build, where no release 1.0 unit run exists.
     - high
     - The tree unit's ``[[macro]]`` in ``signoff/keener_rfc_900.toml`` sets
       ``report = "build/signoff/tree_unit_900/report.json"``, and the grade's
       IR map of the top takes the unit power of ``tree_unit_900``'s run.
     - ``levels`` in the sign-off of ``keener_rfc_900``; the recipe
       ``ir-map-keener_rfc_900``.
   * - R22
     - ``[frozen]`` over ports, pins, pin order and outline says nothing of
       the reserved M7 bands or the M9 straps, and a rewritten
       ``signoff/keener_rfc.sources.toml`` would break the sign-off of
       releases 1.0 and 1.1, which include it.
     - high
     - The grade's grid stage keeps ``BUMP_SOURCES`` at that file and stops
       when the built straps differ from it, so the file is never rewritten
       and the bump plan is proved unchanged. ``make handoff-900`` compares
       the grade's M7 band and bump tables byte for byte with release 1.x's.
     - The grade top's power grid stage (it passes only with the straps of
       the committed sources file); ``make handoff-900``.
   * - R23
     - The sign-off command runs the bench at the design description's clock.
       With release 1.x's description the workload runs at 800 MHz, and
       ``power`` fails on its 1% rule against the grade's SDC.
     - high
     - ``grade900/describe.py`` writes the grade's own descriptions,
       ``keener_rfc_900.json`` and ``tree_unit_900.json``, with ``core_clk``
       at 1.111 ns, into the patched copy.
     - The function checks of both grade levels: every bench run passes at
       the grade's period (1.112 ns after rounding of the half period to
       whole picoseconds), with 10,871 cycles a foreground tile.
   * - R24
     - A release 1.0 database as the ``[frozen]`` start makes the grade's
       build also build the release 1.0 top, about 8 to 9 hours in all with
       the sign-offs.
     - medium
     - The start of each grade level is an outline-and-pins DEF, written once
       from release 1.0's database by ``scripts/write_outline_def.py``
       (``make frozen-outlines``) and committed in ``signoff/frozen/``. It
       holds the pins, the rows that give the core, and the placed macros,
       since the sign-off command refuses a start without cells. The release
       sign-off of each grade level is run once, with ``--release``.
     - ``frozen`` in the sign-off of ``tree_unit_900`` (4 of 4 items) and a
       trial of the top's DEF against release 1.1's top (4 of 4);
       ``frozen-outlines-bad-input``.
   * - R25
     - In releases 1.1 and 1.2, ``reg_ack`` is gated by the ``reg_clk`` view
       of the core reset, which asserts at once. A core reset between the
       edge at which the port takes the core's acknowledge and the next edge
       makes ``reg_ack`` a pulse that no edge samples. After the reset
       ``reg_ack`` rises for an access that the reset has undone: a write of
       ``FRAME_WIDTH`` reads 0, a read returns the value from before the
       reset, and ``reg_rdata`` changes while ``reg_ack`` is low.
     - high
     - ``reg_ack`` is driven by its flop and the register reset view alone.
       In ``ACKED``, while ``reg_req`` is high, the flop follows the core
       reset view at each ``reg_clk`` edge. The interface states the
       window in which either outcome may occur. The RTL patch
       ``eco/register_ack_rtl.patch`` is in both grades' copies.
     - ``+test=core_reset`` with ``eco/register_ack_bench.patch``: without
       the RTL patch the run fails with 45 errors; with it every run passes
       at both grades' periods.
   * - R26
     - In releases 1.0 to 1.3 the register port's state machine reads the
       ``reg_clk`` view of the core reset as data, and that view asserts
       between edges. A core reset just before the edge at which the port
       takes the acknowledge reaches some of its flops before the edge and
       others after it. The port then holds ``reg_ack`` high with the core in
       reset and never lowers it, or acknowledges a write that the reset has
       undone.
     - high
     - The port reads the view through a two-flop synchronizer
       (``u_core_reset_view``), so it changes only at ``reg_clk`` edges. The
       interface's window grows by the synchronizer's two cycles to three.
       In ``ACKED`` the flop rises again only while the ``reg_req`` pin is
       high, since the registered request would let ``reg_ack`` rise a cycle
       after ``reg_req`` falls. The RTL patch
       ``eco/core_reset_view_rtl.patch`` is in both grades' copies.
     - ``make reset-view``: ``+test=core_reset`` with a monitor bound into
       the port fails with 127 changes of the view between edges without the
       RTL patch (``make reset-view-bad-input``) and passes with it, at both
       grades' periods. ``eco/core_reset_view_bench.patch`` moves the
       bench's window to three cycles and sweeps the reset across the
       acknowledging edge and the window's boundary in 10 ps steps.

Cases of the RLAST check (release 1.1)
--------------------------------------

Each case was worked through the RTL patch and is covered as named. ``STATUS``
is read at the second ``core_clk`` edge after the faulty beat, as
:doc:`interface` (section "Registers", table "Status bits")
specifies.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Case
     - Outcome
     - Covered by
   * - C1
     - RLAST high one beat early on a model burst, in a frame with a SLVERR
       beat elsewhere
     - ``RLAST_ERROR`` and ``AXI_ERROR`` set; the beat is stored and counted,
       labels and tile counts unchanged
     - ``+test=gaps``, first faulty frame: clear in every read before the
       beat, set in the read begun two edges after it
   * - C2
     - RLAST low on the last beat of a window burst, on a DECERR beat
     - both bits set by the one beat; the next start cleared both before it
     - ``+test=gaps``, second faulty frame, and the check after its start
   * - C3
     - RLAST low on the frame's last read beat (the last beat of a model load
       in a frame of width 0)
     - ``RLAST_ERROR`` set before ``DONE`` rises
     - ``+test=gaps``, third faulty frame: the faulty beat is checked to be
       the load's last
   * - C4
     - RLAST high one beat early on a window burst, then a core reset
     - set, then cleared by the core reset
     - ``+test=gaps``, fourth faulty frame and the reset after it
   * - C5
     - every fault-free burst
     - ``RLAST_ERROR`` reads 0
     - every other run: each ``STATUS`` check expects bit 5 clear
   * - C6
     - a taken start and a faulty beat in one cycle
     - the start wins and the bit reads 0
     - not run: it cannot happen within a frame, since every beat of a frame
       arrives while ``BUSY`` is set and a start is ignored then; the RTL
       gives the clear priority over the set
