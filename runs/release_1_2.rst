Release 1.2 build: first attempt, stopped
=========================================

Release 1.2 is not released. This record says what the first release build
of the 900 MHz grade did, and why it was stopped.

The build was ``make -k -j2 signoff-900 SIGNOFF_900_ARGS=--release
NUM_CORES=8`` on a fresh clone with an empty build folder (a link to a
folder under ``/var/cache``), beside the working build of the trials
(``keener_rfc_900_1_trials.rst``).

What it did
-----------

1. 16:16, clone of ``30d97f5``. The tree unit was built from the sources to
   GDS with its repair stage, as release 1.0's (stage wall times from
   ``scripts/stage_times.py``: 43.9 min, detailed route 27.6 min, and the
   repair stage 35.6 min), and its abstract and timing views were written.
   Its final database is byte for byte release 1.1's second build's
   (``6_final.odb``; the GDS differs only in the date in its header).
   ``signoff run signoff/tree_unit_900.toml --release -j 8``: **SIGNOFF
   PASS tree_unit_900**, 30 passed; not applicable: antenna, rebuilt,
   levels, faults (setup +102.9 ps at SS, hold +11.8 ps, 27.82 mW at the
   workload, static drop 0.335%).
2. 17:58, with the top through placement, the build was stopped and
   started again in the same clone and folder with ``5ebbb2b`` (the
   grade's repeater stage), since the running make had read the old repair
   recipe. No tree unit stage was redone. The target
   ``signoff-tree_unit_900`` is phony, so the tree unit's release sign-off
   ran a second time, with the same verdict: SIGNOFF PASS tree_unit_900, 30
   passed. The top went on from its clock tree through global route (34.1
   min from synthesis to the end of global route) into detailed route. It
   was held (SIGSTOP) from 18:53 to 19:03 to leave the cores to the working
   build's repair stage.
3. 19:12, the build was stopped during the top's detailed route, because
   the working build's sign-off of the same top (run 900-3) had failed
   ``frozen`` on the pins and ``clocks`` on the TT clock slew, causes that
   this build shares. The make then went on to the own checks of the tree
   unit before it was stopped too; none of them ended.

Not run: the top's repair stage, ``signoff run
signoff/keener_rfc_900.toml --release``, every own check of the grade, the
bad inputs that need the build, and ``make handoff-900``. The next release
build starts again from an empty folder with the pin and clock fixes
(``35a528f`` and later).
