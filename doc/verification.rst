KEENER-RFC verification
=======================

KEENER-RFC is verified against :doc:`plan` and :doc:`interface` at three
levels. A Python reference model in ``model/`` implements the plan bit for bit
and writes the committed cases in ``tests/cases/``. A self-checking SystemVerilog
testbench in ``tb/``, written from the specification by an engineer other than
the RTL's author, drives the top through its ports and predicts every stream
beat itself. Short scripts in ``scripts/`` cover what the ``signoff`` command
does not measure.

Reference model
---------------

``model/keener_rfc_model.py`` computes the reciprocal, the displacements, the
probes, the ten-level walk, the vote and the stream of a frame, and the AXI
bursts that the fetcher may issue. You can run its hand-computed checks with
``python3 model/keener_rfc_model.py --self-test``.
``python3 model/generate_cases.py --check`` compares the committed cases with a
fresh run of the model.

Testbench
---------

The testbench top is ``keener_rfc_tb`` (``tb/keener_rfc_tb.sv``). The design
stands once, as ``dut``, and the tree units are tested where they stand. The
bench holds its own copy of the plan's rules in ``tb/keener_rfc_tb_pkg.sv``:
it captures the model that a start loads, predicts each tile's pixel beats and
count beats from the memory image, and compares every beat that the stream
transfers, in order.

.. list-table:: Bench components
   :header-rows: 1

   * - Component
     - Role and checks
   * - ``axi_memory_model``
     - AXI4 read slave with a set latency and spread, ``m_axi_arready`` wait
       states, read-data gaps and one error response on request. It fails a
       burst that is not 16-byte aligned, has ``arsize`` other than 4 or
       ``arburst`` other than INCR, is longer than 16 beats, crosses a 4 KB
       boundary, brings more than 16 bursts outstanding, or reads anything but
       the model being loaded and the beats of the frame rows that hold a
       frame pixel. It also fails an address that changes while
       ``m_axi_arvalid`` waits, and ``m_axi_rready`` low out of reset.
   * - ``stream_checker``
     - Drives ``m_axis_tready`` (a ready percentage and long stalls) and checks
       each transferred beat against the prediction. A beat that changes or
       drops ``m_axis_tvalid`` before it is taken fails, and so does a
       transfer during a core reset.
   * - ``register_driver``
     - Four-phase register accesses on ``reg_clk``. It fails a ``reg_ack`` that
       rises with no request and a ``reg_rdata`` that a write changes.
   * - ``keener_rfc_tb``
     - Clocks, resets, the tests, and the checks of the handshake outputs in
       each reset. From release 1.4 its check that ``reg_ack`` never rises in
       a core reset passes a rise while ``core_rst_n`` was high at one of the
       three edges before, as the interface's window allows. At the end of every frame it checks ``STATUS`` and
       ``TILE_COUNT``, and it waits 200 cycles after the last test to see that
       no beat is left.

The memory image covers two regions, the low 3 MB and the 1 MB from
``0x03F8_0000``, so that a frame and a model can be placed across the 64 MB
boundary. Each test allows reads only of the frame and the model that it has
placed, and bytes between and after frame rows are filled with foreground
pixels, so a read or a label taken from outside the frame is seen.

Runs
~~~~

``design.json`` lists the twelve runs. Each prints its progress and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the error count. Every run uses the memory
and stream checks above. The review findings in the last column are those of
:doc:`design_review`. R1, R9, R10, R11 and R13 concern floorplan, power and
timing and are covered by sign-off and the floorplan scripts, not by the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Plusargs
     - What the run checks
     - Findings
   * - ``+test=workload``
     - Four all-foreground tiles at a fixed read latency of 100 cycles, with
       the stream never stalled. It checks that the next window is fetched
       during the first tile and prints ``FIGURE tile_cycles`` (budget
       11,000) and the power window ``workload_start_ns`` to
       ``workload_end_ns``. In both grades' copies
       (``eco/tile_budget_bench.patch``) the run fails when the tile takes
       more than the budget.
     - R3
   * - ``+test=background``
     - Eight background tiles at a latency of 100 cycles, printing
       ``FIGURE background_tile_cycles`` (budget 600), and in both grades'
       copies (``eco/tile_budget_bench.patch``) failing over the budget. Then
       16 tiles whose own foreground lies in one or two words, the first word
       in a different place in each tile, rows 28 to 31 included.
     - R4
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random frames with partial tiles on both edges and random trees with
       early leaves, at random latency, wait states, data gaps and a stream
       ready 70% of cycles. Three small frames follow, the last two keeping the
       model.
     - R3, R12
   * - ``+test=probes``
     - Probes beyond every side and corner of the window and onto background,
       each counted, with the model placed across the 64 MB boundary.
     - R6
   * - ``+test=crossing``
     - A 97 x 66 frame whose rows cross 4 KB boundaries and the 64 MB
       boundary, with guarded memory after the last row. The width is 32k + 33
       and the height 32k + 34, so the last tile column and row hold one and
       two pixels.
     - R5, R12
   * - ``+test=stalls``
     - Stream stalls of 300 to 700 cycles in mid walk and a ready of 75%.
     - R2
   * - ``+test=gaps``
     - Read-data gaps of up to 100 cycles, wait states and latency of 60 to 140
       cycles over background and mixed tiles of a 98 x 65 frame. A SLVERR beat
       sets ``AXI_ERROR``, the next start clears it, and a DECERR beat sets it
       again. In release 1.1 (the bench patch in ``eco/``) the memory model
       also raises RLAST early or drops it on chosen model and window bursts
       in four frames, and the run checks when ``RLAST_ERROR`` rises, that a
       start and a core reset clear it, and that labels and counts are
       unchanged.
     - R14; R15, R16 and cases C1 to C4 (release 1.1)
   * - ``+test=core_reset``
     - A core reset in mid walk with a ``STATUS`` read begun inside it, and one
       between ``reg_ack`` rising and ``reg_req`` falling on a write of
       ``START``. Then twelve resets of the minimum width, at offsets of 0 to
       11 cycles from a pixel beat of an all-foreground tile, so that one lands
       in each phase of a pixel's merge. The first beats of each following
       frame show a merge left running. An access in the first cycle after a
       reset and a whole frame follow. From release 1.3 (the bench patch
       ``eco/register_ack_bench.patch``) a write and a read of
       ``FRAME_WIDTH`` close the run, each under a core reset that falls 1.9
       to 1.1 and 0.9 to 0.1 ``reg_clk`` periods before the edge at which
       ``reg_ack`` is seen in an undisturbed access. Monitors fail a change
       of ``reg_rdata`` while ``reg_ack`` is low and a ``reg_ack`` pulse that
       no ``reg_clk`` edge samples. From release 1.4
       (``eco/core_reset_view_bench.patch``) the leads run from 3.9 to 0.1
       periods, and each outcome is judged by the interface's three-cycle
       window. Two sweeps of 21 steps, 10 ps apart, move the reset across the
       edge at which the port takes the acknowledge and across the window's
       far end, each a ``FRAME_WIDTH`` write and a read back.
     - R7, R8; R25 (release 1.3); R26 (release 1.4)
   * - ``+test=reg_reset``
     - A register reset before ``reg_ack`` of a write and one while ``reg_ack``
       is high, in mid frame. The frame finishes undisturbed. In both grades'
       copies (``eco/register_reset_bench.patch``) a third reset follows the
       edge that registers ``reg_req`` of a write, with ``reg_req`` low when
       the domain leaves reset; ``reg_ack`` must then stay low for 16
       ``reg_clk`` cycles, longer than an access takes. In the first two the
       next request rises before the port leaves reset, so they cannot show
       an abandoned access served again.
     - R8
   * - ``+test=registers``
     - Reset values, read-back through the field masks, writes to read-only and
       unmapped addresses, a frame of width 0 with a model load, ``START``
       while ``BUSY``, configuration writes during a frame, ``LOAD_MODEL``, and
       ``MODEL_VALID`` cleared by a core reset.
     -
   * - ``+test=cases``
     - The four committed cases of the reference model. The bench's prediction
       must match each case's stream, and the design must produce it.
     - R5, R6, R12

Running the bench
~~~~~~~~~~~~~~~~~

You run the design checks and all twelve runs with::

    signoff run signoff/keener_rfc.toml --only design,bench

The log of each run and the command that repeats it are written as
``run.NAME.log`` and ``run.NAME.log.cmd`` under ``build/signoff/keener_rfc/bench/``
(``--out`` moves the folder). All twelve runs together take about 4.5 s of
simulation after a build of about 40 s. Coverage and mutants take about 7
minutes at the top and 5 minutes at the tree unit::

    signoff run signoff/keener_rfc.toml --only coverage,mutants -j 4
    signoff run signoff/tree_unit.toml --only coverage,mutants -j 4

The tree unit level uses the same bench with its mutants drawn in the tree
unit's RTL. Each mutant's last run can be repeated from
``mutants/runs/NUMBER.log.cmd``.

Own checks
----------

These scripts cover what the ``signoff`` command does not measure. ``make
signoff`` runs each of them as a target of its own after both levels' sign-off
runs, and each has a bad input that it must fail on. The options that the
900 MHz grade added have bad inputs of their own, each run by the ``make``
target named in the first column. A case that needs a build reads release
1.0's routed databases, which the target named in its last column builds.
``make ci`` runs the two grade cases that need no build
(``flat-timing-900-bad-input`` and ``flat-timing-900-crossing-bad-input``),
with the grade's function checks at both levels and the early sign-off of
its tree unit after placement (``make ci-900``).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Script
     - Check
     - Bad input
   * - ``scripts/xcheck.py``
     - Four-state reset simulation of the RTL in Icarus Verilog
       (``tests/xcheck_tb.sv``): no control output is unknown after reset.
     - a copy of one module with a reset line removed
   * - ``scripts/reset_view.py``
     - Runs ``+test=core_reset`` in Verilator with a monitor
       (``tests/reset_view_monitor.sv``) bound into ``reg_port``: the port's
       view of the core reset must change only at ``reg_clk`` edges, at least
       10 times, and the run must pass. The sign-off's bench may not reach
       inside the design, and in RTL simulation every flop takes one value at
       an edge, so no bench check at the ports can see a split read.
       ``make reset-view`` runs it on the 800 MHz grade's copy in ``make ci``
       and ``reset-view-900`` on the grade's copy at 1.111 ns.
     - the copy without ``eco/core_reset_view_rtl.patch``
       (``make reset-view-bad-input``)
   * - ``scripts/bench_fault.py``
     - Reads the sign-off command's bench report of a copy of the 800 MHz
       grade's sources with one RTL line broken, and passes only if the named
       run failed. ``make bench-faults`` runs it in ``make ci`` (not in ``make
       signoff``) on the faults
       in ``tests/cases/fault_*.patch``, each with ``signoff run
       tests/cases/bench_fault.toml --only bench``:
       ``fault_pixel_ready.patch`` (a two-walker tree unit's ``pixel_ready``
       falls while a pixel waits; ``+test=workload`` must fail) and
       ``fault_request_reset.patch`` (the register reset no longer clears the
       port's registered ``reg_req``; ``+test=reg_reset`` must fail). The
       900 MHz grade's copy, whose bench and these two files are the same, is
       not run with the faults.
     - the unbroken copy's report from ``make function-keener_rfc_eco``
       (``make bench-faults-bad-input``)
   * - ``scripts/scan_shift.py``
     - Shifts a random pattern through every scan chain of a netlist in
       Verilator, measures each chain's length, and at the top checks that
       chain 4k + j runs through chain j of ``u_tree_k`` and nothing else.
     - ``tests/cases/scan_small_broken.v``, and
       ``tests/cases/scan_top_broken.py`` (one chain cut at the top)
   * - ``scripts/slvt_share.py``
     - SLVT share of the netlists of every level, at most 35%.
     - ``tests/cases/slvt_over.v``
   * - ``scripts/flat_timing.py``
     - Times both netlists flat in OpenSTA with each unit's SPEF read under
       its instance path, both modes at SS, TT and FF. Setup must be met at
       SS and hold at FF, with every loaded net annotated and every register
       clocked. Max slew, capacitance and fanout must be met at every mode
       and corner, against Liberty's limits (320 ps of slew), which are the
       ones that sign-off's electrical check applies.
     - ``tests/cases/flat_timing_missing_net.py`` (one net removed from the
       unit's SPEF), and ``tests/cases/flat_timing_*.rpt`` (a slew violator,
       a report with a section missing) through ``--parse-report``
   * - ``scripts/ir_map.py``
     - Static drop of each rail at 1.25 times the workload's power from the
       last sign-off run, with a map of each rail. The activity is uniform and
       scaled to that total. The limit at each level is its share of the
       specification's 3%: 1.0% in the tree unit and 2.0% at the top.
     - ``tests/cases/ir_map_no_vss.sources.toml`` (no VSS bump)
   * - ``scripts/check_floorplan.py``, ``scripts/check_floorplan_top.tcl``,
       ``scripts/check_placed.tcl``
     - Utilization, keep-outs, channels, pin sides, macro orientation, routing
       layers, the M7 bands and the constraints of a placed or routed level.
       In the tree unit every data input drives one buffer within 10 um of
       its pin through a net kept from repair, and at the top every tree
       unit input is driven by a BUFx4 or stronger within 10 um of the pin.
     - ``tests/cases/floorplan_top_routed_intruders.tcl``, the cases named
       in the scripts, and the databases of top run 8 for the input buffers
       and drivers
   * - ``flow/keener_rfc/bump_plan.py``
     - Puts the sign-off source points on the M9 straps that the power grid
       stage built, and stops when a pad has no strap of its rail under it.
     - ``tests/cases/m9_straps_gap.csv`` (the straps of the first bump
       column's VDD pads left out)
   * - ``scripts/open_m7_bands.py``
     - Opens the reserved M7 bands in the hand-off LEF and fails on a band
       covered by an obstruction or on an opening outside the bands.
     - ``tests/cases/m7_obs_closed.lef``
   * - ``scripts/flat_timing.py --parse-summary``
       (``make flat-timing-900-bad-input``)
     - The core_clk period that a session's constraints give must equal the
       ``period_ns`` of every sign-off configuration passed, 1111 ps in the
       grade's.
     - ``tests/cases/flat_timing_func_ss_1250.summary``, a summary at release
       1.0's 1250 ps, must fail with exit code 1 on the period, and the 1111
       ps summary must pass. Needs no build.
   * - ``scripts/flat_timing.py --parse-crossings``
       (``make flat-timing-900-crossing-bad-input``)
     - OpenSTA's warning 1010 says that two clocks (core_clk at 1111 ps and
       reg_clk at 10 ns) have no common period, so their paths would be timed
       against meaningless edges. It is printed as a note only when every
       setup and hold path between the two clocks is a max or min delay
       exception in OpenSTA's path delay group or is cut by a false path.
       Any other warning but Liberty's 1212 still fails the run. The top's
       constraints relate the two clocks before their exceptions are read, so
       the warning appears in every functional session of the grade.
     - ``tests/cases/clock_crossing.v``, one register path each way between
       the clocks, timed by ``tests/cases/clock_crossing.tcl``. With
       ``clock_crossing_uncovered.sdc`` it must fail with exit code 1 and name
       the setup path from ``reg_launch/QN`` to ``core_capture/D``, and with
       ``clock_crossing_covered.sdc`` it must pass with the note. Needs no
       build, only OpenSTA and the PDK's Liberty.
   * - ``scripts/ir_map.py --level tree_unit_900``
       (``make ir-map-900-bad-input``)
     - The core_clk period of the constraints read must equal the one in the
       level's limits, 1111 ps at the grade.
     - The tree unit's routed database with release 1.0's functional
       constraints (1250 ps) must stop with exit code 2 on the period before
       any power is computed. Needs the tree unit (``make
       tree_unit-abstract``).
   * - ``scripts/check_floorplan_top.tcl`` with ``FLOORPLAN_SRAM_ORIENTS``
       (``make floorplan-top-900-bad-input``)
     - The orientation of each staging SRAM place as the grade gives it. The
       lower SRAM of each column is mirrored top to bottom (MX on the west,
       R180 on the east).
     - Release 1.0's top, with every staging SRAM at R0 or MY, must fail with
       exit code 1 on exactly the two lower SRAMs. A copy with those two
       mirrored in place (``tests/cases/floorplan_top_mirrored_srams.tcl``)
       must pass, and must fail the default orientations on the same two.
       Needs release 1.0's top (``make keener_rfc-eco``).
   * - ``flow/keener_rfc_900/frozen_pins.tcl`` and ``keep_pins.tcl``
       (``make pins-900-bad-input``)
     - Every signal pin of the grade's top is placed and fixed from
       ``signoff/frozen/keener_rfc_outline.def`` in the floorplan stage, and
       is still fixed when the place stage would place pins.
     - ``tests/cases/frozen_pins_bad_input.tcl``: a copy of the DEF without
       ``scan_in[14]`` must stop ``frozen_pins.tcl`` naming that pin, the
       full DEF must place all 371, and the same pin made PLACED again must
       stop ``keep_pins.tcl``. Needs the grade's top through its floorplan
       (``make keener_rfc_900-floorplan``); ``make signoff-900`` runs it.
   * - ``scripts/write_outline_def.py``
       (``make frozen-outlines-bad-input``)
     - Writes the outline, pins and hard macros of release 1.0's tree unit and
       top as the DEFs that the ``[frozen]`` tables of the grade's sign-off
       configurations start from. Each DEF is read back against its database
       and kept only if they match.
     - A copy of the tree unit's database whose ``core_clk`` pin has lost its
       shapes (``tests/cases/outline_unplaced_pin.tcl``) must fail with exit
       code 1 on that pin and leave no DEF behind. Needs the tree unit
       (``make tree_unit-abstract``).
   * - ``scripts/stage_times.py``
     - Not a check: lists the wall time of each flow stage and each sign-off
       check from the logs of a build.
     - none

Surviving mutants
-----------------

The table lists what survived in the top's sign-off run of top run 8 and the
tree unit's of tree unit run 7, with the bench described above. The bench caught 29 of the 30 mutants drawn over
all modules at both levels, and 19 of 20 (top) and 17 of 20 (tree unit) in
control logic, where one more tree unit mutant was set aside as a RAM's idle
pins. None of the survivors can be seen at the block's ports under inputs that
the specification allows.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level, number
     - Mutant
     - Why no run catches it
   * - top, 14
     - ``rtl/sram_256x128.sv:13``: enable of the high-row window SRAM of walker
       0 in ``u_tree_2`` stuck at 1.
     - The fill of window rows 0 to 31 then also writes the same SRAM rows of
       the high-row macro. Every copy writes all 512 words, rows 0 to 31 first,
       so rows 32 to 63 overwrite them before any pixel is walked. The extra
       reads reach only steps whose compare result is not used (held leaves and
       empty slots), so the mutant costs power only.
   * - top, 107
     - ``rtl/issue.sv:281``: ``scanning`` stuck at 1 in ``issue_now``.
     - A pixel can wait for issue only while a tile is scanned, because it
       comes from a word found while scanning and a tile ends only when no
       pixel waits. The term is redundant, and the mutant behaves as the design
       does.
   * - tree unit, 5
     - ``rtl/sram_256x64.sv:13``: enable of node bank 2 stuck at 1.
     - During a model load bank 2 also takes node 2a of each even pair a, at
       the row that the next pair then overwrites with node 2a + 2. Model beats
       return in order on one AXI ID, and a core reset in mid load clears
       ``MODEL_VALID``, so the model is loaded again before it is used. The
       extra reads are never selected, because the bank select is registered
       from the node request. The mutant costs power only.
   * - tree unit, 96
     - ``rtl/tree_unit.sv:117``: ``pixel_ready`` stuck at 1.
     - It differs from the design only in reset and the first cycle after it.
       The top registers ``pixel_ready`` under its own reset and issues no
       pixel before a window copy of 512 cycles has ended.
   * - tree unit, 98
     - ``rtl/tree_unit.sv:222``: ``leaf_data`` and ``leaf_tag`` loaded in every
       cycle, not only with a leaf.
     - They then change only while ``leaf_valid`` is low, and the top (the vote
       and its lockstep check) reads them only with ``leaf_valid``.
   * - tree unit, 104
     - ``rtl/tree_unit.sv:90``: ``pending_recip`` loaded in every cycle, not
       only with ``pixel_valid``.
     - The top changes ``pixel_recip`` only on the edge that raises
       ``pixel_valid``, and a unit takes each pixel before the next one can
       arrive, so the pending reciprocal is the same.
