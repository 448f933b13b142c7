Top run 10: unit inputs driven at their pins, new grid
======================================================

Top run 10 was built in the project's own build folder from the floorplan
on, with the M9 grid of one 2 um stripe set, a BUFx4 next to every tree unit
input pin at the top, and tree unit run 8's views, whose inputs are buffered
at their pins inside the unit. It had no setup repair margin yet. Its first
attempt stopped in ``3_4_place_resized``::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'unit_input_buffer_3904777/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net3417

so only the net behind each unit input buffer is kept from repair now, not
the buffer itself. The second attempt ran to GDS.

Flat timing now judges slew, capacitance and fanout. On top run 8 it failed
on the two unit scan inputs; on top run 10 no pin is over a limit:

.. list-table::
   :header-rows: 1

   * - Figure, flat timing
     - Top run 8
     - Top run 10
   * - worst slew at SS
     - 358.71 ps at ``u_tree_3/hold2828/A`` (2 over 320 ps in each mode)
     - 293.49 ps at a unit input buffer's input, none over
   * - worst capacitance
     - 16.97 fF
     - 17.72 fF
   * - setup at SS
     - +9.46 ps
     - +64.95 ps
   * - hold at FF
     - +5.37 ps
     - -14.27 ps at ``u_tree_2/leaf_data[32]`` (8 endpoints in each mode)

The hold miss is tree unit run 8's own (-8.8 ps in its sign-off), 5.5 ps
worse when timed flat, inside every copy. Tree unit run 9's repair margin
is meant for it. The top's floorplan check passed with its new item::

  PASS: 0 of 692 tree unit inputs without a BUFx4 or stronger within 10 um

The top's repair stage started from +60.0 ps of setup and +8.98 ps of hold
in its own extraction, and ended at +64.95 and +9.63. Sign-off passed 27
checks and failed three: ``drc`` only on the M9 pending row that no longer
had a marker under it, ``levels`` because tree unit run 8's sign-off failed,
and ``record`` on the setup figure, which moved from +9.5 to +64.9 ps.
Static drop was 0.761% on VDD and 1.309% on VSS, power 118.12 mW, and the
cell area 3,825.3 um2.
