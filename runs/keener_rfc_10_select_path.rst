Top setup: the staging read select into word_any
================================================

Top run 8 met setup only after its repair stage, which fixed 24 misses at
SS, all from ``u_staging.read_select[0]`` to ``u_issue.word_any[*]``. The
path was read with OpenSTA on run 8's own databases at each stage, with the
flow's SS Liberty, SDC and layer resistances, and with the run's SPEF after
routing. Those readings give the flow's own figures (-20.41 ps at route,
+9.46 ps after the repair stage).

Where the slack went
--------------------

The path did not have 200 ps at placement. That figure belongs to the paths
that the SRAMs launch into ``word_any``. The select path had +78.2 ps:

.. list-table:: ``read_select[0]`` to ``word_any[48]``, SS, ps
   :header-rows: 1

   * - Part
     - Place
     - CTS
     - Global route
     - Route
     - Repair stage
   * - slack
     - +78.2
     - +73.1
     - +4.8
     - -20.4
     - +9.5
   * - clock penalty (launch less capture less CRPR)
     - 0
     - 11.0
     - 26.9
     - 32.0
     - 31.7
   * - select tree, five buffers
     - 382.8
     - 380.2
     - 386.6
     - 392.8
     - 366.8
   * - select tree wires
     - 52.5
     - 53.8
     - 75.5
     - 90.3
     - 88.5
   * - mux, foreground and OR logic
     - 467.8
     - 470.9
     - 486.2
     - 485.4
     - 486.2
   * - ``capture_any`` buffer and its wire
     - 113.2
     - 112.8
     - 120.7
     - 121.1
     - 119.2
   * - library setup
     - 29.0
     - 23.9
     - 24.1
     - 24.1
     - 24.1

Of the 98.6 ps lost, the wires took 37.8 ps, the other data path parts 33.7
ps and the clock 32.0 ps. The largest step is from the clock tree to global
route (-68.3 ps). One net shows it best::

    55   50.29  140.89   70.41  749.91 ^ place4240/Y (BUFx5_ASAP7_75t_L)
                213.15   58.47  808.38 ^ place4238/A (BUFx2_ASAP7_75t_L)

``net4239`` had 36 um of half perimeter at placement and was routed for
70.7 um on M2 and M3, and its wire delay rose from 27 to 58 ps.

The cause is in the floorplan. Bit 0 of the read select chooses between the
lower and the upper SRAM of each column, whose read pins are 85 um apart,
and the two columns are 33.4 um apart across the SRAM block. The select
therefore drives 514 mux inputs spread over x 120 to 165 um and y 24 to 146
um, and its buffer tree runs from the flop at y 145 down to y 95 and back up
to a mux gate 27 um from the flop. The launch clock leaf of the select flop
is fed from the far side of the SRAM block over 107 um of wire (27 ps, 90 ps
of slew). The reserved M7 bands caused no detour: one net of the path uses
M7, and it routed shorter than its guides. The flow repaired setup to 0 ps on
estimated wires, and the path stayed positive until detailed routing, so no
repair ever touched it.

Trials
------

Each trial started from run 8's synthesis in a scratch folder, and an
unchanged trial gave run 8's figures through global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Select path at CTS / global route (ps)
     - Design setup at global route (ps)
   * - unchanged
     - +73.1 / +4.8
     - +4.8
   * - setup repair margin of 100 ps
     - +120.2 / +122.2
     - +103.2
   * - lower SRAMs mirrored (MX, R180), read pins facing the gap
     - +165.9 / +139.2
     - +2.4, on an SRAM-launched path
   * - one read flag per SRAM (RTL)
     - +161.8 / +144.5
     - +83.2, on an SRAM-launched path

Both structural trials shorten the select path but hand the worst slack to
the paths that the SRAMs launch, whose clock arrives 89 ps after the capture
flop's at route: each SRAM clock pin hangs from its own BUFx4 on the nearest
leaf. They would need the SRAM clock moved up the tree as well, and the RTL
trial a reason to break the RTL freeze, so neither was taken.

The margin trial was routed (0 router markers) and timed on its own SPEF:
setup +52.09 ps at SS with no repair stage (TNS 0, against -216.4 ps in run
8), ``read_select[0]`` to ``word_any[48]`` at +89.72 ps, and hold +0.89 ps at
FF before any hold repair on the routed database. The margin changed nine
cells (two Vt swaps at the clock tree, four upsizes and three Vt swaps at
global route). Its worst path into ``word_any`` still lost 47 ps from global
route to route, so a margin much below 100 ps would not hold.

The fix
-------

``SETUP_SLACK_MARGIN = 100`` for the top: the clock tree and global route
stages repair setup to 100 ps. The tree unit keeps 0. The floorplan cause,
the spread of the select's loads and the late SRAM clock, stays, and the
margin pays for it with nine cells.

Result
------

.. list-table:: Worst setup path of the top, SS
   :header-rows: 1

   * - Stage
     - Top run 8
     - Top run 11 (release build, margin of 100 ps)
   * - clock tree
     - +73.1 ps
     - +100.4 ps
   * - global route
     - +4.8 ps
     - +100.7 ps
   * - detailed route, before the repair stage
     - -20.4 ps (24 misses)
     - +37.4 ps, no miss
   * - sign-off
     - +9.5 ps
     - +50.2 ps, ``read_select[0]`` to ``word_any[55]``

The routed top of the release build met setup before its repair stage. The
select path is still the worst one, and it still lost 63 ps from global route
to detailed route, which the margin covered. Top run 10, without the margin,
routed at +60.0 ps in the repair stage's extraction, so placement differences
move this path by tens of picoseconds from run to run.
