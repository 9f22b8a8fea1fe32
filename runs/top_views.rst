Timing views of the top
=======================

The top's abstract and timing views were written from the routed database of ``top_final_4`` (``make views-pcr_top``),
one corner a session, from the functional constraints without their ``set_driving_cell`` lines, as the slice's are.

Views from the generic rule
---------------------------

The generic view rule ran at all three corners without an error, but its models held arcs to ``ref_clk`` alone: the
minimum period and pulse width of ``ref_clk``, setup and hold of ``scan_in[19]``, and setup from ``ref_rst_n``. No
ingress, egress or AXI4-Lite port and neither forwarded clock had an arc, because ``clk_core`` and ``clk_axi`` are
created on the PLL's output pins inside the block, and the model writer relates arcs to clocks that enter at a port.
A chip would have seen these ports as untimed.

The view session now gives each PLL output a port of its own before it reads the constraints (``pll_clk_core`` and
``pll_clk_axi``, on the PLL pin's shape, so that extraction sees metal on it), and the clocks of that session's copy of
the constraints are created on these ports. The layout itself is not changed. The models then hold setup and hold
arcs for every input group and clock-to-output arcs for every output group, all related to the two pins, and a
combinational arc from each pin to its forwarded clock port. On a chip, ``clk_core`` and ``clk_axi`` are created on the
two pins of the top's instance, which stay unconnected, and reach the neighbours through ``clk_core_out`` and
``clk_axi_out``.

Model against layout
--------------------

``make top-model-check`` times both the model and the routed top (its netlist with sign-off's parasitics of the corner,
the slice's models and the PLL's views) under the same port constraints: the two clocks at the PLL's outputs, the
outside budgets of the functional constraints counted from the clock source without a reference register, the forwarded
clock windows of 100 ps, 4 fF loads, 35 ps and 8 ps of uncertainty and 5% derates on both sides. The slacks are
therefore not the sign-off's. Only their difference is judged, and it must stay within 10 ps, about 1% of the period.

The first comparison, with the derates on the layout only, missed at every output group by 14 to 41 ps at SS, for
example::

    ingress_out    setup       -51.2      -23.8      +27.4  FAIL
    scan_out       setup      -202.6     -161.2      +41.4  FAIL

The model's setup and hold arcs already hold the block's variation, but its clock-to-output and forwarded clock
arcs do not. With the same derates on both sides, as a chip gives them to every cell, every group agreed:

.. list-table:: Model minus layout, worst slack of each port group in ps (``make top-model-check``)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - Ingress inputs
     - −0.6
     - +2.9
     - −0.7
     - +2.1
     - −0.8
     - +1.8
   * - ``ingress_ready``
     - −2.6
     - +0.4
     - −1.3
     - −0.3
     - −0.8
     - −0.5
   * - ``egress_ready``
     - −9.1
     - −5.1
     - −4.8
     - −3.5
     - −3.2
     - −2.3
   * - Egress outputs
     - −0.4
     - 0.0
     - −0.1
     - −0.2
     - −0.3
     - −0.5
   * - AXI4-Lite inputs
     - −3.3
     - −5.7
     - −2.1
     - −3.5
     - −1.7
     - −0.5
   * - AXI4-Lite outputs
     - −4.7
     - +4.2
     - −2.8
     - +2.5
     - −1.7
     - +1.5
   * - ``scan_in[18:0]``
     - +1.9
     - +2.1
     - +1.5
     - +2.3
     - +1.2
     - +1.8
   * - ``scan_in[19]``
     - −0.9
     - +1.2
     - −0.6
     - +0.8
     - −0.3
     - +0.5
   * - ``scan_out``
     - +4.5
     - +3.5
     - +4.9
     - +2.0
     - +1.6
     - +1.2
   * - ``clk_core_out``
     - +2.2
     - −1.0
     - +1.9
     - −1.0
     - +1.5
     - −1.0
   * - ``clk_axi_out``
     - −0.4
     - +1.0
     - 0.0
     - +0.4
     - −0.1
     - +0.2

The largest difference, −9.1 ps on ``egress_ready`` at SS, is on the safe side. The model was written from the view
session's own extraction, which has no cut resistances, while the layout is timed on sign-off's parasitics, which have
them. The check fails when a group is timed on one side only: run on the model of the generic rule, it stopped at the
missing ``pll_clk_core`` pin, and with that guard taken out it listed 20 of 22 rows as ``FAIL, timed on one side
only``.

What was not checked
--------------------

* The reset ports carry only the one-period maximum delay of the constraints, so their setup arcs are bounds, not
  timing, and they are not compared.
* The models were of the functional mode. The shift mode, where every register runs on ``scan_clk`` from its port,
  had no model then (section Shift-mode models).
* The abstract was not read into a chip floorplan, and the models were not read by another timer than the static
  timer used here.

Shift-mode models
-----------------

Each level now has a second model set, for shift mode, beside the functional one: ``pcr_slice_shift_<corner>.lib``
and ``pcr_top_shift_<corner>.lib`` at SS, TT and FF. They are written from the routed database by a view rule of their
own, one session a corner, from the level's shift constraints without their ``set_driving_cell`` lines. The top's
shift session reads the slice's shift models and gives the PLL no clock ports, because the bypass muxes shut the PLL
out in that mode. The library is named after mode and corner (``pcr_top_shift_ss``) and the cell stays ``pcr_top``.
At SS the top's shift model has 151 setup and 151 hold arcs, 254 clock-to-output arcs and 4 combinational arcs to the
forwarded clocks, all related to ``scan_clk``.

Both levels were rebuilt from the RTL of release 1.0 (643dc98) in one build at 4 threads (4 min 22 s), and the
views were written on these layouts. The top's sign-off parasitics and netlist for the check came from
``signoff run signoff/pcr_top.toml --only parasitics -j 4`` with an output folder of its own (PASS, 212 s), whose
final DEF equals the build's.

Functional models unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view script now takes the mode into the names of its files, so every view was written again after the change.
Before it, the unchanged rules of 643dc98 had written the functional models of both levels on the same databases.
``cmp`` found all six identical:

.. list-table::
   :header-rows: 1

   * - Model
     - SS
     - TT
     - FF
   * - ``pcr_slice_<corner>.lib``, read by the top's synthesis and layout
     - identical
     - identical
     - identical
   * - ``pcr_top_<corner>.lib``
     - identical
     - identical
     - identical

The stamps agreed. With the slice's models rewritten, make went back to the top's synthesis and every layout stage of
the top, and each reported ``unchanged, its inputs are the same``.

Model against layout in both modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-model-check`` now runs once a mode and corner. In shift mode both sides take ``scan_clk`` (10 ns) at its
port, ``scan_mode`` and ``scan_en`` at 1 and ``ref_clk`` at 0, the shift constraints' 4 ns outside budget on every data
port and the 100 ps window on both forwarded clocks. The layout side reads the slice's shift models there. The port
groups, loads, uncertainty, derates and the 10 ps tolerance are those of the functional check. All six passed
(2 min 51 s)::

    func ss: PASS model within 10 ps of the layout in every port group at SS in func mode
    func tt: PASS model within 10 ps of the layout in every port group at TT in func mode
    func ff: PASS model within 10 ps of the layout in every port group at FF in func mode
    shift ss: PASS model within 10 ps of the layout in every port group at SS in shift mode
    shift tt: PASS model within 10 ps of the layout in every port group at TT in shift mode
    shift ff: PASS model within 10 ps of the layout in every port group at FF in shift mode

.. list-table:: Functional models minus layout, worst slack of each port group in ps (``make top-model-check``)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - Ingress inputs
     - +0.5
     - +0.4
     - 0.0
     - +0.3
     - −0.1
     - +0.4
   * - ``ingress_ready``
     - −8.2
     - +2.2
     - −5.0
     - +1.3
     - −3.6
     - +0.8
   * - ``egress_ready``
     - −6.1
     - −7.3
     - −3.2
     - −1.7
     - −1.9
     - 0.0
   * - Egress outputs
     - −2.7
     - +1.4
     - −1.7
     - +0.4
     - −1.3
     - +0.1
   * - AXI4-Lite inputs
     - −3.1
     - 0.0
     - −1.9
     - −0.6
     - −1.6
     - −0.3
   * - AXI4-Lite outputs
     - −7.2
     - +3.1
     - −4.7
     - +1.5
     - −2.9
     - +0.6
   * - ``scan_in[18:0]``
     - +2.9
     - −4.2
     - +3.0
     - −4.2
     - +2.2
     - −3.2
   * - ``scan_in[19]``
     - +0.5
     - +0.1
     - +0.4
     - −0.1
     - +0.5
     - −0.1
   * - ``scan_out``
     - −3.6
     - +4.5
     - −3.5
     - +3.1
     - −2.5
     - +2.2
   * - ``clk_core_out``
     - +0.6
     - −0.2
     - +0.5
     - −0.2
     - +0.3
     - −0.3
   * - ``clk_axi_out``
     - −1.2
     - +1.5
     - −0.6
     - +0.7
     - −0.2
     - +0.3

.. list-table:: Shift models minus layout, worst slack of each port group in ps (``make top-model-check``)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - Ingress inputs
     - −0.1
     - +1.1
     - −0.5
     - +0.9
     - −0.5
     - +0.9
   * - ``ingress_ready``
     - −7.6
     - +5.8
     - −4.6
     - +3.7
     - −3.1
     - +2.4
   * - ``egress_ready``
     - −6.7
     - −6.6
     - −3.7
     - −1.1
     - −2.4
     - +0.5
   * - Egress outputs
     - −2.3
     - +0.6
     - −1.4
     - −0.3
     - −0.8
     - −0.4
   * - AXI4-Lite inputs
     - −2.3
     - −0.6
     - −1.1
     - −1.2
     - −1.0
     - −0.9
   * - AXI4-Lite outputs
     - −6.1
     - +3.6
     - −4.0
     - +2.0
     - −2.5
     - +1.1
   * - ``scan_in[18:0]``
     - +2.3
     - −3.5
     - +2.5
     - −3.6
     - +1.7
     - −2.7
   * - ``scan_in[19]``
     - +0.1
     - +0.4
     - +0.1
     - +0.2
     - +0.3
     - +0.1
   * - ``scan_out``
     - −3.0
     - +3.9
     - −3.2
     - +2.5
     - −2.1
     - +1.7
   * - ``clk_core_out``
     - +0.7
     - −1.1
     - +0.4
     - −0.8
     - +0.5
     - −0.7
   * - ``clk_axi_out``
     - −2.4
     - +2.1
     - −1.5
     - +1.3
     - −0.9
     - +0.8

The largest difference is the setup of ``ingress_ready`` at SS in both modes, −8.2 ps functional and −7.6 ps in shift,
on the safe side. The functional figure is the one of the hand-off record. With the derates taken off the model side
only, the shift model's output and forwarded clock groups read 16.0 to 37.8 ps optimistic at SS and its input groups
did not move, as in the functional mode (15.5 to 35.6 ps). The shift models therefore need the chip's derate on the
same arcs as the functional ones.

A scratch copy of the six models with the setup arc of ``scan_in[19]`` in ``pcr_top_shift_ss.lib`` raised by 20 ps
(both tables, 16 lines) was given to the check, and only the shift comparison at SS failed (exit 2 from make)::

    scan_ref_in    setup      5907.4     5887.5      -19.9  FAIL
    shift ss: FAIL scan_ref_in setup: model -19.9 ps off the layout

Not checked: the shift models were not read by a chip-level timer, the reset ports are compared in neither mode, and
only the slack of each group's worst port is compared, so an arc that is off on a port with margin in its group is not
seen.
