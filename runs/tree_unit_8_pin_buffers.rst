Tree unit runs 8 and 9: input buffers at the pins, hold margin of the repair stage
==================================================================================

Flat timing of top run 8, now judging slew, failed on two pins inside
``u_tree_3``::

  FAIL: func/SS: max slew 358.71 ps at u_tree_3/hold2828/A (limit 320.00 ps)
  FAIL: func/SS: max slew 341.79 ps at u_tree_3/hold2911/A (limit 320.00 ps)

Both are hold buffers on ``scan_in[0]`` and ``scan_in[1]``. The scan stitch
connects the scan inputs after global placement, when the flow has already
buffered the other ports, so those two inputs had no buffer: the top's
driver reached a hold buffer next to the first flop of each chain, about
60 um inside the unit. On every other input, hold repair had put its
buffers on the port net, between the pin and the flow's port buffer.

Run 8: buffers at the pins
--------------------------

After global placement, ``pin_buffers.tcl`` now gives every data input one
buffer on its pin: the flow's port buffer is moved there, or a new one is
put in for a scan input. The net between pin and buffer is kept from repair,
so hold buffers go in behind the buffer::

  Pin buffers: 4 inserted, 169 moved to their pins

The placed check now has a ``pin buffers`` item. It fails on run 7's
placement (173 of 173 inputs: nets open to repair, ``fill_addr[7]`` 10.2 um
from its pin) and passes on run 8's placement and routed database ("173
inputs each drive one buffer within 10 um of the pin").

Run 8's sign-off failed on one hold path at FF::

  fail hold/func/FF: -0.008801 ns (at least 0), g_walker[1].u_walker/leaf_data[32]$_DFF_P_/QN to leaf_data[32]$_DFFE_PP_/D

The repair stage had ended at -5.86 ps in its own extraction, after
repairing to +10 ps. It reroutes every net, clock nets too, and the capture
clock's leaf buffer on this path (``clkbuf_leaf_13_core_clk_regs``) sits
behind a wire with 160 ps of slew, whose delay moved with the reroute.

Run 9: repair margin
--------------------

Two repair stages ran on run 8's routed database in scratch folders:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - clock nets kept through the reroute
     - stopped in detailed routing: ``[ERROR DRT-0206] checkConnectivity error``
   * - hold margin 20 ps instead of 10
     - +14.43 ps of hold in the stage's extraction (761 hold buffers, against
       84); sign-off's slack, electrical and clocks checks pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
   * - setup, SS
     - +294.0 ps
     - +234.5 ps
     - +241.9 ps
   * - hold, FF
     - +7.0 ps
     - -8.8 ps
     - +11.8 ps
   * - clock slew, TT
     - 29.1 ps
     - 26.5 ps
     - 28.0 ps
   * - port skew
     - 28.0 ps
     - 31.6 ps
     - 30.8 ps
   * - cell area
     - 1,507.8 um2
     - 1,535.7 um2
     - not read

Run 8 had the full sign-off run (one fail besides ``record``, whose setup
figure moved by 60 ps). Run 9 had only the slack, electrical and clocks
checks, on a repair stage that ran at 4 threads; the clean build of the
release runs the whole stage at 8 threads. Setup fell by about 60 ps from
run 7, since the inputs' buffers now sit on the pins and drive the wires
into the unit. The cause of the 160 ps clock wire was not looked into.
