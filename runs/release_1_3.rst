Release 1.3 build
=================

Release 1.3 mends the register port's acknowledge (design review row R25) in
both speed grades. This record gives the fault, the mend and its test, the two
layout runs that carry it (top run 14 at 800 MHz, run 900-6 at 900 MHz) and
the release build that signed them off.

The fault
---------

In releases 1.1 and 1.2, ``rtl/reg_port.sv`` drove ``reg_ack`` as
``ack_q & reset_n & core_reset_n``, where ``core_reset_n`` is the ``reg_clk``
reset synchronizer of ``core_rst_n`` and asserts at once. At edge E the
``REQUEST`` state takes the synchronized acknowledge, sets ``ack_q``, loads
``reg_rdata`` and moves to ``ACKED``. A core reset between E and E+1 then
clears ``reg_ack`` within the cycle, so no ``reg_clk`` edge samples it, and
after the reset ``ACKED`` raises it again for an access that the reset has
undone. A write of ``FRAME_WIDTH`` was lost (it read 0), a read returned the
value from before the reset, and ``reg_rdata`` changed while ``reg_ack`` was
low.

The mend and its test
---------------------

``eco/register_ack_rtl.patch`` drives ``reg_ack`` from ``ack_q`` and the
register reset view alone, so it still falls at once on ``reg_rst_n``. In
``ACKED``, while the registered request is high, ``ack_q`` follows the core
reset view at each ``reg_clk`` edge, so ``reg_ack`` falls at the edge after a
core reset and rises again after it, as the interface's third row on
requests meeting resets says. A reset before E sends ``REQUEST`` back to
``IDLE`` as before, and the access is made again after the reset. The
interface now states the one-cycle window before the edge at which
``reg_ack`` is first seen, in which either outcome may occur.

``eco/register_ack_bench.patch`` adds the test to the ``+test=core_reset``
run (the bench already has the twelve runs that the sign-off command allows).
A write and a read of ``FRAME_WIDTH`` meet a core reset that falls 1.9 to 1.1
and 0.9 to 0.1 ``reg_clk`` periods before the edge at which ``reg_ack`` is
seen in an undisturbed access of the same kind (36 accesses). It also narrows
the bench's existing monitor "reg_ack rose in core reset" to the interface's
rule: a rise at an edge before the reset fell now passes. In its old form the
monitor failed twelve times on the mended RTL, at leads of 0.6 to 0.1
periods, where the interface allows the access to complete.

Both patches are applied after the RLAST patches, in this order, to both
grades' copies (``ECO_PATCHES`` in ``mk/eco.mk``).

.. list-table:: ``+test=core_reset`` on the patched copy (Verilator, 1.25 ns)
   :header-rows: 1

   * - RTL
     - Result
   * - without ``register_ack_rtl.patch``
     - BENCH FAIL, 45 errors: 18 ``reg_ack`` pulses that no edge samples, 9
       changes of ``reg_rdata`` with ``reg_ack`` low, 18 wrong outcomes
   * - with it
     - BENCH PASS; leads of 1.1 to 1.9 periods see ``reg_ack`` 66 to 76 ns
       after the reset with the access made after it, leads of 0.1 to 0.9
       see it 1 to 9 ns after the reset with the access complete

Lines from the failing run::

  write of 00005a09, core_rst_n falling 0.9 periods before edge 6: reg_ack seen 29.00 ns after it, reads back 00000000
  error at 112237.370 ns: write of 00005a09 with reg_ack seen 29.00 ns after core_rst_n fell: reads back 00000000, expected 00005a09
  error at 118337.370 ns: reg_rdata changed from 4b524643 to 00005a09 with reg_ack low
  BENCH FAIL: 45 errors

With the mend, the function checks of the 800 MHz grade's copy
(``make function-keener_rfc_eco``) pass: 12 runs, lines 99.79% (was
99.47%), branches 99.12% (was 98.90%), mutants 29 of 30 and 19 of 20. The
new test reaches the ``!core_reset_n`` branch of ``REQUEST``, which no run
reached before. At 1.111 ns every run of the 900 MHz grade's copy passes as
well.

800 MHz: top run 14, the ECO
----------------------------

Release 1.1's ECO stage (``flow/keener_rfc/eco_rlast.tcl``) copies the
changed registers' fan-in cones from the patched copy's synthesis into the
routed 1.0 top. It compared register inputs only, and the mend also changes
the logic of an output port. ``flow/keener_rfc/eco_cones.py`` now takes
output ports as points of the comparison (proved unchanged by ABC ``cec``,
or listed as ``port:NAME``), and the stage lets a listed port's cone take
over the net that the start's logic drives into the port behind its
buffers, leaving the old driver to the sweep. The stage copies
``u_reg_port.ack_q`` and ``port:reg_ack`` beside the three RLAST registers.
Without ``port:reg_ack`` listed it stops: ``eco_cones: error: registers
port:reg_ack changed but are not listed``.

From the stage's log on the release build::

  eco_cones: 8273 register inputs and output ports proved unchanged by ABC cec
  eco_cones: changed registers and ports: 3 port:reg_ack u_control.read_data[5]$_SDFFCE_PN0P_ u_reg_port.ack_q$_SDFFE_PN0P_
  eco: output reg_ack takes over net320 from _25110_
  eco: removed 11 cells that drive nothing
  eco: routed hold slack 50.3 ps at u_reg_port.ack_q$_SDFFE_PN0P_/D
  eco: 237 cells added, 11 removed, 1370 s

The six start cells that the mend leaves without a load (``_25110_``, the
AND gate of ``reg_ack``, and ``_24918_`` to ``_24922_`` of ``ack_q``'s old
next-state logic) join the ``[frozen]`` exceptions of
``signoff/keener_rfc_eco.toml``, and the ECO's own goal of removed cells goes
from 10 to 12. The new registers' scan stitching, the hold buffers of the
RLAST pin register and the 225 RLAST cells are those of release 1.1's ECO.

.. list-table:: Top run 14 against run 13 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Cells added, removed
     - 225, 5
     - 237, 11
   * - Nets rerouted
     - 335 in the stage
     - 359 in the stage
   * - Stage's timing after the ECO, SS setup / FF hold
     - +50.2 / +5.9 ps
     - +50.2 / +5.9 ps
   * - Sign-off: nets rerouted, setup at SS, hold at FF
     - 501, +50.2 ps, +5.9 ps
     - 519, +50.2 ps, +5.9 ps
   * - Flat timing, setup func/SS and hold func/FF
     - +50.20 ps, +4.26 ps
     - +50.21 ps (``u_issue.word_any[55]``), +4.28 ps
   * - Power, static drop VDD / VSS at the workload
     - 118.46 mW, 0.763 / 1.313%
     - 118.46 mW, 0.763 / 1.313%
   * - Synthesized cells of the patched copy, cell area
     - 23,336, 3,840.17 um2
     - 23,136, 3,840.61 um2
   * - SLVT share of the chip
     - 17.90%
     - 17.91%

900 MHz: run 900-6
------------------

The grade's top was built again from its patched copy, which now holds the
mend, with release 1.2's flow and repair stage unchanged. A bench patch no
longer restarts the grade top's synthesis (only the RTL and its patches are
inputs of that stage).

.. list-table:: Run 900-6 against run 900-5 (release 1.2)
   :header-rows: 1

   * - Figure
     - Run 900-5
     - Run 900-6
   * - Repair stage, setup at SS / hold at FF before it
     - -12.49 / +7.07 ps
     - +20.00 / -1.64 ps
   * - Repair stage, after it (31 repeaters in both)
     - +39.63 / +9.77 ps
     - +36.45 / +7.10 ps
   * - Sign-off setup at SS
     - +58.2 ps
     - +48.4 ps (``scan_in[15]`` to ``u_tree_3/scan_in[3]``)
   * - Sign-off hold at FF
     - +9.77 ps
     - +7.10 ps (``u_tile_fetcher.tile_row[19]`` to ``tile_row[21]/SI``)
   * - Flat timing, setup func/SS
     - +20.80 ps at ``scan_out[13]``
     - +27.51 ps at ``scan_out[13]``
   * - Flat timing, hold func/FF
     - +7.00 ps
     - +4.14 ps (``m_axi_rdata[119]`` to ``u_tile_fetcher.u_read.beat_data[119]``)
   * - Clock slew at TT
     - 45.9 ps
     - 34.3 ps
   * - Power at the workload
     - 132.17 mW
     - 132.02 mW
   * - Static drop at the workload, VDD / VSS
     - 0.850 / 1.463%
     - 0.850 / 1.463%
   * - Synthesized cells, cell area
     - 22,839, 3,818.95 um2
     - 22,610, 3,774.31 um2

The sign-off's figures lie within the record's 2% of release 1.2's rows, so
the ``record`` check passed on the first run and ``runs/signoff.csv`` keeps
release 1.2's rows.

Release build
-------------

The build is a fresh clone of ``/work/main`` with an empty build folder (a
link to a folder under ``/var/cache``), pinned at 8 threads a stage.

1. 15:01, at ``9ba3dfe``: ``make -k -j2 tree_unit-abstract keener_rfc-eco
   NUM_CORES=8``. These stages' inputs are the same in every later commit
   of this release, so the make that follows found them up to date. Wall
   times (``scripts/stage_times.py``): tree unit 17.9 min and its repair
   stage 13.8 min, release 1.0's top 40.1 min and its repair 28.6 min.
2. 15:34, with the tree unit's views written, the clone moved to
   ``8a8b539`` (the mend and its test) and ``make -k keener_rfc_900-final
   NUM_CORES=8`` built run 900-6 beside the 1.0 top: 39.9 min and 27.4 min
   for the repair stage.
3. 16:47, at ``03c49ac``: ``make -k keener_rfc_eco-final NUM_CORES=8``
   (run 14, 27.6 min with its synthesis) and ``make -k -j2 signoff-900
   SIGNOFF_900_ARGS=--release NUM_CORES=8``.
4. With run 14's removed cells in ``signoff/keener_rfc_eco.toml``
   (``2c09543``), the sign-offs of the 800 MHz grade, each as ``make
   signoff`` runs it, with ``SIGNOFF_ARGS=--release``, then ``make -k -j2
   own-checks`` and ``own-checks-eco``, ``make handoff-900`` and ``make
   handoff``.

.. list-table:: Release runs of the sign-off command on this build
   :header-rows: 1

   * - Level
     - Verdict
   * - ``tree_unit``
     - SIGNOFF PASS tree_unit, 29 passed
   * - ``keener_rfc`` (release 1.0's top)
     - SIGNOFF PASS keener_rfc, 30 passed
   * - ``keener_rfc_eco`` (800 MHz, run 14)
     - SIGNOFF PASS keener_rfc_eco, 31 passed (``frozen`` 7 of 7, ``equiv``,
       ``goals``: 237 added, 11 removed, 0 moved)
   * - ``tree_unit_900``
     - SIGNOFF PASS tree_unit_900, 30 passed
   * - ``keener_rfc_900`` (run 900-6)
     - SIGNOFF PASS keener_rfc_900, 31 passed

Own checks on this build, all PASS: XCHECK on both copies; SLVT share
17.89% (1.0), 17.91% (800 MHz), 17.92% (900 MHz); scan shift of every chain
at each level; the floorplan check of each top; flat timing (release 1.0's
top +50.18 ps, the 800 MHz changed top +50.21 / +4.28 ps, the 900 MHz top
+27.51 / +4.14 ps); the IR maps at 1.25 times the workload (tree unit
0.506 / 0.228% and 0.561 / 0.256% at 900 MHz, top 0.873 / 1.544% at 800 MHz
and 0.973 / 1.721% at 900 MHz, VDD / VSS). The bad inputs of the 900 MHz
grade's checks fail as they must. ``make handoff-900`` wrote 22 views with
the band and bump tables equal to ``signoff/frozen``, and ``make handoff``
wrote release 1.0's 22 views and the 800 MHz changed top's 11 into
``build/handoff/release_1_3``, its bump table equal to 1.0's (exit 0 for
both).

Not done in one go: the build moved through four commits as the work landed,
and its stages ran as separate make commands in the order that ``make
signoff`` and ``make signoff-900`` give them. The content stamps decided
what ran again; no stage ran twice.
