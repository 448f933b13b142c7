Top runs 12 and 13: release 1.1 ECO, the RLAST check on the routed 1.0 top
============================================================================

The ECO stage (``make keener_rfc_eco-final``, ``flow/keener_rfc/eco_rlast.tcl``)
ran twice in the release 1.1 build, a clean clone with an empty build folder
(see ``release_1_1.rst``), on the routed and repaired 1.0 top of the same
build (top run 11's flow, ``results/.../eco/6_final.odb``). Run 12 was the
stage of commit ``3f61320``; its sign-off failed (below), and run 13 is the
stage after the fix of ``1c71283``. Both runs make the same cells, places
and scan stitching up to routing; the excerpts of this section are copied
from run 12's log, ``logs/asap7/keener_rfc/rlast/eco_rlast.log`` in that
build.

What the stage did
------------------

``eco_cones.py`` compared the patched RTL's synthesis with the 1.0
synthesis. Only the listed registers changed: the RLAST pin register
``u_tile_fetcher.u_read.beat_last`` and the sticky flag
``u_control.rlast_error_flag`` are new, and ``u_control.read_data[5]`` (the
register port's read data of STATUS bit 5) has a new fan-in::

  eco: start has 32989 instances and 28929 signal nets
  eco: created 219 cone cells
  eco: added register u_tile_fetcher.u_read.beat_last$_DFF_P_ as SDFHx1_ASAP7_75t_L
  eco: added register u_control.rlast_error_flag$_SDFFE_PP0P_ as SDFHx1_ASAP7_75t_L
  eco: port m_axi_rlast has no buffer and 0 loads; added rlast_eco_input_0 beside its pin
  eco: 691 connections made, 115 to boundary nets, all boundary names found
  eco: removed 5 cells that drive nothing
  eco:   removed _28946_ (OAI22x1_ASAP7_75t_R)
  eco:   removed _28945_ (AND3x1_ASAP7_75t_R)
  eco:   removed _28942_ (OA22x2_ASAP7_75t_R)
  eco:   removed _28943_ (OA22x2_ASAP7_75t_R)
  eco:   removed _28944_ (OA22x2_ASAP7_75t_R)
  eco: placed u_tile_fetcher.u_read.beat_last$_DFF_P_       SDFHx1_ASAP7_75t_L     at (121.986, 46.440)
  eco: placed u_control.rlast_error_flag$_SDFFE_PP0P_       SDFHx1_ASAP7_75t_L     at (121.608, 46.710)

The cone cells were placed in free sites at the centroid of the pins that
each joins, with every start cell locked; most sit in the fetcher's and
control's logic at x 113 to 126 um, y 13 to 118 um.

.. figure:: keener_rfc_eco_layout.png

   The 225 cells that run 13 added to the routed top (red), over the
   unchanged cells (outlines), SRAMs of the staging block (yellow) and
   the edge of a tree unit (blue, left). All new cells lie within x 110.4 to
   164.2 um and y 13.2 to 159.0 um; the frame adds 8 um. Drawn by ``make
   keener_rfc_eco-picture`` (``flow/scripts/save_eco_image.tcl``, which
   lists the instances of the changed database that the 1.0 top does not
   hold) from the release 1.1 build.

Scan: both new registers went to ``core_clk`` chain 18, not to the
``reg_clk`` chain 22 that runs near them (review row R19)::

  eco: clock of u_tile_fetcher.u_read.beat_last$_DFF_P_ from clknet_leaf_17_core_clk_regs (u_control.frame_height\[6\]$_DFFE_PP_, 0.5 um away)
  eco: clock of u_control.rlast_error_flag$_SDFFE_PP0P_ from clknet_leaf_17_core_clk_regs (u_tile_fetcher.model_address\[5\]$_DFFE_PP_, 0.8 um away)
  eco: chain 18 (core_clk) takes u_tile_fetcher.u_read.beat_last$_DFF_P_ ahead of u_control.frame_height\[6\]$_DFFE_PP_, 0.5 um away
  eco: chain 18 (core_clk) takes u_control.rlast_error_flag$_SDFFE_PP0P_ ahead of u_tile_fetcher.model_address\[5\]$_DFFE_PP_, 0.8 um away
  eco: every new register is on a chain of its own clock

Chain 18 grows from 661 to 663 flops. Hold at the new endpoints, before
routing, at FF with the stage's 10 ps margin::

  eco: hold slack -23.8 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/D, added rlast_eco_hold_08867
  eco: hold slack -9.5 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/D, added rlast_eco_hold_18868
  eco: hold slack 1.8 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/D, added rlast_eco_hold_28869
  eco: hold slack 13.0 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/D

The pin register's D comes straight from the ``m_axi_rlast`` input buffer,
so three hold buffers were needed there, as for the other AXI4 input pin
registers of 1.0.

Only the nets whose pins changed were rerouted (335, the stage's first route;
its incremental global route, then detailed route ended with
``Number of violations = 0``). After routing, filling and extraction, the
new endpoints' hold slack at FF with the extracted wires::

  eco: hold slack 17.1 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/D
  eco: hold slack 16.4 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/SI
  eco: hold slack 54.9 ps at u_control.rlast_error_flag$_SDFFE_PP0P_/D
  eco: hold slack 30.3 ps at u_control.rlast_error_flag$_SDFFE_PP0P_/SI
  eco: hold slack 30.9 ps at u_control.read_data\[5\]$_SDFFCE_PN0P_/D
  eco: hold slack 27.4 ps at u_control.frame_height\[6\]$_DFFE_PP_/SI
  eco: hold slack 26.1 ps at u_tile_fetcher.model_address\[5\]$_DFFE_PP_/SI

Timing before and after
-----------------------

The stage's own reports, in the flow's functional SDC with the extracted
wires of the start and of the end database:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top (start)
     - After the ECO
   * - setup worst slack, slow
     - +50.2 ps
     - +50.2 ps
   * - hold worst slack, slow
     - +20.8 ps
     - +19.3 ps
   * - setup worst slack, fast
     - +294.8 ps
     - +295.6 ps
   * - hold worst slack, fast
     - +5.6 ps
     - +5.9 ps
   * - slew / capacitance violations
     - 0 / 0
     - 0 / 0

The worst setup path is 1.0's (``u_staging.read_select[0]`` to
``u_issue.word_any``), which the ECO does not touch. The worst paths through
the new logic (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``u_reg_port.hold_addr[0]`` to ``u_control.read_data[5]`` (the
       register port's crossing, max delay 1.25 ns)
     - +758.87 ps
   * - ``m_axi_rlast`` to ``u_tile_fetcher.u_read.beat_last`` (setup, 625 ps
       outside the block)
     - +341.30 ps; fast +466.12 ps
   * - ``m_axi_rlast`` to ``u_tile_fetcher.u_read.beat_last`` (hold, fast)
     - +17.07 ps

The stage added 225 cells (219 cone cells, the 2 scan registers, the input
buffer of ``m_axi_rlast`` and 3 hold buffers) and removed 5, in 2,828 s of
wall time beside the 1.0 top's sign-off run::

  eco: 225 cells added, 5 removed, 2828 s

Sign-off of run 12, and the fix
-------------------------------

``signoff run signoff/keener_rfc_eco.toml`` on run 12 passed ``frozen`` (7 of
7 items: 5 changes allowed by ``except`` under placement, 2 under clock
tree), ``equiv`` (6 of 6), ``rtl``, ``gatesim`` (24 of 24), ``slack`` (42 of
42), ``electrical``, ``ir`` and every function check, and failed two::

  FAIL  lvs          6 of 7 items passed, 745 s
        fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 107.343 um, ...
  FAIL  routing      5 of 15 items passed, 1564 s
        fail rules/Min_Area/M2: 21550 in .../routing/violations.txt: ...
        fail rules/Corner_Spacing/M3: 1555 in .../routing/violations.txt: ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

(Min_Area also on M3 to M6, 3,193 more; Corner_Spacing on M2 to M6, 2,195
in all.) The run was stopped there, before ``drc`` and ``mutants`` ended.
The cause is in the stage: after the first route it extracted parasitics to
check hold on the routed wires, and only then filled and wrote the database.
Extraction rewrote the wires of every net of the top and dropped the
router's patches: the DEF of run 12 has no ``RECT`` patch in its nets
section, where the 1.0 top's has 43,602, and the five wires missing from the
GDS are 3 nm M2 stubs (``( 118560 * ) ( 118557 * 0 )``) that the rewrite
left at the ends of five nets of 1.0's repair buffers.

Commit ``1c71283`` writes the database before any extraction, as the 1.0
repair stage does, and turns the check of hold on the routed wires into a
stop of the stage (with the database removed) instead of a second route,
which run 12 did not need: its routed hold at the new endpoints was +16.4 ps
or more.

Run 13
------

The stage of ``1c71283`` ran in the same build, from the same start, in
2,572 s (beside the 1.0 sign-off runs with ``--release``). Up to routing its
log matches run 12's line for line in the cells, places, scan stitching,
hold buffers and the 335 rerouted nets, and its detailed route ended with
``Number of violations = 0``. Its database was written before extraction:
the nets section of its DEF holds 43,671 ``RECT`` patches (1.0 top: 43,602).
Timing after the stage, on the extracted wires, is that of run 12 (setup
+50.2 ps slow, hold +5.9 ps fast, no slew or capacitance violation), and the
routed hold at the new endpoints is unchanged::

  eco: routed hold slack 17.1 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/D
  eco: routed hold slack 16.4 ps at u_tile_fetcher.u_read.beat_last$_DFF_P_/SI
  eco: routed hold slack 54.9 ps at u_control.rlast_error_flag$_SDFFE_PP0P_/D
  eco: routed hold slack 30.3 ps at u_control.rlast_error_flag$_SDFFE_PP0P_/SI
  eco: routed hold slack 30.9 ps at u_control.read_data\[5\]$_SDFFCE_PN0P_/D
  eco: routed hold slack 27.4 ps at u_control.frame_height\[6\]$_DFFE_PP_/SI
  eco: routed hold slack 26.1 ps at u_tile_fetcher.model_address\[5\]$_DFFE_PP_/SI
  eco: 225 cells added, 5 removed, 2572 s
