Release 1.1 build: top runs 12 and 13
=====================================

The release 1.1 build is ``make -k -j2 signoff NUM_CORES=8`` on a fresh
clone of commit ``0e8e93b`` with an empty build folder, started at 19:23.
Later commits were pulled into the clone as they landed; a stage is redone
only when the content of its inputs changes, so none of them rebuilt a 1.0
stage. This record says what ran, in order, and what is still open.

What make signoff did
---------------------

1. Tree unit and 1.0 top from the sources to GDS, each with its repair stage
   on the routed database, and the tree unit's sign-off: SIGNOFF PASS
   tree_unit, 28 checks. Wall time of the stages (``scripts/stage_times.py``):
   tree unit 39.3 min and its repair 26.3 min, top 77.0 min (detailed
   route 49.0 min) and its repair 60.2 min; a CI run and the function
   checks of the patched copy ran beside it in its first hour.
2. At the end of step 1 (22:49) the build was stopped and started again with
   ``3f61320``, whose ``make signoff`` runs the ECO stage beside the top's
   sign-off instead of after the 1.0 own checks. Nothing was rebuilt: the
   flow's finishing target streamed the 1.0 top's GDS again (a minute), and
   the tree unit's sign-off ran again, SIGNOFF PASS tree_unit, 28 checks.
3. ``signoff run signoff/keener_rfc.toml``: SIGNOFF PASS keener_rfc, 29
   checks. Beside it, the ECO synthesis of the patched copy (1.4 min) and the
   ECO stage, top run 12 (2,828 s).
4. 1.0 own checks, all passing: XCHECK PASS, SCAN SHIFT PASS at both levels
   (chains as in release 1.0), SLVT SHARE PASS (17.89%), the floorplan check
   of the routed top, flat timing (no violator), IR maps (tree unit; top
   0.873% VDD and 1.544% VSS at 1.25 times the workload). Beside them,
   ``signoff run signoff/keener_rfc_eco.toml`` on run 12 failed ``routing``
   and ``lvs``, as ``keener_rfc_12_rlast_eco.rst`` records, with the cause in
   the ECO stage. The run was stopped at 00:28 before its ``drc`` and
   ``mutants`` checks ended, and before the own checks of the changed top.
5. With the stage fixed (``1c71283``), the ECO stage (top run 13), the
   changed top's sign-off and its own checks were started again in the same
   build at 00:33, as ``make keener_rfc_eco-final``, ``make
   signoff-keener_rfc_eco`` and ``make -k own-checks-eco``.

6. Top run 13 (2,572 s; ``keener_rfc_12_rlast_eco.rst``). The make run of
   the changed top's sign-off was stopped at 01:28, before its end (it had
   passed ``frozen``, ``coverage`` and ``macros`` by then), so that its
   first full run could be the one that records the figures.
7. ``signoff run signoff/keener_rfc_eco.toml --record -j 8`` (01:28 to
   02:21): SIGNOFF PASS keener_rfc_eco, 29 passed; not applicable: lock,
   antenna, rebuilt, faults, record. Among the passing checks are ``frozen``
   (7 of 7), ``equiv``, ``rtl``, ``routing`` (6 of 6), ``lvs``, ``drc``,
   ``slack``, ``ir``, ``gatesim``, ``mutants`` and ``goals``. Its figures
   are in ``runs/signoff.csv`` under ``keener_rfc_eco``.
8. Own checks of the changed top (``make -k own-xcheck-eco own-slvt-eco
   own-scan-keener_rfc_eco own-floorplan-keener_rfc_eco flat-timing-eco
   NUM_CORES=4``, beside step 7): XCHECK PASS on the patched copy, SLVT SHARE
   PASS (17.90%), SCAN SHIFT PASS (23 chains, chain 18 of 663 flops, 863
   cycles), the floorplan check passes (0 of 692 unit inputs without a BUFx4),
   flat timing passes with no violator (setup +50.20 ps at SS, hold +4.26 ps
   at FF; release 1.0: +50.18 and +4.00 ps).
9. ``make ir-map-keener_rfc_eco`` (the changed top's IR map at 1.25 times
   the workload of step 7): VDD 0.873%, VSS 1.544% of 0.7 V, PASS, the
   figures of release 1.0.
10. ``signoff run signoff/tree_unit.toml --release -j 3`` and ``signoff run
   signoff/keener_rfc.toml --release -j 4`` on this build, each with its own
   output folder: SIGNOFF PASS tree_unit, 28 passed, and SIGNOFF PASS
   keener_rfc, 29 passed.

.. list-table:: Changed top against release 1.0, from the sign-off runs
   :header-rows: 1

   * - Figure
     - 1.0 top (step 3)
     - Changed top (step 7)
   * - setup slack, SS
     - +50.2 ps
     - +50.2 ps
   * - hold slack, FF
     - +5.6 ps
     - +5.9 ps
   * - shift setup slack, SS
     -
     - +418.5 ps
   * - static drop at the workload
     - 1.313% (VSS)
     - 1.313%, 9.19 mV
   * - power at the workload
     - 118.45 mW
     - 118.46 mW
   * - cells added / removed / resized / moved
     -
     - 225 / 5 / 0 / 0
   * - nets rerouted (``frozen``)
     -
     - 501

``frozen`` counts 501 nets rerouted where the stage rerouted 335: the
detailed router also rewired nets next to the new wires that the stage did
not release, as in the hand run before this build.

11. The ``--release`` runs of step 10 ran in a clone whose folder the
   sign-off command found no lock beside, so their ``lock`` check was not
   applicable, and the changed top's ``--release`` run, started at 02:26,
   was ended by the end of the session. The clone was then moved beside the
   project's checkout, with its build folder unchanged, and pulled to
   ``3f22fd2`` (make recipes, pictures and documents only), and the three
   ``--release`` runs were made again, each with its own output folder:

   - ``signoff run signoff/keener_rfc_eco.toml --release -j 6`` (03:05 to
     03:58): SIGNOFF PASS keener_rfc_eco, 31 passed (``lock``, ``frozen`` 7
     of 7, ``equiv`` 6 of 6, ``record`` 19 of 19, ``goals`` 6 of 6,
     ``levels``, ``drc``, ``lvs``, ``routing`` and the rest); not
     applicable: antenna, rebuilt, faults. Its figures equal those recorded
     by step 7 (setup +50.2 ps, hold +5.9 ps, 23,336 cells synthesized).
   - ``signoff run signoff/tree_unit.toml --release -j 3`` (03:58 to
     04:21): SIGNOFF PASS tree_unit, 29 passed, ``lock`` among them.
   - ``signoff run signoff/keener_rfc.toml --release -j 4`` (03:58 to
     05:22): SIGNOFF PASS keener_rfc, 30 passed, ``lock`` among them.

   The last two ran at a lower scheduling priority beside the second build
   below, which is why they took longer than in step 10.

12. ``make handoff NUM_CORES=2`` (from ``3f22fd2``, beside step 11): no
   stage was built again (the flow's finishing target streamed the 1.0
   top's GDS again); the 22 files of release 1.0 in ``build/handoff/`` and
   the 11 files of the changed top in ``build/handoff/release_1_1/``. Every
   written SDC read back alone with the slack of its source at SS: the
   changed top's func SDC at +50.196 ps setup and +19.318 ps hold, its shift
   SDC at +418.516 ps setup, against +50.185, +20.850 and +445.543 ps for
   1.0's; the changed top's bump table equals 1.0's.

Second build, in one go
-----------------------

Since the build above was stopped once and its ECO stage was run again after
a fix, a second build was started at 03:07 the next day: ``make -k -j2
signoff NUM_CORES=8`` on a fresh clone of ``272ea7b`` beside the project's
checkout, with an empty build folder, not stopped or changed while it ran.
``272ea7b`` builds the same stages as ``3f22fd2``: the commits between them
change the hand-off recipe, the pictures and documents only. The
``--release`` runs below ran beside make at a lower scheduling priority,
each with its own output folder. What it did:

1. Tree unit: synthesis to GDS 32.7 min (detailed route 20.7), repair stage
   21.2 min. make's sign-off: SIGNOFF PASS tree_unit, 29 passed, with the
   figures of the first build (setup +241.86 ps, hold +11.76 ps, 9,804 cells
   synthesized). ``signoff run signoff/tree_unit.toml --release -j 3``
   (04:30 to 04:52): SIGNOFF PASS tree_unit, 29 passed.
2. 1.0 top: synthesis to GDS 87.3 min (detailed route 58.0), repair stage
   63.7 min (its final report: setup +50.18 ps, hold +5.60 ps). make's
   sign-off: SIGNOFF PASS keener_rfc, 30 passed, the recorded figures.
   ``signoff run signoff/keener_rfc.toml --release -j 4`` (06:36 to 08:11):
   SIGNOFF PASS keener_rfc, 30 passed.
3. ECO stage, beside the top's sign-off: 70.0 min with the synthesis of the
   patched copy (the stage 62.9 min, against 42.9 in the first build, since
   it shared the cores with two sign-off runs). Its log lines equal those of
   top run 13 (225 cells added, 5 removed, 335 nets rerouted, the same hold
   buffers and routed hold slacks).
4. The final databases of this build are those of the first: the DEF and
   ODB of the changed top, the DEF and netlist of the 1.0 top and of the
   tree unit, and the changed top's netlist are byte for byte the same
   (``md5sum``). The parasitics differ only in their ``*DATE`` line, the
   synthesis netlist only in its source-path attributes.
5. The 1.0 own checks all passed: XCHECK PASS, SLVT SHARE PASS (17.89%),
   SCAN SHIFT PASS at both levels, the floorplan checks, flat timing, and the
   IR maps at 1.25 times the workload (tree unit 0.506% VDD, 0.228% VSS;
   top 0.873% VDD, 1.544% VSS).
6. make's sign-off of the changed top (``signoff run
   signoff/keener_rfc_eco.toml -j 8``, 07:52 to 08:45): SIGNOFF PASS
   keener_rfc_eco, 31 passed (``lock``, ``frozen`` 7 of 7, ``equiv`` 6 of 6,
   ``record``, ``goals``, ``drc``, ``lvs``, ``routing`` and the rest), the
   recorded figures (setup +50.196 ps, hold +5.866 ps, 23,336 cells
   synthesized, 118.46 mW).
7. The changed top's own checks (``make own-checks-eco``): XCHECK PASS,
   SLVT SHARE PASS (17.90%), SCAN SHIFT PASS (chain 18 of 663 flops,
   inversion 1), the floorplan check (0 of 692 unit inputs without a BUFx4),
   flat timing PASS with no violator (+50.20 ps setup at SS, +4.26 ps hold
   at FF), and the IR map at 1.25 times the workload PASS (0.873% VDD,
   1.544% VSS). make ended with exit 0 at 08:49, 5 h 42 min after its start.
8. ``signoff run signoff/keener_rfc_eco.toml --release -j 4`` (from 07:52,
   at the lower priority) had passed every check that had ended, up to
   ``rtl``, and was in ``drc``; it has no verdict.

Open at the time of writing
---------------------------

- The second build's ``--release`` run of the changed top had not ended, so
  that build has ``--release`` verdicts at ``tree_unit`` and ``keener_rfc``
  only; the verdicts of all three come from the first build, whose final
  databases the second build reproduced byte for byte.
