Chip read of the top's models
=============================

Release 2.0's timing models of ``pcr_top`` were read by a chip-level timer, OpenSTA 3.1.0 (``sta``), as a black box
in a small chip netlist. The chip reads only the Liberty models and the kit's cells, never the block's netlist,
parasitics or constraints. It was timed in both modes, for setup at SS and for hold at SS and FF, one session a mode,
corner and check, with the derate of Fansipan-PCR integration, section Timing with the model, on the block's instance.
Every arc of the models was read and timed. Setup passes in both modes, and hold fails at the egress outputs in both
modes at both corners (section Hold at the egress outputs).

What was read
-------------

The models are those of ``make handoff`` in the clean checkout of 7c55fa5 (run record Release 2.0), read from that
checkout's ``build/handoff/pcr_top``. Their checksums match the folder's ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Sessions
     - SHA-256, first 12 digits
   * - ``pcr_top_ss.lib``
     - func SS setup, func SS hold
     - ``17be3989bbbf``
   * - ``pcr_top_ff.lib``
     - func FF hold
     - ``fe0b7fd0191e``
   * - ``pcr_top_shift_ss.lib``
     - shift SS setup, shift SS hold
     - ``bb99506ee7b3``
   * - ``pcr_top_shift_ff.lib``
     - shift FF hold
     - ``e32ff8451b17``

The ASAP7 cells are the platform's RVT libraries of the session's corner (INVBUF, SIMPLE, AO and SEQ).

The chip
--------

``tests/chip/pcr_chip.v`` is written by ``scripts/chip_netlist.py`` (``make chip-netlist``) from the pin list of the
functional SS model. It places one ``DFFHQNx1_ASAP7_75t_R`` of the neighbours on each of the block's 281 data ports.
A flop on an input launches from its QN, which also feeds its D, and a flop on an output captures at D. The model's
PLL pins stay open, and ``ref_clk``, ``scan_clk``, ``scan_mode`` and ``scan_en`` are ports of the chip.

.. list-table::
   :header-rows: 1

   * - Ports of the block
     - Flops
     - Clock of the flops
   * - Ingress, egress, ``scan_in[18:0]``, ``scan_out[18:0]``, ``core_rst_n``
     - 171
     - ``clk_core_out`` through one ``BUFx12f``
   * - AXI4-Lite, ``scan_out[19]``, ``axi_rst_n``
     - 108
     - ``clk_axi_out`` through one ``BUFx12f``
   * - ``scan_in[19]``, ``ref_rst_n``
     - 2
     - ``ref_clk`` through an ``AO22`` that takes ``scan_clk`` when ``scan_mode`` is high

The constraints ``tests/chip/pcr_chip_func.sdc`` and ``pcr_chip_shift.sdc`` follow the integration notes. The
functional ones create ``clk_core`` (1.111 ns) and ``clk_axi`` (2.222 ns) on the model's pins ``pll_clk_core`` and
``pll_clk_axi`` of the instance, and ``ref_clk`` (10 ns) on its port, and hold ``scan_mode``, ``scan_en`` and
``scan_clk`` at 0. The shift ones create ``scan_clk`` (10 ns), hold ``scan_mode`` and ``scan_en`` at 1 and ``ref_clk``
at 0. Both propagate the clocks, take the block's uncertainty of 35 ps for setup and 8 ps for hold, and derate the
instance ``u_top`` with ``set_timing_derate -cell_delay``, early 0.95 and late 1.05. The chip's own cells carry no
derate. In functional mode the paths from ``ref_clk`` into the PLL domains, which only ``ref_rst_n`` has, are held to
one core period and not timed for hold, as in the block's constraints.

What the check judges
---------------------

``scripts/chip_read.tcl`` runs one session, and ``make chip-read`` runs the sessions of ``CHIP_RUNS`` and prints a
verdict line for each. A session fails on any of the following:

* a flop of the neighbours that reaches no pin of the model, or a pin of the model (but the PLL pins) on no net,
* a forwarded port without a combinational arc, a forwarded port that does not carry its related pin's clock, or a
  flop of the neighbours without a clock,
* a clock-to-output or forwarded clock arc whose arrival is not its delay times the derate (1.05 late, 0.95 early),
* a data port without an arc of the session's check, but the resets, which have no hold arc in either mode and no
  arc at all in shift mode,
* a setup or hold arc of the check, or a clock-to-output arc, with no path on the clock of its related pin, or with
  negative slack,
* a negative pulse width or period slack, or anything that ``check_setup`` reports.

Results
-------

``make chip-read CHIP_HANDOFF=<clean checkout>/build/handoff/pcr_top`` of commit d9d819a ran the six sessions in
11 s on one thread and exited 2. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Arcs timed
     - Worst slack
     - Port
     - Failures
   * - func SS setup
     - 283 of 283
     - +439.8
     - ``scan_in[4]`` setup
     - none
   * - shift SS setup
     - 278 of 278
     - +9,325.6
     - ``scan_in[4]`` setup
     - none
   * - func SS hold
     - 278 of 278
     - −33.4
     - ``egress_data[30]``
     - 65: ``egress_data`` (64), ``egress_valid``
   * - func FF hold
     - 278 of 278
     - −26.4
     - ``egress_data[30]``
     - 66: ``egress_data`` (64), ``egress_valid``, ``ingress_ready``
   * - shift SS hold
     - 278 of 278
     - −36.5
     - ``egress_data[30]``
     - 64: ``egress_data``
   * - shift FF hold
     - 278 of 278
     - −29.0
     - ``egress_data[30]``
     - 65: ``egress_data`` (64), ``egress_valid``

The functional model has 156 setup, 151 hold and 127 clock-to-output arcs, two forwarded clock arcs, and three period
and three width arcs. The shift model has 151, 151, 127 and two, and one period and one width arc. Both forwarded
ports carry their related pin's clock and all 281 flops are clocked in both modes, and each of the 129 clock-to-output
and forwarded clock arcs shows the derate to within 0.1%. In setup the worst output is ``scan_out[4]`` (+645.6 ps in
func). In hold the next groups after the egress outputs are ``ingress_ready`` (+13.2 ps at SS, −3.3 ps at FF in func),
``scan_out`` (+15.5 ps at FF), ``scan_in[19]`` (+18.9 ps at FF) and the AXI outputs (+48.8 ps at FF). Every other
input has at least +84.6 ps of hold (``axi_wdata[8]`` at FF).

Hold at the egress outputs
--------------------------

A flop of the neighbours captures an output on the forwarded clock. Its hold check sets the output's early arrival
against the forwarded clock's late arrival, and both start at the model's PLL pin. In the block the two share the
path from the PLL through the bypass mux and the stop gate, so a flat analysis takes back the difference of the
derates on that path. The model holds no such common point, so the chip pays the whole derate on both arcs. The
egress outputs come out earliest after the forwarded clock. The chip's clock buffer, the flop's hold time and the
uncertainty then take more than the margin left at the port. From the worst path of each session, in ps:

.. list-table:: ``egress_data[30]``, hold
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
   * - Output's early arrival at the port (0.95)
     - 394.4
     - 228.0
     - 409.0
   * - Forwarded clock's late arrival at the port (1.05)
     - 316.0
     - 195.2
     - 333.6
   * - Margin at the port
     - 78.4
     - 32.8
     - 75.4
   * - Margin at the port without the derate
     - 114.2
     - 54.1
     - 112.8
   * - Chip's clock buffer
     - 64.8
     - 34.0
     - 64.8
   * - Flop's hold time
     - 39.0
     - 17.2
     - 39.0
   * - Hold uncertainty
     - 8.0
     - 8.0
     - 8.0
   * - Slack
     - −33.4
     - −26.4
     - −36.5

Without the derate the same chip would still miss hold at FF by 5.1 ps. The integration notes promise less than this
margin, a minimum outside delay of 0 from the mean register arrival with the forwarded clock within 100 ps of it
(section Clocks and port budgets), so a neighbour must expect to add delay on these outputs. A chip with this
neighbour needs at least 37 ps more on the egress outputs at SS and 29 ps at FF, or a capture clock that arrives that
much earlier. The block's models and constraints were not changed.

Check cases
-----------

``make chip-read-cases`` (``tests/check_chip_read.sh``) runs the cases of ``tests/cases/chip_read/cases.txt`` on the
same hand-off, each on a copy of one model in which ``tests/model_arc.py`` edited one arc. It took 10 s and passed all
six::

    pass  good               PASS func SS setup: 283 of 283 arcs of 281 ports timed, worst 439.8 ps (scan_in[4] setup)
    pass  good_shift         PASS shift SS setup: 278 of 278 arcs of 281 ports timed, worst 9325.6 ps (scan_in[4] setup)
    pass  slow_output        FAIL func SS setup: ... 1 failures: egress_valid clock-to-output slack -181.1 ps
    pass  no_setup_arc       FAIL func SS setup: ... 1 failures: axi_wdata[26] has no setup arc
    pass  no_hold_arc        FAIL shift FF hold: ... 66 failures: axi_wdata[26] has no hold arc; egress_data[0] ...
    pass  no_forwarded_clock FAIL func SS setup: ... 174 failures: clk_core_out has no forwarded clock arc; 171 flops
                             of the neighbours unclocked, e.g. launch_core_rst_n; scan_out[0] clock-to-output arc ...

``slow_output`` adds 1 ns to the late clock-to-output tables of ``egress_valid``, ``no_setup_arc`` and ``no_hold_arc``
remove one check arc of ``axi_wdata[26]``, and ``no_forwarded_clock`` removes both groups of the arc to
``clk_core_out``. The hold case has no good twin that passes, because the good shift model fails hold at FF as above.
A missing hand-off folder, a missing model and a session without a verdict were also seen to fail, by hand.

Not covered
-----------

* OpenSTA 3.1.0 checks no ``min_pulse_width`` arc at any pin of the models, and the ``minimum_period`` arc only at
  ``ref_clk``. The period arcs of ``pll_clk_core``, ``pll_clk_axi`` and ``scan_clk`` and all width arcs are read but
  not checked, and each verdict line counts them (five in functional mode, two in shift mode). Their values (at SS a
  minimum period of 991.4 ps for ``pll_clk_core`` and 1,166.8 ps for ``pll_clk_axi``) lie within the clocks' periods.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins give no check. The timer reads them
  into the internal clock latency of ``report_clock_latency -include_internal_latency`` (``latency.rpt`` of each
  session). The chip's reference flops are not balanced to the block's ``ref_clk`` insertion.
* The TT models, setup at FF and hold at TT were not timed (``CHIP_RUNS`` takes ``tt`` and any check).
* The chip has no wires or parasitics, one clock buffer a forwarded clock, and no derate on its own cells.
* The PLL's views were not read, since the PLL sits inside the block and its views have no arcs.
