# KEENER-RFC

KEENER-RFC is the random-forest body-part classifier of a depth vision chip. It
reads 16-bit depth frames over an AXI4 read port, walks every foreground pixel
through a forest of four decision trees of ten levels, one tree in each of four
hardened tree units, votes over the twelve leaf labels, and streams one of 31
body-part labels per pixel, with per-tile label counts, on a 64-bit AXI4-Stream.
A 32-bit register port runs on its own clock. The block is built in ASAP7 for
800 MHz at the SS corner with OpenROAD-flow-scripts and the project's own
floorplan, power grid, clock and scan scripts.

![Routed top level of release 1.0 (top run 11): the four tree units (blue), the staging SRAMs (yellow), the spine's standard cells (green) and the pins on the south and east edges, drawn by flow/scripts/save_image.tcl with the power grid and routing hidden](runs/keener_rfc_layout.png)

## Release 1.0

Release 1.0 is commit `6072c78`, built by `make -k -j2 signoff NUM_CORES=8` and
`make handoff` on a clean checkout (tree unit run 10 and top run 11 in
`runs/runs.rst`, recorded in `runs/release_1_0.rst`). The design is signed off: the sign-off
command's `--release` runs on that build give SIGNOFF PASS at both levels.
The commits after it change documents, run records, the recorded figures,
the make recipes of the checks and the hand-off, and add a mode to
`flow/keener_rfc/bump_plan.py` that writes the power plan; its grid outputs
are byte for byte those of the build.

## Release 1.1

Release 1.1 is commit `3f22fd2`. It adds `STATUS.RLAST_ERROR` (bit 5), the
check of `m_axi_rlast` against the read master's own burst count, as an ECO
on the routed 1.0 top: the sources of 1.0 stay as they are, the RTL and
testbench changes are patches in `eco/` that `make` applies to a copy, the
ECO stage (`flow/keener_rfc/eco_rlast.tcl`) copies the changed registers'
cones into the routed 1.0 top, and `signoff/keener_rfc_eco.toml` signs off
the changed top against the same locked limits with a `[frozen]` table and
goals of its own. The tree units are those of 1.0.

Release 1.1 is signed off on its release build (`runs/release_1_1.rst`): a
clone with an empty build folder, built by `make -k -j2 signoff
NUM_CORES=8` (tree unit and top as in 1.0, then the ECO stage, top run 13),
and checked out at `3f22fd2` for its `--release` runs. `signoff run
signoff/tree_unit.toml --release` gives SIGNOFF PASS tree_unit (29 checks),
`signoff/keener_rfc.toml` SIGNOFF PASS keener_rfc (30) and
`signoff/keener_rfc_eco.toml` SIGNOFF PASS keener_rfc_eco (31, `frozen`
and `equiv` among them), and every own check passes on the changed top.
`make handoff` at that commit writes its views into `build/handoff/release_1_1/`. The
build was stopped and started again once at a step boundary, and its ECO
stage was run again after a fix (top run 12 failed sign-off, top run 13
passed), so it did not pass in one go; see the open items. Release 1.0 below
stays the base: its figures hold on the changed top, where these differ:

| Figure | Release 1.0 top | Release 1.1 changed top | Source |
| --- | --- | --- | --- |
| Cells added, removed, resized, moved | | 225, 5, 0, 0 (goals: at most 300 added, 10 removed, none moved) | sign-off `frozen`, `goals` |
| Nets rerouted | | 501 | sign-off `frozen` |
| Setup slack, SS | +50.2 ps | +50.2 ps; flat +50.20 ps | sign-off, `scripts/flat_timing.py` |
| Hold slack, FF | +5.6 ps; flat +4.00 ps | +5.9 ps; flat +4.26 ps | sign-off, `scripts/flat_timing.py` |
| Top cells synthesized | 23,134 | 23,336 | sign-off |
| SLVT share | 17.89% | 17.90% | `scripts/slvt_share.py` |
| Power at the workload | 118.45 mW | 118.46 mW | sign-off |
| Static IR drop, workload (worst rail) and 1.25 times | 1.313%; 0.873% VDD, 1.544% VSS | 1.313%; 0.873% VDD, 1.544% VSS | sign-off, `scripts/ir_map.py` |
| Scan | 23 chains, chain 18 of 661 flops | 23 chains, chain 18 of 663 flops | `scripts/scan_shift.py` |

## Release 1.2 (900 MHz speed grade)

Release 1.2 is commit `55594b1`: a 900 MHz speed grade of release 1.1
(`core_clk` at 1.111 ns at SS) in release 1.x's outline, pins, pin order,
unit footprint, M7 bands and bump plan, so that the chip takes either grade
with no change. Its sources build beside releases 1.0 and 1.1, whose sources
and recipes are unchanged: the levels `tree_unit_900` and `keener_rfc_900`
(`signoff/*_900.toml`, with the specification's limits in
`signoff/*_900.limits.toml`), the grade's constraints
(`constraints/*_900*.sdc`), a patched copy made by `make grade900-source`
(release 1.1's patches, then `grade900/pixel_marks_rtl.patch`), the top's
flow variant `flow/keener_rfc_900/`, and `make signoff-900` and `make
handoff-900` (`mk/grade900.mk`). The plan's section "900 MHz speed grade"
gives its budgets and the reason for each change; `doc/integration.rst`
says how to take either grade.

Release 1.2's build (`runs/release_1_2.rst`) is a clone of `55594b1` with an
empty build folder, built and signed off by `make -k -j2 signoff-900
SIGNOFF_900_ARGS=--release NUM_CORES=8`, which ended with exit 0. The
sign-off record rows of the top, from a working build of the same commit,
were pulled into the clone (`c4ff914`, records and documents only) before
its top's sign-off started. On that build:

- `signoff run signoff/tree_unit_900.toml --release`: **SIGNOFF PASS
  tree_unit_900** (30 checks).
- `signoff run signoff/keener_rfc_900.toml --release`: **SIGNOFF PASS
  keener_rfc_900** (31 checks, `record` among them).
- Every own check passes: four-state reset, SLVT share, scan shift at both
  levels, the floorplan check, flat timing across both levels, and the IR
  maps at 1.25 times the workload.
- `make handoff-900` writes the grade's views into `build/handoff_900`,
  with band and bump tables equal to release 1.x's byte for byte.

| Figure | Release 1.1 (800 MHz) | Release 1.2 (900 MHz) | Source |
| --- | --- | --- | --- |
| `core_clk` at SS | 1.25 ns | 1.111 ns | sign-off `slack` |
| Setup slack, SS | tree unit +241.9 ps; top +50.2 ps; flat +50.20 ps | tree unit +102.9 ps; top +58.2 ps; flat +20.80 ps | sign-off, `scripts/flat_timing.py` |
| Hold slack, FF | tree unit +11.8 ps; top +5.9 ps; flat +4.26 ps | tree unit +11.8 ps; top +9.8 ps; flat +7.00 ps | sign-off, `scripts/flat_timing.py` |
| Clock slew, TT | 26.3 ps at the top | 45.9 ps at the top (limit 60 ps) | sign-off `clocks` |
| Power at the workload | tree unit 24.97 mW; top 118.46 mW | tree unit 27.82 mW; top 132.17 mW (+11.6%) | sign-off `power` |
| Static IR drop at the workload, worst rail | tree unit 0.311%; top 1.313% | tree unit 0.335%; top 1.463% (limit 1.6%) | sign-off `ir` |
| Static IR drop at 1.25 times the workload | tree unit 0.506% / 0.228%; top 0.873% / 1.544% (VDD / VSS) | tree unit 0.561% / 0.256%; top 0.973% / 1.721% | `scripts/ir_map.py` |
| Top cells synthesized | 23,336 | 22,839 | sign-off `size` |
| Top cell area | 3,840.17 um2 | 3,818.95 um2 | sign-off `placement` |
| SLVT share | 17.90% | 18.32% | `scripts/slvt_share.py` |
| Cycles, foreground / background tile | 10,871 / 517 | 10,871 / 517 | sign-off `bench` |

What the grade changed, each from a run's report: one read flag per staging
SRAM with the pixel marks before the select, the lower SRAMs mirrored and
their clock buffers a level up (the 1.25 ns worst path, 100 ps short at
1.111 ns); the pins placed and fixed from release 1.0's outline DEF; a
larger clock buffer where clock sinks read over 65 ps at SS; and, in the
repair stage on the routed top, repeaters on the tree units' scan wires and
a resistance-aware last incremental route (`runs/keener_rfc_900_1_trials.rst`,
runs 900-3 to 900-5).

Open in release 1.2:

- Flat timing is the binding reading at the top: +20.80 ps at
  `scan_out[13]`, where the repair stage reads +39.63 ps and the sign-off
  +58.2 ps, because the tree unit's timing model puts the unit's scan
  outputs about 17 ps early. The top's frozen scan pins and locked budgets
  leave no more than this.
- Release 1.x's repair stage (which the grade's wraps) judges its setup
  repair on nets that it changed with wire load models (EST-0027), so its
  setup repair finds nothing; setup after routing rests on the repeaters
  and the routing.
- duplicates: `flow/keener_rfc_900/post_cts.tcl` repeats the repair tail of
  `flow/scripts/post_cts.tcl` (the 1.x script may not change), and
  `scripts/clock_crossings.tcl` repeats 7 lines of `scripts/flat_timing.tcl`.

![Routed 900 MHz top of release 1.4 (run 900-8, the release build's top), laid out as release 1.2's: the tree units (blue), the staging SRAMs (yellow, the lower ones mirrored), logic cells (green) and release 1.0's pins (red), drawn by flow/scripts/save_image.tcl](runs/keener_rfc_900_layout.png)

## Release 1.3 (register port mend)

Release 1.3 is commit `2c09543`. It mends a fault of the register port in
both speed grades: a core
reset in the `reg_clk` cycle after the port took the core's acknowledge
turned `reg_ack` into a pulse that no edge sampled, and the access was then
acknowledged although the reset had undone it (design review row R25).
Releases 1.1 and 1.2 have the fault, and so does release 1.0, whose frozen
sources stay as they are. Release 1.3 carries the mend:

- `eco/register_ack_rtl.patch` drives `reg_ack` from its flop and the
  register reset alone, and lets the flop follow the core reset at each
  `reg_clk` edge while the request is high. It is applied after release
  1.1's RLAST patches in both grades' copies.
- `eco/register_ack_bench.patch` adds its test to `+test=core_reset`: a
  write and a read under core resets from 1.9 to 0.1 `reg_clk` periods
  before `reg_ack` is seen. Without the RTL patch the run fails with 45
  errors.
- 800 MHz: release 1.1's ECO stage on the routed 1.0 top now also copies the
  cones of `u_reg_port.ack_q` and of the `reg_ack` port (level
  `keener_rfc_eco`, 237 cells added, 11 removed, none moved). Its views go
  to `build/handoff/release_1_3/`.
- 900 MHz: the grade's top is a new run from its mended copy, with release
  1.2's flow (level `keener_rfc_900`, views in `build/handoff_900/`).

Every ECO script and patch is in the build; none was left out by the new
layouts. The release build and the runs are recorded in
`runs/release_1_3.rst` (top run 14 and run 900-6). It is a clone with an
empty build folder. Its tree unit and release 1.0 top were started at
`9ba3dfe`, whose sources for those stages are unchanged, and the clone then
moved to `8a8b539` for the grade top and to `2c09543` for the ECO's sign-off.
The sign-off command's `--release` runs on it give:

- `signoff/tree_unit.toml`: **SIGNOFF PASS tree_unit** (29 checks), and
  `signoff/keener_rfc.toml`: **SIGNOFF PASS keener_rfc** (30), release 1.0's
  levels on this build;
- `signoff/keener_rfc_eco.toml`: **SIGNOFF PASS keener_rfc_eco** (31,
  `frozen`, `equiv`, `goals` and `record` among them);
- `signoff/tree_unit_900.toml`: **SIGNOFF PASS tree_unit_900** (30), and
  `signoff/keener_rfc_900.toml`: **SIGNOFF PASS keener_rfc_900** (31,
  `record` among them).

Every own check of both grades passes on it. `make handoff` writes the
800 MHz top's 11 views beside release 1.0's, and `make handoff-900` the
grade's 22, with band and bump tables equal to release 1.x's.

| Figure | 1.1 (800 MHz) | 1.3, 800 MHz | 1.2 (900 MHz) | 1.3, 900 MHz | Source |
| --- | --- | --- | --- | --- | --- |
| Setup slack, SS | +50.2 ps; flat +50.20 ps | +50.2 ps; flat +50.21 ps | +58.2 ps; flat +20.80 ps | +48.4 ps; flat +27.51 ps | sign-off, `scripts/flat_timing.py` |
| Hold slack, FF | +5.9 ps; flat +4.26 ps | +5.9 ps; flat +4.28 ps | +9.8 ps; flat +7.00 ps | +7.1 ps; flat +4.14 ps | sign-off, `scripts/flat_timing.py` |
| Clock slew, TT | 26.3 ps | 26.4 ps | 45.9 ps | 34.3 ps | sign-off `clocks` |
| Power at the workload | 118.46 mW | 118.46 mW | 132.17 mW | 132.02 mW | sign-off `power` |
| Static drop at the workload, VDD / VSS | 0.763% / 1.313% | 0.763% / 1.313% | 0.850% / 1.463% | 0.850% / 1.463% | sign-off `ir` |
| Top cells synthesized | 23,336 | 23,136 | 22,839 | 22,610 | sign-off `size` |
| Top cell area | 3,840.17 um2 | 3,840.61 um2 | 3,818.95 um2 | 3,774.31 um2 | sign-off `placement` |
| SLVT share | 17.90% | 17.91% | 18.32% | 17.92% | `scripts/slvt_share.py` |
| Cycles, foreground / background tile | 10,871 / 517 | 10,871 / 517 | 10,871 / 517 | 10,871 / 517 | sign-off `bench` |

Open in release 1.3 (release 1.4 mends the port's read of the core reset,
R26):

- The release build was not made in one go: it moved through four commits as
  the work landed, and its stages ran as separate make commands in `make
  signoff`'s and `make signoff-900`'s order (the content stamps decided what
  ran; no stage ran twice).

## Release 1.4 (register port's core reset view)

Release 1.4 is commit `01b8f2c` (later commits change documents, run
records and one make message, and add two tests to both grades' bench; see
"Bench tests after release 1.4"). It mends a second fault of the register
port in both speed grades: the state machine read the `reg_clk` view of the
core reset, which asserts between edges, as data, so a core reset just
before the edge at which the port took the acknowledge could reach its
state, request, acknowledge and read data flops on different sides of that
edge. The port then held `reg_ack` high and hung, or acknowledged a write
that the reset had undone (design review row R26). Releases 1.0 to 1.3 have
the fault. Release 1.4 carries the mend, with release 1.3's:

- `eco/core_reset_view_rtl.patch` puts a two-flop synchronizer
  (`u_core_reset_view`) between the reset synchronizer and the port, so the
  port's view changes only at `reg_clk` edges. The interface's window, in
  which a core reset before `reg_ack` may take either outcome, grows from one
  `reg_clk` cycle to three. In `ACKED` the acknowledge flop rises again only
  while the `reg_req` pin is high, because the later view let `reg_ack` rise
  a cycle after `reg_req` fell. An access with no reset now ends a cycle
  earlier, since `reg_ack` falls at the first edge at which `reg_req` is low.
- `make reset-view` runs `+test=core_reset` with a monitor bound into the
  port, and fails when the view changes between edges: 127 times on the copy
  without the synchronizer (`make reset-view-bad-input`), none with it.
  `eco/core_reset_view_bench.patch` moves the bench to the three-cycle
  window and sweeps the reset across the acknowledging edge and the window's
  far end in 10 ps steps.
- 800 MHz: the ECO stage on the routed 1.0 top also copies the cones of the
  port's 38 changed registers and adds the synchronizer's two flops (level
  `keener_rfc_eco`, top run 15). Its views go to `build/handoff/release_1_4/`.
- 900 MHz: the grade's top is a new run from its mended copy, with release
  1.2's flow and one addition to its repair stage: each buffer smaller than
  BUFx4 that drives the input buffers of two or more tree units is made a
  BUFx4 first (level `keener_rfc_900`, run 900-8). Its views go to
  `build/handoff_900/`.

Every ECO script and patch runs in the build at `01b8f2c`; the new layouts
left none out.

Release 1.4 is signed off on its release build (`runs/release_1_4.rst`):
two clean checkouts of `01b8f2c`, each with an empty build folder of its own,
at 8 threads a stage. In one, `make -k -j2 signoff NUM_CORES=8
SIGNOFF_ARGS=--release` ended with exit 0 in 2 h 43 min; in the other,
started at the same time, `make -k -j1 signoff-900 NUM_CORES=8
SIGNOFF_900_ARGS=--release` ended with exit 0 in 2 h 24 min. Their
sign-off runs, each a `--release` run, give:

- `signoff/tree_unit.toml`: **SIGNOFF PASS tree_unit** (29 checks), and
  `signoff/keener_rfc.toml`: **SIGNOFF PASS keener_rfc** (30), release 1.0's
  levels on this build;
- `signoff/keener_rfc_eco.toml`: **SIGNOFF PASS keener_rfc_eco** (31,
  `frozen`, `equiv`, `goals` and `record` among them);
- `signoff/tree_unit_900.toml`: **SIGNOFF PASS tree_unit_900** (30), and
  `signoff/keener_rfc_900.toml`: **SIGNOFF PASS keener_rfc_900** (31,
  `record` among them).

Every own check of both grades passes on it, the core reset view check among
them (259 changes of the view, none between `reg_clk` edges, at 1.25 and
1.111 ns). `make handoff` writes the 800 MHz top's 11 views beside release
1.0's, and `make handoff-900` the grade's 22, with band and bump tables equal
to release 1.x's. The 900 MHz top's DEF and netlist are byte for byte those of
run 900-8, and each figure of the 800 MHz ECO top in the table below equals
run 15's on its trial build.

The two grades' builds must not share a build folder: the tops' `power`
check takes each tree unit at the power of the last sign-off run of a level
whose top is `tree_unit`, and `tree_unit_900` is one too, so in a shared
folder an earlier build priced release 1.0's top with the 900 MHz unit
(129.86 mW against 118.45) and failed `record`.

Bench tests after release 1.4: `12fd554` adds two tests to the bench of
both grades' copies; the RTL is unchanged
(`runs/release_1_4_bench_tests.rst`). `eco/tile_budget_bench.patch` fails
the workload and background runs over the plan's tile budgets of 11,000 and
600 cycles: a two-walker tree unit whose `pixel_ready` falls while a pixel
waits takes 11,891 cycles and fails it. `eco/register_reset_bench.patch`
adds a register reset after the edge that registers `reg_req`, with
`reg_req` low at release, after which `reg_ack` must stay low: a register
port whose registered `reg_req` the reset does not clear fails it. `make
bench-faults` in `make ci` applies each of these one-line faults to a copy
and requires its run to fail. On a build of `12fd554` from empty build
folders (`make -k -j2 signoff` and `make -k -j1 signoff-900`, both with
`--release`, exit 0), all five levels give SIGNOFF PASS with release 1.4's
recorded figures, and every own check passes.

Open in release 1.4:

- Release 1.0's levels (`tree_unit`, `keener_rfc`) run the bench in `tb/`,
  the specification's locked file, which has neither test: `make ci`'s
  function checks of those two levels pass with either fault. A full
  sign-off of `keener_rfc` fails `goals` on the tile budget fault; nothing
  at those levels sees the register port fault. The faults are run on the
  800 MHz grade's copy only.
- The bench's resets fall at a fixed phase of `reg_clk` against `core_clk`,
  and the `DRAIN` state's wait on the acknowledge is not reached by any run
  (its `else` branch is one of the four uncovered branches).
- `runs/signoff.csv` keeps releases 1.1's and 1.2's rows apart from the two
  `excepted_endpoints` figures.

| Figure | 1.3, 800 MHz | 1.4, 800 MHz | 1.3, 900 MHz | 1.4, 900 MHz | Source |
| --- | --- | --- | --- | --- | --- |
| Cells added, removed, moved by the ECO | 237, 11, 0 | 393, 93, 0 (goals: at most 450, 93, 0) | | | sign-off `goals` |
| Setup slack, SS | +50.2 ps; flat +50.21 ps | +50.2 ps; flat +50.21 ps | +48.4 ps; flat +27.51 ps | +64.1 ps; flat +32.80 ps | sign-off, `scripts/flat_timing.py` |
| Hold slack, FF | +5.9 ps; flat +4.28 ps | +5.8 ps; flat +4.24 ps | +7.1 ps; flat +4.14 ps | +9.8 ps; flat +7.06 ps | sign-off, `scripts/flat_timing.py` |
| Clock slew, TT | 26.4 ps | 26.4 ps | 34.3 ps | 45.8 ps | sign-off `clocks` |
| Power at the workload | 118.46 mW | 118.46 mW | 132.02 mW | 132.11 mW | sign-off `power` |
| Static drop at the workload, VDD / VSS | 0.763% / 1.313% | 0.763% / 1.313% | 0.850% / 1.463% | 0.850% / 1.463% | sign-off `ir` |
| Static drop at 1.25 times the workload, VDD / VSS | 0.873% / 1.544% | 0.873% / 1.544% | 0.973% / 1.721% | 0.973% / 1.721% | `scripts/ir_map.py` |
| Top cells synthesized | 23,136 | 23,110 | 22,610 | 23,053 | sign-off `size` |
| Top cell area | 3,840.61 um2 | 3,845.34 um2 | 3,774.31 um2 | 3,814.64 um2 | sign-off `placement` |
| SLVT share | 17.91% | 17.88% | 17.92% | 18.06% | `scripts/slvt_share.py` |
| Scan chains 18 and 22 | 663 and 78 flops | 663 and 80 flops | | | `scripts/scan_shift.py` |
| Cycles, foreground / background tile | 10,871 / 517 | 10,871 / 517 | 10,871 / 517 | 10,871 / 517 | sign-off `bench` |

The 1.4 columns are the release build's; the 1.3 columns are release 1.3's
build.

![Top run 15, release 1.4's 800 MHz ECO: the 393 cells that it added to the routed 1.0 top (red), over the unchanged cells, SRAMs (yellow) and a tree unit's edge (blue), drawn by flow/scripts/save_eco_image.tcl](runs/keener_rfc_eco_layout.png)


## Targets and results

Every figure comes from the release build and from the sign-off command's runs
on it. The testbench figures are the sign-off bench check's.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Clock, SS corner | 1.25 ns | setup slack +241.9 ps in the tree unit, +50.2 ps at the top; flat across both levels +50.18 ps | sign-off, `scripts/flat_timing.py` |
| Hold, FF corner | no miss | +11.8 ps in the tree unit, +5.6 ps at the top; flat +4.00 ps | sign-off, `scripts/flat_timing.py` |
| Slew, capacitance | Liberty's limits (320 ps) | no pin over, at either level or flat | sign-off, `scripts/flat_timing.py` |
| All-foreground tile | at most 11,000 cycles | 10,871 cycles | `+test=workload` |
| Background tile | at most 600 cycles | 517 cycles | `+test=background` |
| Tree unit cells | 22,000 planned, at most 44,000 | 9,804 synthesized | sign-off |
| Top cells | 15,000 planned, at most 30,000 | 23,134 synthesized; 28,329 placed | sign-off |
| SLVT share | at most 35% of cells | 17.89% of the chip | `scripts/slvt_share.py` |
| Outline | aspect 1:1 to 1.3:1, the frozen outline | die 289.278 x 360.720 um (104,348 um2), aspect 1.25; tree unit 107.136 x 174.420 um (18,687 um2) | sign-off goals |
| Channels between units | at most 12 um | 11.856 um | `scripts/check_floorplan_top.tcl` |
| Static IR drop at the workload | 0.8% in a tree unit, 1.6% at the top | tree unit 0.311% VDD, 0.214% VSS; top 0.763% VDD, 1.313% VSS | sign-off |
| Static IR drop at 1.25 times the workload | 3% over both levels | tree unit 0.506% VDD, 0.228% VSS (its share: 1.0%); top 0.873% VDD, 1.544% VSS (its share: 2.0%); over both levels 1.379% VDD, 1.772% VSS | `scripts/ir_map.py` |
| Clock slew, TT | at most 60 ps | 28.0 ps in the tree unit, 26.3 ps at the top | sign-off |
| Power at the workload | (no limit) | tree unit 24.97 mW; top 118.45 mW with the four units | sign-off |
| DRC and LVS | clean | clean at both levels | sign-off |

The IR maps of each level and rail are in `runs/ir_map_*.png` (blue 0 mV to
red at the level's limit at 1.25 times the workload).

## Status

Releases 1.0 to 1.4 are signed off. Release 1.4 carries both register port
mends (R25 and R26), release 1.3 the first (R25), and releases 1.0 to 1.2
neither. On release 1.0's build, `signoff run signoff/tree_unit.toml
--release` and `signoff run signoff/keener_rfc.toml --release` each give
SIGNOFF PASS; on release 1.1's build, the same two and `signoff run
signoff/keener_rfc_eco.toml --release` do; on release 1.2's build, `signoff
run signoff/tree_unit_900.toml --release` and `signoff run
signoff/keener_rfc_900.toml --release` do; on the release builds of 1.3 and
1.4 all five do, and all five do again on the build of `12fd554`, which
adds two bench tests. Nothing is in `tb/pending`, the one list of open items
since release 1.2, and every own check passes on each release build.

Closed:
- Specification, review table (R1 to R14, each with its covering test or
  run), reference model and generated cases.
- RTL of both levels and the testbench: twelve runs at both levels, coverage
  99.5% of lines and 98.9% of branches at the top and 100% in the tree unit,
  mutants within the bars. Gate-level runs pass at both levels.
- Both levels routed with no router marker, repaired on the routed database,
  streamed to GDS, DRC and LVS clean; the top's M9 straps are 2 um wide, the
  deck's maximum (`runs/keener_rfc_10_m9_grid.rst`).
- Every tree unit input is buffered next to its pin inside the unit and
  driven by a BUFx4 next to the pin at the top, so flat timing finds no slew
  over 320 ps (`runs/tree_unit_8_pin_buffers.rst`,
  `runs/keener_rfc_10_unit_inputs.rst`).
- The routed top met setup before its repair stage (+37.4 ps), with setup
  repaired to 100 ps at the clock tree and global route
  (`runs/keener_rfc_10_select_path.rst`).
- Hand-off views of both levels, the bump and strap plan and the
  integration notes (`doc/integration.rst`).
- Release 1.1: the specification, review rows R15 to R19 and the change's
  cases C1 to C6 (`doc/design_review.rst`), the RTL and bench patches in
  `eco/` (applied by `make eco-source` to a copy in `build/eco/source`),
  their function checks in CI (`make function-keener_rfc_eco`: lines 99.5%,
  branches 98.9%, mutants 29 of 30 and 19 of 20, bench_tile_cycles 10,871),
  the ECO stage through make (`make keener_rfc_eco-final`), the changed
  top's sign-off configuration with its `[frozen]` exceptions and goals, its
  own checks (`make own-checks-eco`: XCHECK, SLVT share, scan shift, the
  floorplan check, flat timing, the IR map) and its hand-off views (`make
  handoff`). The first ECO run of the release build (top run 12) failed
  `routing` and `lvs`, because the stage extracted parasitics, which dropped
  the router's patches, before it wrote the database; the fixed stage (top
  run 13) is the one signed off (`runs/keener_rfc_12_rlast_eco.rst`,
  `runs/release_1_1.rst`).

Open:
- The in-one-go build of release 1.1 lacks one `--release` verdict. Release
  1.1's first build was stopped and started again once at a step boundary,
  and its ECO stage was run again after a fix (top run 12 failed sign-off);
  it gives the `--release` verdicts of all three. A second build from an
  empty folder, `make -k -j2 signoff NUM_CORES=8` of `272ea7b`, ended in one
  go with exit 0 in 5 h 42 min: make's sign-off gave SIGNOFF PASS at
  `tree_unit`, `keener_rfc` and `keener_rfc_eco` (29, 30 and 31 checks) and
  every own check of both releases passed, with final databases byte for
  byte those of the first build. Its `--release` runs gave SIGNOFF PASS at
  `tree_unit` and `keener_rfc`; the changed top's had not ended when this
  was written (`runs/release_1_1.rst`, "Second build, in one go"). This
  settles the item that no build from an empty folder had passed `make
  signoff` in one go.
- Margins are thin at FF: +5.6 ps of hold at the top and +4.0 ps flat across
  both levels, inside a tree unit (release 1.1: +5.9 and +4.26 ps).
- The staging read select into `u_issue.word_any` is still the worst setup
  path (+50.2 ps). Its cause, the spread of its 514 loads over the SRAM block
  and the late SRAM clock, stays in the floorplan; the setup margin pays for
  it.
- Figures that rest on the SRAM views are estimates, since those views are
  typical only.

## Using the repository

The design is specified in `doc/plan.rst` (function, floorplan, clocks, power)
and `doc/interface.rst` (ports, registers, handshakes). `doc/integration.rst`
tells a chip integrator how to place and connect the block and lists the
hand-off views. `doc/design_review.rst` keeps the review findings and the
test or run that covers each, and `doc/verification.rst` describes the
testbench and the own checks.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the flow and for each sign-off mode, per level |
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid and bump plan, scan, clock tree, repair |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, and the pending list |
| `scripts/` | the project's own checks and hand-off writers |
| `mk/` | make targets of the checks, the hand-off and the picture |
| `runs/` | run table, run records, the layout picture and the IR maps |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11. Only the ASAP7 platform in `$FLOW_HOME` is
used.

The test command that CI calls is `make ci`. It runs the model's self-test, the
four-state reset check, the register port's core reset view check on the
800 MHz grade's patched copy and on the copy without its synchronizer (which
must fail), the bench fault check (`make bench-faults`: two one-line RTL
faults in copies of that grade's sources, each of which a named run of the
sign-off command's bench check must fail, and the unbroken copy's report,
on which the check must fail), the bad inputs of the IR map, flat timing, bump plan
and M7 band scripts, `signoff run --only lock,design,bench,coverage,mutants`
at both levels and on the 800 MHz grade's patched copy, the tree unit through placement with the placed and
floorplan checks, and `signoff run --early` on the placed tree unit and the
synthesized top. For the 900 MHz grade (`make ci-900`) it runs the same
function checks at `tree_unit_900` and `keener_rfc_900` on the grade's
patched copy, `signoff run --early` of `tree_unit_900` on the placed tree
unit and of `keener_rfc_900` on the grade top's synthesized netlist (with the
placed tree unit's interim views, as for `keener_rfc`), and the bad inputs of
flat timing that need no build.

`make signoff` builds both levels from the sources to GDS, each with a repair
stage on its routed database, runs `signoff run` on the tree unit and then on
the top (beside it, the 800 MHz grade's ECO stage on the routed top, whose
sign-off and own checks follow), and then the own checks: the four-state reset simulation, the register
port's core reset view, the SLVT
share, the scan shift simulation of every chain at both levels, the floorplan
check of the routed top, flat timing across the hierarchy with its electrical
checks, and the IR maps at 1.25 times the workload's power. Run it with
`make -k` and pin `NUM_CORES` (release 1.4's build used `make -k -j2
signoff NUM_CORES=8`, 2 h 43 min to the end of the own checks);
`SIGNOFF_ARGS=--release` makes each sign-off run a release run. Run `make signoff` and `make
signoff-900` in build folders of their own (two checkouts of one commit):
a top's `power` check prices its tree units from the last sign-off run of a
level whose top is `tree_unit`, and both grades have one;
`scripts/stage_times.py` lists the wall time of each stage. `make handoff`
then writes the views of both levels into `build/handoff/`, and the 800 MHz
grade's changed top into `build/handoff/release_1_4/`, as
`doc/integration.rst` lists them, and `make keener_rfc-picture` draws the
layout picture. Only the `signoff` command's verdict SIGNOFF PASS counts as
signed off. A build that moves the recorded figures fails the `record` check
until `signoff run signoff/NAME.toml --record` writes them to
`runs/signoff.csv`.

## RTL freeze

The RTL is frozen at commit `c490bf9`, as `doc/plan.rst` states, and release
1.0 changes no RTL. The die is 289.278 x 360.720 um (aspect 1.25), with the
four tree units of 107.136 x 174.420 um in its corners, both within the
specification's locked die area goals. A later RTL change needs a reason
from a report, a review row or a failing test.
