Top grid trial: one set of 2 um M9 straps
=========================================

Top run 8 left one sign-off miss, the deck's M9 maximum width::

  fail rule/M9.W.5: 10 of 'Max. width of M9 : 2000nm' at (140.64, 177.86) in keener_rfc, ...

Its M9 straps were 6 um wide, one per rail on each side of a bump column.
Top run 9 asked pdngen for two 2.8 um straps per rail as two stripe sets of
the same grid, and only the first set was built.

Why the second set was not built
--------------------------------

The grid was built again on top run 8's floorplan database in a scratch
session with only M8 and M9 in the grid and ``set_debug_level PDN Make 3``
and ``PDN Shape 3``. The second set's straps are made and then taken out
when pdngen cuts the grid's shapes against what it has already built::

  [DEBUG PDN-Make] Strap start of make shapes for on layer M9
  [DEBUG PDN-Shape] Adding shape VDD (37.0390, 0.0000) - (39.8390, 360.7200) on M9.
  ...
  [DEBUG PDN-Make] Cutting shapes in "top"
  [DEBUG PDN-Shape] Removing shape VDD (37.0390, 0.0000) - (39.8390, 360.7200) on M9.

The order of the two sets decides which one is kept. With the gap between
the sets' straps widened, a second-set strap stayed only at 3 um or more
from a first-set strap (1 um and 2 um gaps lost every strap, 3 um kept the
VDD straps). Straps of the same net are removed too, so a second set close
beside the first can't add width under a pad. A second grid of its own was
not tried.

The fix
-------

One stripe set of alternating VDD and VSS straps on M9, 2 um wide (the
deck's maximum) on a pitch of 6.25 um, eight straps of each rail in one
bump pitch of 50 um. The first VDD strap is centred 1.5625 um west of the
first bump column, so every 16 um pad covers two whole straps of its own
rail. M8 keeps its 2 um straps at a 10 um pitch, which meet the M8 rule of
the same form.

The power grid stage now lists the M9 straps that pdngen built
(``m9_straps.csv`` in the objects folder), and ``bump_plan.py`` puts four
source points on each strap of the pad's rail that lies whole under the pad.
It stops when a pad has no such strap (``make bump-plan-bad-input`` shows
it, with the two VDD straps of the first column left out). The committed
sources must equal the generated ones.

Judged before routing in full
-----------------------------

The new grid was built on a copy of top run 8's routed database (every
supply wire and supply pin removed, then ``pdn.tcl``, ``pdngen`` and
``post_pdn.tcl``), and ``signoff run signoff/keener_rfc.toml --only ir`` ran
on it in a scratch checkout with the new sources:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 8 (6 um straps)
     - Regridded run 8 (2 um straps)
   * - M9 straps
     - 10 of 6 um
     - 91 of 2 um
   * - source points VDD / VSS
     - 144 / 136
     - 144 / 136
   * - static drop VDD
     - 0.871%
     - 0.550%, at ``clkbuf_1_0__f_core_clk``
   * - static drop VSS
     - 1.412%, at ``u_tree_2``
     - 0.551%, at ``clkbuf_4_0__f_core_clk_regs``

The regridded copy is not a layout: signal routing on M6 in the east-west
channel cut four M6 straps short there.

The full run
------------

Top run 10 built this grid from the floorplan on (with the new unit input
buffers and tree unit run 8's views) and routed it. Sign-off's ``drc`` found
no marker of any rule, so the pending row had nothing under it::

  fail pending/rule/M9.W.5: nothing fails under the pending row keener_rfc:drc:rule/M9.W.5: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 8
     - Top run 10
   * - M9.W.5 markers
     - 10
     - 0
   * - static drop VDD
     - 0.871%, at ``u_tree_1``
     - 0.761%, at ``u_tree_1`` (53.108, 268.03)
   * - static drop VSS
     - 1.412%, at ``u_tree_2``
     - 1.309%, at ``u_tree_2`` (235.71, 87.453)

The full run gained far less than the regridded copy promised. Its worst
points are where they were in run 8, at the tree units, which suggests that
the path below M8 into the units sets most of the drop; that was not
analysed further, and neither was why the regridded copy read so much
lower.
