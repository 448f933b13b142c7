Release 1.0 build: tree unit run 10, top run 11
==============================================

The release build is ``make -k -j2 signoff NUM_CORES=8`` on a fresh clone of
commit ``6072c78`` with an empty build folder, started at 03:27 and ended at
05:05 (97 minutes of wall time), followed by ``make handoff NUM_CORES=4`` and
the sign-off command's ``--record`` and ``--release`` runs on the same build.
Later commits change only documents, the hand-off and check scripts, the make
recipe of ``make signoff`` and the recorded figures, none of which is an
input of the flow.

What make signoff did
---------------------

It built both levels from the sources to GDS, each with its repair stage on
the routed database. The tree unit's sign-off failed on one check only::

  fail cell_area_um2: 1585, recorded as 1507.8 (within 30.2)
  fail setup_slack_ns: 0.24186, recorded as 0.29398 (within 0.025)
  SIGNOFF FAIL tree_unit (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

since the pin buffers of tree unit run 8 and the repair margin of run 9 had
moved its figures. The top's sign-off target depended on the tree unit's,
so ``make -k`` never ran it, nor the top's IR map, which takes its power
from that run::

  make[1]: Target 'signoff-keener_rfc' not remade because of errors.
  ir_map: no sign-off power figure for keener_rfc

The other own checks ran and passed. ``make signoff`` now runs the top's
sign-off after the tree unit's whatever its verdict.

Sign-off runs on the build
--------------------------

The pending row of the M9 width rule was taken out (top run 10 had shown no
marker under it), and these ran on the same build:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/tree_unit.toml --record -j 4``
     - SIGNOFF PASS tree_unit: 27 passed
   * - ``signoff run signoff/tree_unit.toml --release -j 4``
     - SIGNOFF PASS tree_unit: 28 passed (``record`` 18 of 18)
   * - ``signoff run signoff/keener_rfc.toml --record -j 10``
     - SIGNOFF PASS keener_rfc: 28 passed
   * - ``signoff run signoff/keener_rfc.toml --release -j 10``
     - SIGNOFF PASS keener_rfc: 29 passed (``record`` included)

``lock`` is not applicable in a clone that stands alone ("there is no
../shared/lock"), so the copies of the locked limits were compared in the
project's own checkout (``signoff lock``: LOCK PASS).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Tree unit run 10
     - Top run 11
   * - setup slack, SS
     - +241.9 ps
     - +50.2 ps (``u_staging.read_select[0]`` to ``u_issue.word_any[55]``)
   * - hold slack, FF
     - +11.8 ps
     - +5.6 ps
   * - clock skew / port skew, SS
     - 52.0 ps / 30.8 ps
     - 56.0 ps / 28.0 ps
   * - clock slew, TT
     - 28.0 ps
     - 26.3 ps
   * - static drop at the workload (limit)
     - VDD 0.311%, VSS 0.214% (0.8%)
     - VDD 0.763%, VSS 1.313% (1.6%)
   * - power at the workload
     - 24.97 mW
     - 118.45 mW, 109.88 mW of it in macros
   * - cells
     - 9,804 synthesized, 13,005 placed
     - 23,134 synthesized, 28,329 placed
   * - cell area
     - 1,585.0 um2
     - 3,821.5 um2
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0

The top's repair stage started from +37.4 ps of setup and +1.4 ps of hold
in its own extraction (after +100.4 ps at the clock tree and +100.7 ps at
global route), added 40 hold buffers and fixed 8 slew misses, and ended at
+50.2 ps. The staging read select is still the worst path, but the routed top
met setup before its repair stage, against -20.4 ps in top run 8.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset simulation
     - XCHECK PASS
   * - SLVT share
     - SLVT SHARE PASS, 17.89% of the chip's cells (limit 35%)
   * - scan shift, tree unit and top
     - SCAN SHIFT PASS at both levels
   * - floorplan check of the routed top
     - all passed, with 0 of 692 unit inputs without a BUFx4 next to the pin
   * - flat timing
     - PASS: setup +50.18 ps at SS, hold +4.00 ps at FF, no pin over its
       slew or capacitance limit, every net annotated
   * - IR map at 1.25 times, tree unit
     - VDD 0.506% at ``place1722``, VSS 0.228% at ``clkbuf_0_core_clk``
       (limit 1.0%)
   * - IR map at 1.25 times, top
     - VDD 0.873% at ``u_tree_1``, VSS 1.544% at ``u_tree_2`` (limit 2.0%)

The top's IR map ran by ``make ir-map-keener_rfc`` after the record run, for
the reason above. Over both levels the drop at 1.25 times the workload is
1.379% on VDD and 1.772% on VSS, against the specification's 3%. The maps
are in ``runs/``:

.. list-table::
   :header-rows: 1

   * - Picture
     - Caption
   * - ``ir_map_tree_unit_VDD.png``
     - tree unit, VDD, static drop at 1.25 times the workload, tree unit run 10
   * - ``ir_map_tree_unit_VSS.png``
     - tree unit, VSS, static drop at 1.25 times the workload, tree unit run 10
   * - ``ir_map_keener_rfc_VDD.png``
     - top, VDD, static drop at 1.25 times the workload, top run 11
   * - ``ir_map_keener_rfc_VSS.png``
     - top, VSS, static drop at 1.25 times the workload, top run 11

Hand-off
--------

``make handoff`` wrote 21 files in 3 minutes: GDS, LEF, Liberty at three
corners, netlist, SPEF and the self-contained SDC of each mode for both
levels, the bump table, the M7 band table and the sign-off sources. Each
mode SDC read back alone gave the same worst setup and hold slack as its
source. The power plan (``keener_rfc_power_plan.txt``) was written into the
same folder afterwards by the commands that ``make handoff`` now runs
(``scripts/strap_table.tcl`` on both final databases, then
``bump_plan.py --plan``), since that rule came after the release commit.

Stage times
-----------

From ``scripts/stage_times.py`` on the build, in minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tree unit
     - Top
   * - synthesis
     - 1.0
     - 1.1
   * - floorplan and power grid
     - 1.1
     - 1.0
   * - placement
     - 1.9
     - 4.9
   * - clock tree
     - 0.6
     - 1.3
   * - global route
     - 2.0
     - 3.0
   * - detailed route
     - 10.3
     - 19.8
   * - fill and final report
     - 1.5
     - 2.8
   * - repair stage on the routed database
     - 12.0
     - 24.9
   * - final report, GDS and views after repair
     - 1.4
     - 3.2

make signoff again on the same build
------------------------------------

After the figures were recorded and the recipe fixed, the clone was moved to
commit ``130cf85`` (no input of the flow changed, and no stage ran again:
"Nothing to be done for 'synth'") and ``make -k -j2 signoff NUM_CORES=8``
ran again from 05:36 to 06:11. It ended with exit code 0::

  SIGNOFF PASS tree_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS keener_rfc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and every own check passed with the figures above (XCHECK PASS, SCAN SHIFT
PASS at both levels, SLVT SHARE PASS 17.89%, floorplan check all passed,
flat timing PASS, IR maps PASS at both levels).

What was not run
----------------

No second build from an empty folder was made after the figures were
recorded, so ``make signoff`` has not been seen to pass from a clean
checkout in one go; it passed on the release build once the record was
written.
