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

Open at the time of writing
---------------------------

- Top run 13 and the changed top's sign-off and own checks had not ended.
- ``signoff run signoff/tree_unit.toml --release`` and ``signoff run
  signoff/keener_rfc.toml --release`` on this build were started at 00:34,
  each with its own output folder, and had not ended.
- The changed top's ``--record`` and ``--release`` runs and ``make
  handoff-eco`` have not been run.
