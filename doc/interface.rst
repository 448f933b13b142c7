KEENER-RFC interface
====================

KEENER-RFC has four interfaces: an AXI4 read master that fetches depth windows
and the forest model, an AXI4-Stream master that sends the labels, a register
port on its own clock, and the scan port. The function behind them is given in
:doc:`plan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - core clock, 800 MHz, or 900 MHz in the speed grade of release 1.2; the
       AXI4 and AXI4-Stream ports are synchronous to it
   * - ``core_rst_n``
     - in
     - core reset, asynchronous, active low; also the reset of the fabric port
   * - ``reg_clk``
     - in
     - register port clock, up to 100 MHz, asynchronous to ``core_clk``; it
       may stop while no access is under way
   * - ``reg_rst_n``
     - in
     - register port reset, asynchronous, active low

Each reset must be held low for at least 4 cycles of its own clock with the
clock running. After reset every handshake output (``m_axi_arvalid``,
``m_axi_rready``, ``m_axis_tvalid``, ``reg_ack``) and ``m_axis_tlast`` and
``m_axis_tuser`` are known. The data outputs (``m_axi_araddr``, ``m_axi_arlen``,
``m_axis_tdata``) are undefined until the first transfer, while their valid is
low. What a reset of one domain alone does is given in :doc:`plan`.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axi_araddr[31:0]``
     - out
     - burst address, always a multiple of 16
   * - ``m_axi_arlen[7:0]``
     - out
     - beats minus one, at most 15
   * - ``m_axi_arsize[2:0]``
     - out
     - always 4 (16-byte beats)
   * - ``m_axi_arburst[1:0]``
     - out
     - always 1 (INCR)
   * - ``m_axi_arvalid``
     - out
     - address valid
   * - ``m_axi_arready``
     - in
     - address ready
   * - ``m_axi_rdata[127:0]``
     - in
     - read data
   * - ``m_axi_rresp[1:0]``
     - in
     - read response; 2 and 3 are errors
   * - ``m_axi_rlast``
     - in
     - last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - read data valid
   * - ``m_axi_rready``
     - out
     - read data ready

The master uses one ID (none is driven; the interconnect ties ``ARID`` to 0),
so read data returns in order. ``ARCACHE`` and ``ARPROT`` are not driven and
should be tied to 0. Addresses and controls are held stable while
``m_axi_arvalid`` waits for ``m_axi_arready``. No burst crosses a 4 KB
boundary: a window row that would cross one is split into two bursts there. At
most 16 bursts are outstanding.

``m_axi_rready`` is high whenever the core domain is out of reset (from the
third ``core_clk`` edge after ``core_rst_n`` rises), since every beat of an
outstanding burst has a place to go. The master counts the beats of each
burst itself, from its own ``ARLEN``, and checks ``m_axi_rlast`` against that
count. A beat whose ``m_axi_rlast`` is high before the burst's last beat, or
low on its last beat, sets ``STATUS.RLAST_ERROR`` until the next start. The
beat is stored and counted as any other, so the burst still ends after the
number of beats that the master asked for, and the frame goes on. The check
applies to model and window bursts alike. This check is added by the ECO of
release 1.1; the release 1.0 netlist does not read ``m_axi_rlast``.

A beat with an error response (``SLVERR`` or ``DECERR``) is stored as returned,
the frame goes on, and ``STATUS.AXI_ERROR`` is set until the next start.

Label stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axis_tdata[63:0]``
     - out
     - pixel beat or count beat (formats in :doc:`plan`)
   * - ``m_axis_tuser``
     - out
     - 0 on a pixel beat, 1 on a count beat
   * - ``m_axis_tlast``
     - out
     - set on the last count beat of each tile
   * - ``m_axis_tvalid``
     - out
     - beat valid
   * - ``m_axis_tready``
     - in
     - beat ready

A beat is transferred on a rising edge of ``core_clk`` with both
``m_axis_tvalid`` and ``m_axis_tready`` high. ``m_axis_tvalid`` never falls and
the beat never changes until it is transferred, except in a core reset.

``m_axis_tready`` may stay low for any time. The block then stops issuing
pixels once its result buffer could not take every pixel in flight, and goes on
when the stream moves again; no result is dropped or reordered. The stream
carries no gap within a tile that the block could have filled, but you must not
rely on any timing between beats.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr[3:0]``
     - in
     - register word address; stable while ``reg_req`` is high
   * - ``reg_wdata[31:0]``
     - in
     - write data; stable while ``reg_req`` is high
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - acknowledge

All are synchronous to ``reg_clk``. An access is a four-phase handshake:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid in the same cycle.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You may raise ``reg_req`` for the next access
   right after the ``reg_clk`` edge at which ``reg_ack`` is seen low.

An access takes at most 12 ``reg_clk`` cycles when no reset meets it.
``reg_rdata`` holds the last
read's data until the next read completes, and is 0 after ``reg_rst_n``.

Requests meeting resets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``reg_req`` high while ``reg_rst_n`` is low or in the two cycles after
       it rises
     - not taken until the register domain is out of reset; the request is
       then served normally, since it is still high
   * - ``core_rst_n`` asserted during an access, before ``reg_ack``
     - ``reg_ack`` is withheld while the core domain is in reset; the access is
       performed once after the core leaves reset (a read returns the reset
       value, a write lands in the cleared register)
   * - ``core_rst_n`` asserted after ``reg_ack`` has risen, before ``reg_req``
       falls
     - the access is complete and is not repeated; ``reg_ack`` falls while the
       core is in reset, rises again once it is out of reset if ``reg_req`` is
       still high, and the handshake ends normally when ``reg_req`` falls
   * - ``reg_rst_n`` asserted during an access
     - ``reg_ack`` falls at once and the access is abandoned. If the core had
       performed it, it stays performed; otherwise it is never performed. A
       request still high when the domain leaves reset is then served as a
       new access (first row)

A core reset that asserts within three ``reg_clk`` cycles before the edge at
which ``reg_ack`` is first seen high may take either of the two ``core_rst_n``
rows.

Registers
~~~~~~~~~

Every register is 32 bits. Bits not listed read as 0 and ignore writes.
Unmapped addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START``: start a frame; bit 1 ``LOAD_MODEL``: with ``START``,
       load the model first; without ``START`` the write does nothing. Reads
       as 0.
   * - 1
     - ``STATUS``
     - R
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``AXI_ERROR``, bit 3
       ``MODEL_VALID``, bit 4 ``LOCKSTEP_ERROR``, bit 5 ``RLAST_ERROR``
       (release 1.1)
   * - 2
     - ``FRAME_BASE``
     - RW
     - 0
     - bits 31:4, byte address of pixel (0, 0)
   * - 3
     - ``FRAME_STRIDE``
     - RW
     - 0
     - bits 19:4, bytes from one row to the next
   * - 4
     - ``FRAME_WIDTH``
     - RW
     - 0
     - bits 15:0, frame width in pixels
   * - 5
     - ``FRAME_HEIGHT``
     - RW
     - 0
     - bits 15:0, frame height in pixels
   * - 6
     - ``MODEL_BASE``
     - RW
     - 0
     - bits 31:4, byte address of node 0 of tree 0
   * - 7
     - ``TILE_COUNT``
     - R
     - 0
     - bits 15:0, tiles whose last beat has been sent in this frame, modulo
       65,536
   * - 8
     - ``ID``
     - R
     - ``0x4B524643``
     - block identifier

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - ``BUSY``
     - by a start
     - when the last beat of the frame is accepted
   * - ``DONE``
     - when the last beat of the frame is accepted
     - by a start
   * - ``AXI_ERROR``
     - by a read beat with an error response
     - by a start
   * - ``MODEL_VALID``
     - when a model load completes
     - by a core reset, and by a start that loads the model (until the load
       completes)
   * - ``LOCKSTEP_ERROR``
     - when the four tree units return different pixel tags in one cycle
     - by a start
   * - ``RLAST_ERROR``
     - by a read beat whose ``m_axi_rlast`` disagrees with the master's own
       count of its burst
     - by a start

``LOCKSTEP_ERROR`` guards the lockstep of the units and is never set in normal
operation.

``AXI_ERROR``, ``RLAST_ERROR``, ``BUSY``, ``DONE`` and ``TILE_COUNT`` read
their new value from the second ``core_clk`` edge after the edge that transfers
the beat that changes them: the error or faulty read beat, a tile's last stream
beat, or the frame's last stream beat. ``MODEL_VALID`` reads its new value from
the third edge after the last model beat, and after a start with no tiles
``BUSY`` and ``DONE`` change from the fourth. A read in between returns either
value.

``RLAST_ERROR`` is added by the ECO of release 1.1 and reads 0 in release
1.0. When the last read beat of a frame is the faulty one, the bit is set
before ``DONE`` rises. A beat with
an error response and a wrong ``m_axi_rlast`` sets ``AXI_ERROR`` and
``RLAST_ERROR`` together. A core reset clears the bit, as it clears the other
status bits.

Requests meeting one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to ``FRAME_BASE``, ``FRAME_STRIDE``, ``FRAME_WIDTH``,
       ``FRAME_HEIGHT`` or ``MODEL_BASE`` during a frame
     - the register takes the value at once and reads it back; the running
       frame keeps the values copied at its start
   * - ``START`` while ``BUSY`` is set
     - ignored; the running frame goes on and ``LOAD_MODEL`` is ignored too
   * - a taken ``START`` and a read beat with a wrong ``m_axi_rlast`` in one
       cycle
     - the start wins and ``RLAST_ERROR`` reads 0; this cannot happen within a
       frame, because every beat of a frame arrives while ``BUSY`` is set and
       ``START`` is ignored then
   * - a read of ``STATUS`` or ``TILE_COUNT`` in the cycle that the core updates
       it
     - returns the value either before or after the update
   * - a read during a reset of the core domain
     - completes after the core leaves reset, with the reset values
   * - ``m_axis_tready`` low
     - the issue stops while pixels in flight could overflow the result buffer;
       nothing is dropped

Scan port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - 1 shifts every chain
   * - ``test_mode``
     - in
     - 1 in every test mode: bypasses the reset synchronizers and holds every
       clock gate open
   * - ``scan_in[22:0]``
     - in
     - chain inputs
   * - ``scan_out[22:0]``
     - out
     - chain outputs

Chains 0 to 15 lie in the tree units, chain ``4k + j`` being chain ``j`` of
``u_tree_k``. Chains 16 to 21 hold the top's ``core_clk`` flops and chain 22 its
``reg_clk`` flops. Every chain is at most 1,500 flops long. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. In
functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored.

900 MHz speed grade
-------------------

Release 1.2 runs ``core_clk`` at up to 900 MHz. Its ports, pin order,
registers, reset values and handshakes are those of release 1.1, the
``RLAST_ERROR`` bit included, and a tile takes the same number of core clock
cycles. Nothing else differs for you: at 900 MHz the block does the same work
in 8/9 of the time, and the AXI4 and label stream budgets outside the block
stay at 625 ps and 500 ps.
