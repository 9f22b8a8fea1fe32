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
* The models are of the functional mode. The shift mode, where every register runs on ``scan_clk`` from its port, has
  no model and is covered by the handed-over constraints of that mode.
* The abstract was not read into a chip floorplan, and the models were not read by another timer than the static
  timer used here.
