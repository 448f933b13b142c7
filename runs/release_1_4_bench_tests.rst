Release 1.4: two bench tests
============================

Two one-line faults of the RTL were reported to pass every check of
``make ci`` at ``84e8651``. This record gives what each does, the tests that
catch each one in the bench of both grades' copies from ``12fd554``, and the
build of ``12fd554`` that signed the levels off again with them. The RTL is
release 1.4's, unchanged. In a Verilator build of release 1.0's sources and
the bench in ``tb/`` (not the sign-off command's), all twelve runs passed
with either fault; the first gave ``FIGURE tile_cycles 11891``.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - What it does at the ports, and why no run failed
   * - ``rtl/tree_unit.sv`` line 139: ``(WALKERS == 2) || !(...)`` made
       ``&&`` (``tests/cases/fault_pixel_ready.patch``)
     - A two-walker tree unit lowers ``pixel_ready`` while a pixel waits for
       a context, as a one-walker unit does, so the issue waits for it and
       the all-foreground tile takes 11,891 cycles against the plan's budget
       of 11,000 (10,871 without the fault). Labels and counts stay right.
       The workload run printed ``FIGURE tile_cycles`` but did not compare it
       with the budget; only a full sign-off's ``goals`` check did.
   * - ``rtl/reg_port.sv`` line 44: ``request_q <= 1'b0`` removed
       (``tests/cases/fault_request_reset.patch``)
     - The register reset no longer clears the port's registered
       ``reg_req``. A request registered just before a register reset is then
       served when the domain leaves reset, with ``reg_req`` low: the
       abandoned write lands and ``reg_ack`` rises with no request. In both
       register resets of ``+test=reg_reset`` the bench raised its next
       request before the port's synchronized reset released, so the stale
       request and the new one were served as one access with the new one's
       address and data.

The tests
---------

Both are bench patches in ``eco/``, applied after release 1.4's in both
grades' copies; the RTL patches and the physical stages are unchanged.

- ``eco/tile_budget_bench.patch``: the workload run fails when the
  all-foreground tile takes more than 11,000 cycles, and the background run
  when a background tile takes more than 600 (the plan's section
  Performance).
- ``eco/register_reset_bench.patch``: ``+test=reg_reset`` ends with a third
  register reset, 3.1 ns after the edge that registers ``reg_req`` of a
  write of ``FRAME_WIDTH``, with ``reg_req`` dropped at once and low when
  the domain leaves reset. ``reg_ack`` must stay low for the next 16
  ``reg_clk`` cycles, longer than an access takes (the interface's row
  "``reg_rst_n`` asserted during an access": only a request still high at
  release is served).
- ``make bench-faults`` (in ``make ci``) applies each fault to a copy of the
  800 MHz grade's sources and requires the named run of the sign-off
  command's bench check to fail (``scripts/bench_fault.py``);
  ``bench-faults-bad-input`` requires the script to fail on the unbroken
  copy's report.

Runs of the tests
-----------------

In the working tree at ``12fd554`` (``make bench-faults``,
``function-keener_rfc_eco``, ``function-keener_rfc_900``,
``function-tree_unit_900`` and ``bench-faults-bad-input``, 4 threads):

- with ``fault_pixel_ready``: ``test=workload`` fails with "all-foreground
  tile of 11891 cycles, over the budget of 11000"; the other eleven runs
  pass.
- with ``fault_request_reset``: ``test=reg_reset`` fails with "reg_ack high
  after a register reset, with reg_req low since the reset" and the locked
  driver's "reg_ack rose with no request"; the other eleven runs pass.
- without a fault: all twelve runs pass at ``keener_rfc_eco``,
  ``keener_rfc_900`` and ``tree_unit_900`` (tile 10,871 cycles, background
  tile 517); coverage 99.79% of lines and 99.12% of branches at both tops,
  100% in the tree unit; mutants caught 29 of 30 and 19 of 20 at both tops,
  29 of 30 and 18 of 20 (one set aside) at ``tree_unit_900``. The bad input
  fails with "test=workload passed with no fault".
- ``make ci`` on a clean clone of ``12fd554`` with an empty HOME passed in
  11 min 35 s, with the same results.

On release 1.0's sources with ``fault_pixel_ready``, ``signoff run
tests/cases/bench_fault.toml --only bench,goals`` passed every bench run and
failed ``goals`` with ``bench_tile_cycles`` 11891 (at most 11000), which is
how a full sign-off of release 1.0's top sees that fault.

Open
----

- Release 1.0's levels, ``tree_unit`` and ``keener_rfc``, run the bench in
  ``tb/``, which is the specification's locked file, so neither test is in
  their runs, and ``make ci``'s function checks of those two levels still
  pass with either fault. A full sign-off of ``keener_rfc`` fails
  ``goals`` on the first; nothing at those two levels sees the second.
- The faults run on the 800 MHz grade's copy only; the 900 MHz grade's copy
  has the same bench and the same two RTL files.

Build
-----

Two clean clones of ``12fd554``, each with an empty build folder of its own
under ``/var/cache``, pinned at 8 threads a stage, started at 02:34 on
2026-12-26 (``make ci`` on a third clone ran beside them for its first
12 minutes):

- ``make -k -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ended with exit
  0 at 05:25 (2 h 51 min): tree unit, release 1.0's top, the ECO stage, the
  three levels' sign-off runs and the own checks of releases 1.0 and 1.4.
- ``make -k -j1 signoff-900 NUM_CORES=8 SIGNOFF_900_ARGS=--release`` ended
  with exit 0 at 05:05 (2 h 31 min): tree unit, the grade's top, both
  levels' sign-off runs, the grade's own checks and its bad inputs.

.. list-table:: ``--release`` runs of the build of ``12fd554``
   :header-rows: 1

   * - Level
     - Verdict
   * - ``tree_unit``
     - SIGNOFF PASS tree_unit, 29 passed; setup +241.9 ps, hold +11.8 ps,
       24.97 mW; the bench in ``tb/``
   * - ``keener_rfc`` (release 1.0's top)
     - SIGNOFF PASS keener_rfc, 30 passed; setup +50.2 ps, hold +5.6 ps,
       118.45 mW; the bench in ``tb/``
   * - ``keener_rfc_eco``
     - SIGNOFF PASS keener_rfc_eco, 31 passed; setup +50.2 ps, hold +5.8 ps,
       118.46 mW; ``goals``: 393 added, 93 removed, 0 moved;
       ``excepted_endpoints`` 1,338; the bench with both tests: 12 runs pass,
       ``gatesim`` 24 of 24, lines 99.79%, branches 99.12%, mutants 29 of 30
       and 19 of 20
   * - ``tree_unit_900``
     - SIGNOFF PASS tree_unit_900, 30 passed; setup +102.9 ps, hold
       +11.8 ps, 27.82 mW; the bench with both tests, mutants 29 of 30 and
       18 of 20
   * - ``keener_rfc_900``
     - SIGNOFF PASS keener_rfc_900, 31 passed; setup +64.1 ps, hold
       +9.81 ps, 132.11 mW; the bench with both tests: ``gatesim`` 24 of 24,
       lines 99.79%, branches 99.12%, mutants 29 of 30 and 19 of 20

Each level's ``record`` check passed, so every recorded figure is release
1.4's. Own checks, all PASS: XCHECK on both copies, SLVT share 17.89%
(1.0), 17.88% (800 MHz) and 18.06% (900 MHz), scan shift at each level,
the floorplan check of each top, flat timing (release 1.0's top +50.18 /
+4.00 ps, the ECO top +50.21 / +4.24 ps, the 900 MHz top +32.80 / +7.06 ps,
setup at SS and hold at FF), the IR maps at 1.25 times the workload (VDD /
VSS: tree unit 0.506 / 0.228% and 0.561 / 0.256% at 900 MHz, both 800 MHz
tops 0.873 / 1.544%, the 900 MHz top 0.973 / 1.721%), and the core reset view check (259 changes
of the view, none between ``reg_clk`` edges). The hand-off views were not
written again: neither bench patch is read by a stage that makes them.
