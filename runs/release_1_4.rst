Release 1.4
===========

Release 1.4 gives the register port a synchronized view of the core reset
(design review row R26) in both speed grades. This record gives the fault,
the mend and its test, the layout runs that carry it (top run 15 at
800 MHz, runs 900-7 and 900-8 at 900 MHz), their sign-off runs, and the
release build of ``01b8f2c``: one ``make signoff`` and one ``make
signoff-900`` on clean checkouts of that commit, with SIGNOFF PASS at every
level in ``--release`` runs.

The fault
---------

``rtl/reg_port.sv`` takes ``core_reset_n`` from ``u_core_reset_in_reg``, the
``reg_clk`` reset synchronizer of ``core_rst_n``, which asserts at once. The
state machine reads it as data in ``IDLE`` (with the request), in
``REQUEST`` (back to ``IDLE``, or take the acknowledge) and in ``ACKED``
(``ack_q`` follows it, from release 1.3). The paths from that net to the D
pins of ``state``, ``request``, ``ack_q`` and the 32 ``reg_rdata`` flops have
different delays, and no constraint keeps an asynchronous fall away from an
edge. A reset that falls within that spread before the edge at which
``REQUEST`` takes the acknowledge reaches some flops before the edge and
others after it. With ``ack_q`` later than ``state``, the port is in
``IDLE`` with ``reg_ack`` high and never lowers it. With ``state`` later than
``ack_q``, it acknowledges a write that the reset has undone. RTL simulation
gives every flop one value at an edge, so no run of the bench showed it.

The mend
--------

``eco/core_reset_view_rtl.patch`` adds ``u_core_reset_view``, a two-flop
synchronizer in ``reg_clk``, between ``u_core_reset_in_reg`` and the port,
so the port's view changes only at ``reg_clk`` edges. The view is two cycles
later, so the interface's window, in which a core reset before ``reg_ack``
may take either outcome, grows from one ``reg_clk`` cycle to three. An
access with no reset still takes at most 12 cycles.

The later view exposed a fault of release 1.3's ``ACKED`` state: ``ack_q``
followed the view while the registered request was high, and that register
lags the pin by a cycle. In the locked test of a core reset inside a
``START`` handshake, the view rose in the cycle after ``reg_req`` fell and
``reg_ack`` rose with no request (``error at 11017.370 ns: reg_ack rose with
no request``). ``ack_q`` now rises again only while the ``reg_req`` pin is
high. In an access with no reset it therefore falls at the first edge at
which ``reg_req`` is low, a cycle sooner than before, and the bench's
workload now starts 50 ns earlier (2964 ns against 3014 ns at 1.25 ns,
2699 ns against 2749 ns at 1.111 ns), within the 2% of the recorded
figures.

No other reader of a reset synchronizer's output keeps a decision that the
reset does not clear. The tree units and the top's logic take the core reset
synchronously and are held in it, ``logic_reset_n`` and
``u_tile_fetcher.u_read.beat_valid`` are reset by it a cycle later, and the
AXI4 and stream handshake outputs are gated by it at once, as the interface
states. The register port's own flops take ``reg_rst_n``'s view as a reset,
and ``reg_ack`` falls with it at once.

The test
--------

The sign-off command's bench may not reach inside the design (its ``design``
check failed on a monitor of ``dut.u_reg_port.core_reset_n`` in the bench),
and the mutant runs read the RTL flat. ``scripts/reset_view.py`` (``make
reset-view``) therefore runs the bench's ``+test=core_reset`` in Verilator
with ``tests/reset_view_monitor.sv`` bound into ``reg_port``. It fails when
the port's view changes anywhere but at a ``reg_clk`` edge, when it changes
fewer than 10 times, or when the run fails.

.. list-table:: ``make reset-view`` and ``make reset-view-bad-input``
   :header-rows: 1

   * - Copy
     - Result
   * - without ``core_reset_view_rtl.patch``, 1.25 ns
     - RESET VIEW FAIL, 127 changes between edges (first at 7306.088 ns,
       8.718 ns after an edge); the bench run itself passes
   * - with it, 1.25 ns and 1.111 ns
     - RESET VIEW PASS, 259 changes, none between edges; BENCH PASS

``eco/core_reset_view_bench.patch`` moves the bench to the new window. The
write and read of ``FRAME_WIDTH`` under a reset now run with leads of 3.9 to
0.1 periods, whole periods left out, and the monitor "reg_ack rose in core
reset" allows a rise while ``core_rst_n`` was high at one of the three edges
before. Two sweeps of 21 steps, 10 ps apart, move the reset across the edge
at which the port takes the acknowledge and across the edge three periods
before ``reg_ack`` is seen, each a write read back. With the old bench the
mended RTL fails 18 outcomes under the one-cycle window. With the new one
all 12 runs pass at 1.25 and 1.111 ns. At the window's far end, resets
29.90 to 30.00 ns ahead let the write complete before the reset, and from
30.01 ns on ``reg_ack`` is withheld and seen 90.01 ns after the fall, with
the write made after the reset. The patch's monitors and sweeps pass on the
copy without the synchronizer too, since in RTL simulation its outcomes also
lie in the wider window.

The function checks of the 800 MHz grade's copy (``make
function-keener_rfc_eco``) pass: ``design`` 14 of 14, ``bench`` 16 of 16,
lines 99.79% and branches 99.12% (the ``else`` of ``DRAIN``'s wait on the
acknowledge is still not reached), mutants 29 of 30 and 19 of 20.

800 MHz: top run 15, the ECO
----------------------------

The ECO stage of releases 1.1 and 1.3 (``flow/keener_rfc/eco_rlast.tcl``)
copies each changed register's whole fan-in cone from the patched copy's
synthesis into the routed 1.0 top. ``eco_cones.py`` found 39 changed points
(``port:reg_ack``, ``u_control.read_data[5]``, and the port's ``ack_q``,
``request``, three ``state`` bits and 32 ``reg_rdata`` bits) and four added
registers (the two RLAST registers and ``u_core_reset_view.stage1`` and
``data_out``), all of which ``ECO_STAGE_REGISTERS`` in ``mk/eco.mk`` now
lists. The read data cones share their enable logic, so the stage's sweep
queued some nets twice, destroyed them at the first visit, and OpenROAD
aborted (``malloc_consolidate(): invalid chunk size``) at the second. The
sweep now skips a net that it has destroyed.

A trial of the stage on release 1.3's build (same inputs, 8 threads) gave the
93 start cells that it removes; they and the two new flops join the
``[frozen]`` exceptions of ``signoff/keener_rfc_eco.toml``, and the goals are
now at most 450 cells added and 93 removed. The new flops go on chain 22
(``reg_clk``), each ahead of a ``reg_clk`` chain flop 1.1 um away.

From the stage's log on the ``84bc41e`` build::

  eco_cones: 8201 register inputs and output ports proved unchanged by ABC cec
  eco_cones: added registers and ports: 4 u_control.rlast_error_flag$_SDFFE_PP0P_ u_core_reset_view.data_out$_DFF_P_ u_core_reset_view.stage1$_DFF_P_ u_tile_fetcher.u_read.beat_last$_DFF_P_
  eco_cones: 385 cells in the cones, boundaries: 5 port, 173 register
  eco: removed 93 cells that drive nothing
  eco: chain 22 (reg_clk) takes u_core_reset_view.stage1$_DFF_P_ ahead of u_reg_port.reg_rdata\[0\]$_SDFFE_PN0P_, 1.1 um away
  eco: first route: rerouting 622 nets
  eco:   slow  setup worst slack     50.2 ps  tns      0.0 ps
  eco:   fast  hold  worst slack      5.8 ps  tns      0.0 ps
  eco: 393 cells added, 93 removed, 2348 s

.. list-table:: Top run 15 against run 14 (release 1.3)
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Cells added, removed, moved
     - 237, 11, 0
     - 393, 93, 0
   * - Nets rerouted in the stage
     - 359
     - 622
   * - Stage's timing after the ECO, SS setup / FF hold
     - +50.2 / +5.9 ps
     - +50.2 / +5.8 ps
   * - Sign-off setup at SS, hold at FF
     - +50.2 ps, +5.9 ps
     - +50.2 ps, +5.8 ps
   * - Flat timing, setup func/SS and hold func/FF
     - +50.21 ps, +4.28 ps
     - +50.21 ps, +4.24 ps
   * - Clock slew at TT
     - 26.4 ps
     - 26.4 ps
   * - Power, static drop VDD / VSS at the workload
     - 118.46 mW, 0.763 / 1.313%
     - 118.46 mW, 0.763 / 1.313%
   * - Synthesized cells of the patched copy, cell area
     - 23,136, 3,840.61 um2
     - 23,110, 3,845.34 um2
   * - SLVT share of the chip
     - 17.91%
     - 17.88%

Sign-off of run 15, on the trial build: at ``84bc41e`` SIGNOFF FAIL, 30
checks passed and ``record`` failed on ``excepted_endpoints`` (1,338 against
1,336 recorded). ``signoff run --only exceptions --record`` wrote the new
figure, and at ``71a4726`` the whole run gave SIGNOFF PASS keener_rfc_eco,
31 checks (``frozen`` 7 of 7, ``equiv``, ``goals``: 393 added, 93 removed,
0 moved). Own checks on the same top, each run by hand with the command
that its make target gives: SLVT SHARE PASS (17.88%), SCAN SHIFT PASS
(chain 22 of 80 flops, 18 of 663), the floorplan check, flat timing PASS
(+50.21 / +4.24 ps), the IR map at 1.25 times the workload (0.873% VDD,
1.544% VSS, PASS) and XCHECK PASS.

900 MHz: run 900-7
------------------

Run 900-7 is the grade's top built from the mended copy with release 1.2's
flow, in the ``84bc41e`` build (below). Its repair stage ended with two slew
violators on extracted wires, and the sign-off failed ``electrical`` there::

  fail slew/func/SS: 2 pins over; worst unit_input_buffer_3934337/A 0.3283 ns (at most 0.32), unit_input_buffer_4174361/A 0.3245 ns (at most 0.32)

Each pin is a tree unit's input buffer on a net that feeds the same input of
all four units, about 70 by 60 um, driven by a BUFx2 (``place3187`` and
``place3180``). The repair judged both nets below its 10% margin on the
wires before its last route, which every net goes through again. The
grade's repair stage (``flow/keener_rfc_900/eco_repair.tcl``) now makes each
buffer smaller than BUFx4 that drives input buffers of two or more units a
BUFx4 of its threshold voltage before the repair. Run 900-8 is that stage
on run 900-7's routed top, in a working build (a clone of ``b5fc505``
holding copies of the ``84bc41e`` build's tree unit, grade source and base
top): 63 drivers, 61 of them BUFx2 and two BUFx3, were made BUFx4.

.. list-table:: Runs 900-7 and 900-8 against run 900-6 (release 1.3)
   :header-rows: 1

   * - Figure
     - Run 900-6
     - Run 900-7
     - Run 900-8
   * - Repair stage, setup at SS / hold at FF after it
     - +36.45 / +7.10 ps
     - +40.87 / +10.26 ps
     - +57.87 / +9.81 ps
   * - Slew violators after the repair stage
     - 0
     - 2 (328.25 and 324.52 ps)
     - 0
   * - Sign-off setup at SS
     - +48.4 ps
     - +47.2 ps
     - +64.1 ps (``scan_in[15]`` to ``u_tree_3/scan_in[3]``)
   * - Sign-off hold at FF
     - +7.10 ps
     - +10.26 ps
     - +9.81 ps
   * - Flat timing, setup func/SS and hold func/FF
     - +27.51 ps, +4.14 ps
     - +31.14 ps, +5.77 ps (FAIL on the same two slews)
     - +32.80 ps, +7.06 ps
   * - Clock slew at TT
     - 34.3 ps
     - 45.6 ps
     - 45.8 ps
   * - Power at the workload
     - 132.02 mW
     - 132.12 mW
     - 132.11 mW
   * - Static drop at the workload, VDD / VSS
     - 0.850 / 1.463%
     - 0.850 / 1.463%
     - 0.850 / 1.463%
   * - Synthesized cells, cell area
     - 22,610, 3,774.31 um2
     - 23,053, 3,813.41 um2
     - 23,053, 3,814.64 um2

Run 900-8's sign-off (``signoff run signoff/keener_rfc_900.toml`` at
``71a4726``, in the working build, without ``--release``): SIGNOFF PASS
keener_rfc_900, 31 checks, ``record`` among them. ``make -k own-checks-900``
on the same build: XCHECK, SLVT share (18.06%), scan shift at both levels,
the floorplan check and flat timing pass, the IR maps at 1.25 times the workload (tree unit 0.561 / 0.256%, top
0.973 / 1.721%, VDD / VSS) and the core reset view check pass.

Builds
------

The ``84bc41e`` build is a fresh clone with an empty build folder, pinned
at 8 threads a stage. ``make -k -j2 signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` started at 21:49, and ``make -k -j2 signoff-900
NUM_CORES=8 SIGNOFF_900_ARGS=--release`` started in the same clone at 22:26,
once the tree unit's views were written. Both were stopped at 00:40, after
the ECO stage, for the reasons below.

.. list-table:: ``--release`` runs of the ``84bc41e`` build
   :header-rows: 1

   * - Level
     - Verdict
   * - ``tree_unit``
     - SIGNOFF PASS tree_unit, 29 passed
   * - ``tree_unit_900``
     - SIGNOFF PASS tree_unit_900, 30 passed
   * - ``keener_rfc`` (release 1.0's top)
     - SIGNOFF FAIL, 29 passed; ``record``: power 129.86 mW against 118.45.
       The ``power`` check took each tree unit at the 27.82 mW of the
       ``tree_unit_900`` run, which had ended last in the shared build
       folder.
   * - ``keener_rfc_900`` (run 900-7)
     - SIGNOFF FAIL, 29 passed; ``electrical`` and ``record``
       (``excepted_endpoints``)
   * - ``keener_rfc_eco`` (run 15)
     - stopped in ``drc``; it would have taken the same tree unit power

Release 1.0's top and the ECO's top of this build are byte for byte those of
release 1.3's build and of the trial (equal SHA-1 of their DEFs and
netlists), so the trial build's sign-off of run 15 stands for it.

The release build below replaces it.

Release build
~~~~~~~~~~~~~

Two clean clones of ``01b8f2c``, each with an empty build folder of its own
under ``/var/cache``, pinned at 8 threads a stage, started at 02:09 on
2026-12-25:

- ``make -k -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ended with exit
  0 at 04:52 (2 h 43 min): tree unit, release 1.0's top (run 11's recipe),
  the ECO stage (top run 15), the three levels' sign-off runs and the own
  checks of releases 1.0 and 1.4.
- ``make -k -j1 signoff-900 NUM_CORES=8 SIGNOFF_900_ARGS=--release`` ended
  with exit 0 at 04:33 (2 h 24 min): tree unit, the grade's top (run 900-7's
  recipe) with the repair stage of ``b5fc505`` (run 900-8), both levels'
  sign-off runs, the grade's own checks and its bad inputs.

.. list-table:: ``--release`` runs of the release build
   :header-rows: 1

   * - Level
     - Verdict
   * - ``tree_unit``
     - SIGNOFF PASS tree_unit, 29 passed; setup +241.9 ps, hold +11.8 ps,
       24.97 mW
   * - ``keener_rfc`` (release 1.0's top)
     - SIGNOFF PASS keener_rfc, 30 passed; setup +50.2 ps, hold +5.6 ps,
       118.45 mW
   * - ``keener_rfc_eco`` (top run 15)
     - SIGNOFF PASS keener_rfc_eco, 31 passed; setup +50.2 ps, hold +5.8 ps,
       118.46 mW; ``goals``: 393 added, 93 removed, 0 moved; ``frozen``:
       909 nets rerouted; ``excepted_endpoints`` 1,338
   * - ``tree_unit_900``
     - SIGNOFF PASS tree_unit_900, 30 passed; setup +102.9 ps, hold
       +11.8 ps, 27.82 mW
   * - ``keener_rfc_900`` (run 900-8)
     - SIGNOFF PASS keener_rfc_900, 31 passed; setup +64.1 ps, hold
       +9.81 ps, 132.11 mW, clock slew 45.8 ps at TT, drop 0.850 / 1.463%
       (VDD / VSS); ``excepted_endpoints`` 1,338

The ECO stage's log gives the same cones, 393 cells added, 93 removed and
622 nets rerouted as above, and every figure of its top's sign-off and own
checks equals run 15's on the trial build. The grade's repair stage ended
at +57.87 / +9.81 ps with no slew violator, and the grade top's final DEF
and netlist are byte for byte run 900-8's (equal SHA-1; the SPEFs differ
only in their date line).

Own checks, all PASS: XCHECK on both copies; SLVT share 17.89% (1.0),
17.88% (800 MHz), 18.06% (900 MHz); scan shift of every chain at each level
(chains 18 and 22 of the ECO top: 663 and 80 flops, 863 cycles); the
floorplan check of each top; flat timing (release 1.0's top +50.18 /
+4.00 ps, the ECO top +50.21 / +4.24 ps, the 900 MHz top +32.80 / +7.06 ps,
setup at SS and hold at FF); the IR maps at 1.25 times the workload (tree
unit 0.506 / 0.228% and 0.561 / 0.256% at 900 MHz, top 0.873 / 1.544% at
800 MHz, for release 1.0's top and the ECO top, and 0.973 / 1.721% at
900 MHz, VDD / VSS); the core reset view check (259 changes of the view,
none between ``reg_clk`` edges, at 1.25 and 1.111 ns). The bad inputs of the
900 MHz grade's checks fail as they must.

Hand-off, after the sign-off, in the same two clones: ``make handoff``
wrote release 1.0's views and the 11 files of the 800 MHz top into
``build/handoff/release_1_4/``, its bump table equal to release 1.0's;
``make handoff-900`` wrote the grade's 22 files into ``build/handoff_900/``,
with band and bump tables equal to ``signoff/frozen`` byte for byte. Both
ended with exit 0 at 05:01. ``make handoff-900`` at ``01b8f2c`` closes with
"22 files of release 1.3", a message left from release 1.3; the next commit
makes it name the grade and changes nothing else in the build.
