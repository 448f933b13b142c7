Runs
====

Each run that decided something has a record beside this table. Timing is at
the SS corner with 5% OCV and the specification's uncertainties, and hold at
the FF corner. Figures that rest on the typical-only SRAM views or on interim
tree unit views are estimates.

.. list-table:: Tree unit
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - clock tree, global route
     - +237.9
     - 0
     - +14.2
     - 0
     - not routed
     - 1,479
     - ``tree_unit_1_flat_walkers.rst``
   * - 2
     - clock tree, global route
     - +259.4
     - 0
     - +14.9
     - 0
     - not routed
     - 1,550
     - ``tree_unit_2_walker_regions.rst``
   * - 3
     - detailed route, stopped (DRT-0255)
     - +236.9
     - 0
     - +14.0
     - 0
     - n/a
     - 1,543
     - ``tree_unit_3_sram_pin_tracks.rst``
   * - 4
     - routed, extracted
     - +166.3
     - 0
     - +3.2
     - 0
     - 5 router markers
     - 1,557
     - ``tree_unit_4_routed.rst``
   * - 5
     - routed, full sign-off
     - +258.7
     - 0
     - -5.1
     - 0
     - 0 router, 0 beyond stock
     - 1,533.8
     - ``tree_unit_5_first_signoff.rst``
   * - 6
     - repaired on the routed database, full sign-off
     - +257.3
     - 0
     - +9.8
     - 0
     - 0 router, 0 beyond stock
     - 1,534.4
     - ``tree_unit_6_routed_repair.rst``
   * - 7
     - pins on M4, finer M5 straps, SRAM clock buffers; full sign-off passes
     - +294.0
     - 0
     - +7.0
     - 0
     - 0 router, 0 beyond stock
     - 1,507.8
     - ``tree_unit_7_signed_off.rst`` (rebuilt bit for bit by top run 8's
       clean build)
   * - 8
     - inputs buffered at their pins; full sign-off fails hold by 8.8 ps
     - +234.5
     - 0
     - -8.8
     - 0
     - 0 router, 0 beyond stock
     - 1,535.7
     - ``tree_unit_8_pin_buffers.rst``
   * - 9
     - trial: hold margin of 20 ps in the repair stage; slack, electrical and
       clocks checks only
     - +241.9
     - 0
     - +11.8
     - 0
     - not checked
     - not read
     - ``tree_unit_8_pin_buffers.rst``
   * - 10
     - release 1.0: clean build of ``6072c78``, full sign-off with
       ``--release``
     - +241.9
     - 0
     - +11.8
     - 0
     - 0 router, 0 in sign-off
     - 1,585.0
     - ``release_1_0.rst``

.. list-table:: Top level
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - placement, stand-in unit
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - ``keener_rfc_1_bringup.rst``
   * - 2
     - global placement, placeholder unit
     - -71.1
     - -267.3
     - n/a
     - n/a
     - not routed
     - n/a
     - ``keener_rfc_2_constraints.rst``
   * - 3
     - clock tree; global route stopped (DRT-0073)
     - +5.7
     - 0
     - +14.8
     - n/a
     - not routed
     - n/a
     - ``keener_rfc_3_interim_views.rst``
   * - 4
     - global route, interim unit views
     - +7.8
     - 0
     - -9.9
     - 0
     - not routed
     - 3,758
     - ``keener_rfc_4_mirrored_pins.rst``
   * - 5
     - global route, interim unit views
     - +8.1
     - 0
     - n/a
     - 0
     - not routed
     - n/a
     - ``keener_rfc_5_registered_tile_count.rst``
   * - 6
     - routed, GDS, on the routed unit's views
     - +90.7
     - 0
     - +4.3
     - 0
     - 1,261 router markers
     - 3,714
     - ``keener_rfc_6_routed_views.rst``
   * - 7
     - routed, GDS, unit pins on M4
     - -26.4
     - -710.7
     - n/a
     - 0
     - 2 router markers
     - n/a
     - ``keener_rfc_7_unit_pins_on_m4.rst``
   * - 8
     - make signoff from a clean checkout, repaired, GDS, full sign-off
     - +9.5
     - 0
     - +5.4
     - 0
     - 0 router; 10 M9.W.5 markers in sign-off
     - 3,819
     - ``keener_rfc_8_clean_build.rst``
   * - 9
     - trial: 2.8 um M9 straps, BUFx4 unit input buffers; taken back
     - +10.6
     - 0
     - +9.8
     - 0
     - 0 router; drc not finished
     - n/a
     - ``keener_rfc_9_m9_straps.rst``
   * - 10
     - trial in the project's build folder: one set of 2 um M9 straps, BUFx4
       at every unit input, tree unit run 8's views; full sign-off
     - +64.9
     - 0
     - +9.6
     - 0
     - 0 router, 0 in sign-off
     - 3,825
     - ``keener_rfc_10_unit_inputs.rst``, ``keener_rfc_10_m9_grid.rst``,
       ``keener_rfc_10_select_path.rst``
   * - 11
     - release 1.0: clean build of ``6072c78``, setup repair margin of 100 ps,
       full sign-off with ``--release``
     - +50.2
     - 0
     - +5.6
     - 0
     - 0 router, 0 in sign-off
     - 3,821.5
     - ``release_1_0.rst``
   * - 12
     - release 1.1 ECO (RLAST check) on run 11's routed top, stage of
       ``3f61320``; 225 cells added, 5 removed, 335 nets rerouted
     - +50.2
     - 0
     - +5.9
     - n/a
     - 0 router; sign-off ``routing`` failed (router patches dropped by
       extraction before the database was written), ``lvs`` 5 wires
     - n/a
     - ``keener_rfc_12_rlast_eco.rst``
   * - 13
     - release 1.1 ECO, stage of ``1c71283`` (database written before
       extraction); sign-off with ``--record`` and then ``--release``:
       SIGNOFF PASS, ``frozen`` and ``equiv`` passing
     - +50.2
     - 0
     - +5.9
     - n/a
     - 0 router, 0 in sign-off
     - 3,840.2
     - ``keener_rfc_12_rlast_eco.rst``, ``release_1_1.rst``
   * - 14
     - release 1.3 at 800 MHz: the ECO stage of ``f2f5c39`` (RLAST check and
       register port mend) on the release build's 1.0 top; 237 cells added,
       11 removed, 519 nets rerouted; sign-off with ``--release``: SIGNOFF
       PASS, 31 checks
     - +50.2 (flat +50.21)
     - 0
     - +5.9 (flat +4.28)
     - n/a
     - 0 router, 0 in sign-off
     - 3,840.6
     - ``release_1_3.rst``
   * - 15
     - release 1.4 at 800 MHz: the ECO stage of ``a1e1cd6`` (RLAST check,
       acknowledge mend and the port's core reset view) on release 1.0's
       top; 393 cells added, 93 removed, 622 nets rerouted in the stage. Run
       on release 1.3's build (trial) and on the ``84bc41e`` build, with the
       same DEF and netlist; sign-off on the trial build: SIGNOFF FAIL on
       ``record`` alone (``excepted_endpoints`` 1,338, recorded 1,336),
       then, with the figure recorded, SIGNOFF PASS, 31 checks. In the
       release build of ``01b8f2c``: the same cells and figures, SIGNOFF
       PASS with ``--release``, 31 checks. In the build of ``12fd554``, whose
       bench has two more tests: the same, SIGNOFF PASS with ``--release``
       (``release_1_4_bench_tests.rst``)
     - +50.2 (flat +50.21)
     - 0
     - +5.8 (flat +4.24)
     - n/a
     - 0 router, 0 in sign-off
     - 3,845.3
     - ``release_1_4.rst``
   * - 900-1
     - 900 MHz grade, trials to global route and first build
       (stopped at global route, GRT-0116)
     - +20.0 at global route
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - ``keener_rfc_900_1_trials.rst``
   * - 900-3
     - 900 MHz grade, third build (``5ebbb2b``): routed, repeater stage;
       sign-off with ``--record``: SIGNOFF FAIL, ``frozen`` (pins moved by
       the pin placer) and ``clocks`` (62.3 ps TT clock slew) failing
     - +26.3
     - 0
     - +9.0
     - 0
     - 0 in sign-off
     - 3,816.6
     - ``keener_rfc_900_1_trials.rst``, ``release_1_2.rst``
   * - 900-4
     - 900 MHz grade, fourth build (pins from release 1.0's outline DEF,
       repair stage of ``069fa19``); sign-off with ``--record``: SIGNOFF
       PASS, 30 checks; flat timing FAIL, -2.63 ps at ``scan_out[13]``
     - +33.9 (flat -2.63)
     - 0 (flat -2.63)
     - +7.05
     - 0
     - 0 in sign-off
     - 3,818.95
     - ``keener_rfc_900_1_trials.rst``
   * - 900-5
     - 900 MHz grade, fourth build's routed top with the repair stage of
       ``55594b1`` (resistance-aware last route); sign-off with
       ``--record``: SIGNOFF PASS, 30 checks; flat timing PASS; release
       1.2's layout
     - +58.2 (flat +20.80)
     - 0
     - +9.77 (flat +7.00)
     - 0
     - 0 in sign-off
     - 3,818.95
     - ``keener_rfc_900_1_trials.rst``, ``release_1_2.rst``
   * - 900-6
     - release 1.3 at 900 MHz: new run of the grade from the mended copy
       (``8a8b539``), release 1.2's flow and repair stage; sign-off with
       ``--release``: SIGNOFF PASS, 31 checks; flat timing PASS
     - +48.4 (flat +27.51)
     - 0
     - +7.10 (flat +4.14)
     - 0
     - 0 in sign-off
     - 3,774.3
     - ``release_1_3.rst``
   * - 900-7
     - release 1.4 at 900 MHz, first build: new run from the copy with the
       core reset view (``84bc41e``), release 1.2's flow; sign-off with
       ``--release``: SIGNOFF FAIL, ``electrical`` (328.3 ps of slew at a
       unit input buffer fed by a BUFx2) and ``record``
       (``excepted_endpoints``)
     - +47.2
     - 0
     - +10.26
     - 0
     - 0 in sign-off
     - 3,813.4
     - ``release_1_4.rst``
   * - 900-8
     - run 900-7's routed top with the repair stage of ``b5fc505`` (drivers
       of unit input buffers made BUFx4), in a working build; sign-off:
       SIGNOFF PASS, 31 checks. In the release build of ``01b8f2c``: the
       same DEF and netlist, SIGNOFF PASS with ``--release``, 31 checks. In
       the build of ``12fd554``, whose bench has two more tests: the same
       figures, SIGNOFF PASS with ``--release``
       (``release_1_4_bench_tests.rst``)
     - +64.1 (flat +32.80)
     - 0
     - +9.81 (flat +7.06)
     - 0
     - 0 in sign-off
     - 3,814.6
     - ``release_1_4.rst``
