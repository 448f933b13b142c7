900 MHz grade, top trials to global route
==========================================

Each trial built the grade's top from its own synthesis to global route in a
scratch folder at 1.111 ns, with release 1.0's tree unit views, 4 threads,
and the 800 MHz grade's setup repair margin of 100 ps. The worst paths at
global route were read with ``scripts/worst_paths.tcl``, which routes the
stage's database globally again and reports with the flow's SS Liberty and
layer resistances.

Release 1.0's layout timed flat at the grade's constraints misses by 88.8 ps
at SS, on ``u_staging.read_select[0]`` to ``u_issue.word_any[55]``, so the
unchanged trial shows what the repair margin alone does with the old
structure.

.. list-table:: Worst setup at SS, ps
   :header-rows: 1

   * - Trial
     - After the clock tree's repair
     - Global route, worst path
     - ``word_any`` at global route
   * - t0: release 1.1's RTL and floorplan, grade SDC
     - +25.4
     - +25.1, ``u_tree_3/scan_in[3]``
     - not among the 20 worst endpoints, so above +61.1
   * - t1: pixel marks before the select, one read flag per SRAM, lower
       SRAMs mirrored, SRAM clock buffers one level up
     - +26.7
     - +20.0, ``u_tree_1/scan_in[3]``
     - +98.7 (``word_any[30]``, the 20th worst endpoint)
   * - t2: as t1, SRAM clock buffers two levels up
     - +26.2
     - +17.2
     - not read

In t0 the repair margin bought the select path back with upsized and
swapped cells, and ``fill_data`` paths from the SRAMs followed at +53 ps. In
t1 the select class is gone from the worst paths. The worst paths of both
are now the tree units' scan inputs. Each runs from a ``scan_in`` port with
the AXI4 budget of 625 ps outside, over about 170 ps of buffered wire across
the die, to the unit's pin::

  625.0 1143.8 v input external delay
   24.2 1173.6 v wire1755/Y (BUFx16f_ASAP7_75t_SL)
   92.3 1265.9 v place3787/Y (BUFx12f_ASAP7_75t_SL)
   49.6 1315.5 v unit_input_buffer_6074546/Y (BUFx6f_ASAP7_75t_SL)
        1335.7   data required time
          20.0   slack (MET)

The pins and budgets are frozen, so these paths stay; they met at global
route in every trial. Two levels up gained nothing over one, so the grade
takes t1's setting.

The trials' SRAM clock hook moved a buffer one level up also when the
nearest tree buffer was an inner one, which hung one SRAM on the root net in
t1. The hook now moves only buffers that hang on a leaf.

First build
-----------

The grade's top was then built in the project's build folder by ``make
keener_rfc_900-final NUM_CORES=8`` from commit ``d37f3c6`` with the corrected
hook (two SRAM buffers moved one level up, two left on inner buffers).
Setup was +27.6 ps and hold +14.1 ps after the clock tree's repair. Global
route stopped with GRT-0116 in the incremental route after
``repair_design`` had added 19 slew buffers, although the first global route
had no overflow (M3 18.9% used).

Global route stop
-----------------

A first repeat of those steps at 4 threads, with the congestion allowed,
wrote no congestion report and was taken for a clean route. It was not a
faithful repeat: it left out the stage's placement padding, and an
incremental route writes no congestion report in this OpenROAD. A second
repeat in a scratch folder, with the stage's own script and settings at 8
threads, stopped the same way (GRT-0115 with the congestion allowed), again
with no report and no marker in the database. The 19 buffers stand in the
spine between x = 121 and 181 um, on ``fill_data`` and staging nets. The
incremental route reroutes only the nets that detailed placement touched,
over a demand map that it keeps itself, while the full route before it had
used 11.6% of the resources with no overflow on any layer.

The grade's global route stage therefore gets a hook
(``flow/keener_rfc_900/pre_global_route.tcl``, given on the stage's command
in ``mk/grade900.mk``): each incremental route may end congested, and a full
route of the same placement follows with the stage's own arguments, not
allowed any congestion. In the second build the incremental route after
``repair_design`` ended congested as before, and the full route after it
had no overflow on any layer (11.62% used, M3 18.80%); after the stage's
repair_timing (setup +22.0 ps at SS against the margin of 100 ps, hold
repaired to its 15 ps margin) the same held (11.64%). The hook then ran a
full route also after the stage's last incremental route, which had
rerouted nothing, and that stopped with GRT-0229, an edge usage of 65535 (a
count below zero). The hook now runs the full route only when the
incremental route's output holds warning GRT-0115, and the third build
started again from the clock tree database.

Third build: routed top
-----------------------

With the corrected hook, global route ended with +22.0 ps of setup at SS
on its estimates (the repair margin of 100 ps not reached) and hold
repaired to its 15 ps margin, and the top was routed and finished. The
repair stage on the routed database read the extracted wires with the
grade's flow SDC, whose port budgets take the routed tree's mean latency
(499.3 ps against 466.4 ps in the SDC that the flow wrote at the clock
tree), and found::

  eco: before repair
  worst slack max -13.81
  worst slack min 3.60

on ``scan_in[14]`` to ``u_tree_3/scan_in[2]``. The port lies on the die's
bottom edge at x = 180.7 um and the unit pin at y = 229 um, and the path
had one repeater on the way: 78.5 ps from the port over 106 um, 51.5 ps in
that repeater and 87.4 ps over 122 um into the unit's input buffer, 217 ps
in all. The stage's setup repair made no move, since every cell on the path
was already a large buffer and it does not split a routed wire. The stage
was stopped before its detailed route.

The grade's repair stage (``flow/keener_rfc_900/eco_repair.tcl``) now
first splits each wire of a setup path under 50 ps that runs more than
60 um from its driver to the path's load, with evenly spaced
``BUFx12f_ASAP7_75t_SL`` repeaters that drive only that load, and then runs
release 1.x's repair unchanged. On the routed database, with placement
estimates for the new wires, it put 17 repeaters on 11 wires of six paths
(all scan inputs of the tree units) and the crossing of the worst path went
from 217 to 175 ps.

The repair stage with the repeaters (``make keener_rfc_900-final
NUM_CORES=8`` at ``5ebbb2b``) inserted the 17 repeaters, 7 slew buffers in 6
nets and 19 hold buffers; its setup repair found no violation, and its
incremental route ended without congestion. After the full detailed route
it read on extracted wires::

  eco: after repair
  worst slack max 5.25
  worst slack min 9.03

The worst setup paths are still the tree units' scan inputs, now fully
repeated: ``scan_in[7]`` to ``u_tree_1/scan_in[3]`` (+5.2 ps) crosses about
250 um through six buffers of about 30 ps each, 175 ps from the port to the
pin, against a budget that launches at the top's mean clock latency
(499.8 ps) plus 625 ps and captures at the unit's clock pin (164.3 ps plus
the unit's setup arc of 75.3 ps). Next come ``u_tree_1/scan_in[0]``
(+8.9 ps) and ``u_tree_3/scan_in[1]`` (+9.9 ps); the first path that is not
a scan input is ``scan_out[13]`` at +58.7 ps. The frozen port and pin
places and the locked budget of these ports leave this class a few
picoseconds of margin at the top.
