PLL supply pins
===============

The PLL (``pcr_pll``, 40 × 30 µm at the centre of the spine) has two VDD and two VSS pins on M7, each 0.576 µm wide
and as tall as the block. The top's grid reaches them only where its M8 straps cross them. These are 2 µm wide at a
6 µm pitch a rail and alternate VDD and VSS over the PLL, under the M9 straps of the same pitch. Release 2.0's top
reads 0.98% of VDD at the PLL's supply pins against a bound of 1%, where release 1.3 read 0.85%. This record finds the
cause and brings the figure down by a change of metal that a metal-only ECO of release 2.0 can carry.

Every sign-off figure below comes from ``signoff run signoff/pcr_top_c32.toml --only power,ir,grid,routing -j 4`` on
copies of release 2.0's databases, with the slice's sign-off report of release 2.0 in place (the top's power reads
366.8 mW), and the PLL figures from the project's drop target script on these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
   * - ``so_ir_1``
     - Release 2.0's routed top, unchanged
   * - ``so_ir_2``
     - Release 2.0's routed top after ``flow/pll_straps.tcl``
   * - ``so_drc_3``
     - As ``so_ir_2``, ``--only drc,lvs``

How sign-off reads the PLL
--------------------------

The drop analysis draws the PLL's current at one node tied to the middle of both VDD pins (``u_clocking/u_pll`` at
136.392 µm in ``ir/VDD.voltage.csv``), so the figure is the drop at the pins' middles. It draws 12.0 mA there, 8.41 mW,
because the PLL counts with both its Liberty leakage of 4.2 mW and the configuration's ``power.macro_mw`` of 4.2 mW.
The same 8.4 mW was drawn in release 1.3. Integration notes, section Supplies, give the PLL 4.2 mW and 6 mA, so at the
plan's current every PLL figure in this record would be about half.

Cause
-----

The middle of each VDD pin lies under a VSS M8 strap (135.16 to 137.16 µm). The nearest VDD M8 straps cross the pin
1.8 µm above and 2.2 µm below it, so all the current leaves the pin's middle along the 0.576 µm pin itself, at
0.70 Ω/µm. The edge currents of ``ir/VDD.current.csv`` in ``so_ir_1`` give 3.43 mA upwards and 2.71 mA downwards at
the left pin (3.29 and 2.58 mA at the right one), which is 4.3 mV of the 6.86 mV in those 2 µm of M7 alone. The other
2.6 mV lie in the vias, M8 and M9 between the pins and the bump feed points. An analysis run with the PLL's current
alone reads 6.82 mV, so the rest of the die adds 0.04 mV.

The step from release 1.3 comes from the bumps. The PLL and the grid rows keep their heights, and the pins meet the
same M8 straps as in release 1.3. The bump array counts from the die's corner, however, and the die grew by 25 µm, so
the PLL moved 12.5 µm to the right against the bumps. In release 1.3 the feed points of a VDD pad lay on the M9 strap
1.2 µm beside the left VDD pin. In release 2.0 the nearest lie on the M9 straps at 174.08 and 204.08 µm, 5.3 µm from
the left pin and 8.7 µm from the right one. Runs of the drop map's analysis with the bump array moved by two strap
pitches show this.

.. list-table:: PLL VDD pins, analysis of ``scripts/pll_drop_map.tcl``
   :header-rows: 1

   * - Layout
     - Feed points
     - Drop
   * - Release 2.0
     - ``signoff/pcr_top.bumps.toml``
     - 0.980% (equal to ``so_ir_1``)
   * - Release 2.0
     - the same, 12 µm to the right
     - 0.854%
   * - Release 1.3
     - release 1.3's, as signed off
     - 0.849% (equal to release 1.3's sign-off)
   * - Release 1.3
     - release 1.3's, 12 µm to the left
     - 0.947%

Drop map
--------

.. image:: pll_drop.png

The picture shows the VDD drop on M7 and M8 around the PLL in release 1.3, in ``so_ir_1`` and in ``so_ir_2``, with
the feed points, the M9 VDD straps and the via arrays. ``scripts/pll_drop_map.tcl`` solves the net in OpenROAD with
sign-off's feed points, the instance power of each run's power report and sheet resistances from the platform's
figures (M8 and M9 take M7's), and writes the drop of each layer on a 0.5 µm grid. ``scripts/pll_drop_map.py`` draws
it, and needs matplotlib. Its PLL figure equals sign-off's to the microvolt on all three layouts. In release 2.0 the
darkest spots are the pins' middles, where the current runs along the pin between the two VDD straps.

Change
------

``flow/pll_straps.tcl`` works on a routed top database with the release's grid. For each M7 VDD pin of every
``pcr_pll`` with a VSS M8 strap over its middle, it does the following:

* opens the VSS strap from 1 µm before to 1 µm after a bridge, and removes the VSS via arrays to M7 and M9 in the
  opening,
* lays a VDD M8 bridge over the pin's middle in that row, from the pin to the nearest VDD M9 strap,
* joins the bridge to the pin, to any VDD M7 strap under it and to the M9 strap, with the grid's own via arrays (V7
  at a 78 nm cut pitch, V8 at 114 nm).

The 1 µm gap is the spacing that the wide M8 straps keep to each other. Cells, signal wires, ports, pin shapes and the
M9 straps are not touched, and a pin already bridged is left as it is, so a second run changes nothing. The script
uses odb commands only and runs in either layout tool.

M7 alone cannot do this. The M7 width table ends at 0.544 µm and M7 runs one way, so a strap beside the pin would join
it only through the same M8 straps and would shorten nothing from the pin's middle. Only metal over the middle shortens
that path, and the M8 row there is VSS. The bridges end at the nearest VDD M9 strap, which no feed point reaches. A
bridge on to a fed strap would have to pass under a VSS M9 strap and open more of the VSS row, and was not needed for
the bound.

.. list-table:: Bridges on release 2.0's top (row 135.16 to 137.16 µm)
   :header-rows: 1

   * - VDD pin
     - Bridge, µm
     - VSS strap opened, µm
     - Via arrays added
     - VSS via arrays removed
   * - 179.108 to 179.684
     - 179.080 to 181.080
     - 178.080 to 182.080
     - V7 on the pin, V8 to the M9 strap at 180.08
     - V7 at 180.48
   * - 195.108 to 195.684
     - 195.108 to 199.080
     - 194.108 to 200.080
     - V7 on the pin and on the M7 strap at 197.624, V8 to the M9 strap at 198.08
     - V7 at 193.98, 196.68 and 199.38, V8 at 195.08

The layout tool sourced the script on release 2.0's routed database and wrote the DEF of ``so_ir_2``. That DEF differs
from release 2.0's in 20 lines of the supply nets only. Its components, pins and signal nets are equal to release
2.0's, and ``flow/bumps.py`` writes the same feed points from it as ``signoff/pcr_top.bumps.toml``. The GDS was streamed
with the top's settings of ``flow/gds.py``, which stream release 2.0's DEF to a GDS equal byte for byte to release
2.0's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_ir_1``
     - ``so_ir_2``
   * - PLL supply pins, VDD (bound 1%)
     - 0.980%, 6.86 mV
     - 0.536%, 3.75 mV
   * - PLL supply pins, VSS
     - 0.403%
     - 0.424%
   * - Top's worst drop, VDD / VSS (bound 2%)
     - 1.4523% / 1.2837%
     - 1.4523% / 1.2837%
   * - Top and slice together, worst, VDD / VSS (bound 3%)
     - 2.090% / 1.902% (``u_slice1``)
     - 2.090% / 1.902% (``u_slice1``)
   * - Power
     - 366.8 mW
     - 366.8 mW
   * - grid, routing
     - pass
     - pass, 0 routing violations, 0 shorts, 0 of 31,866 nets open

The drop target script on ``so_ir_2`` prints::

    VDD   PLL supply pins                       0.536    1.000  pass
    VSS   PLL supply pins                       0.424    1.000  pass

The PLL's VDD figure falls by 0.44 points to 0.536%, 0.31 points under release 1.3's 0.85%. The VSS pins lose 0.02
points to the openings, since the VSS M8 strap over their own middles is kept. No other figure moved.

``so_drc_3`` passed lvs with 0 shorts and 0 of 31,868 nets open, so the bridges short no VSS metal and the opened VSS
row leaves nothing cut off. It passed drc with every wire and via of the database in the GDS and no judged marker in
the deck's 219 windows, which hold the same 584,654 stock markers as release 2.0's whole run.

Not checked
-----------

* The DRC deck judges a sample of the die's 10 µm windows. No window of ``so_drc_3`` holds a bridge, nor did four more
  draws (``--seed`` 2 to 5), which were stopped once their windows were drawn. The bridges were held to the technology
  LEF's rules by the routing check and by hand (1 µm to the VSS strap ends and to the straps above and below, as
  between the existing straps, and the grid's own via arrays), and not by the deck.
* Timing, antenna and the other checks were not run again. No signal wire changed and no signal runs on M8.
* No ECO stage of the flow sources the script yet. Release 2.1's layout needs it on the routed top, with the GDS
  streamed again.
* The figures in the integration notes and the README are release 2.0's until release 2.1 is signed off.
