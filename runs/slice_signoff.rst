First sign-off of the slice
===========================

The routed slice with 16 coarse slots was judged twice by the whole sign-off run of the slice configuration
(``-j 4``), first as routed, then with taps in the gaps between the band blockages and a buffer on every input.
Both runs read ``build/pcr_slice/final.def`` and ``final.gds`` and the synthesized netlist of the same RTL.

Configuration
-------------

A first attempt left every layout check open, with the same first line each time:

.. code-block:: text

   OPEN  routing      0 of 1 items passed, 0 s
           error run: macro pcr_pll: there is no file (no lef given) [open: no routed layout yet]

The slice configuration names the PLL only for the bench, which runs the whole top, but the checks want the views
of every macro. Its ``[[macro]]`` entry now gives the PLL's LEF and its three Liberty files, as the top's does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - As routed
     - Gap taps and input buffers
   * - lock, design, bench
     - pass
     - pass
   * - coverage
     - items pass
     - pass
   * - equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna
     - items pass
     - items pass
   * - slack, corners, parasitics, clocks, sdc, constrained, exceptions, power, ir, drc
     - items pass
     - items pass
   * - lvs
     - wells fail (open)
     - items pass
   * - size, goals
     - items pass
     - items pass
   * - electrical
     - port buffers fail (open)
     - items pass
   * - gatesim
     - 0 of 20 (open)
     - 0 of 20 (open)
   * - mutants
     - 76.7% caught, 85% needed (open)
     - 76.7% (open)
   * - record
     - no row in the sign-off record (open)
     - no row (open)
   * - Verdict
     - FAIL
     - FAIL

"Items pass" means that every item of the check passed except the one that holds the pending list to it. The
pending list still names these checks, and a pending row under which nothing fails counts as a failure
(``fail pending/*: nothing fails under the pending row pcr_slice:slack: remove the row``). Those rows are to be
taken off the pending list together with the layout that clears them.

.. list-table::
   :header-rows: 1

   * - Figure
     - As routed
     - Gap taps and input buffers
   * - Setup slack, SS
     - +43.0 ps
     - +45.4 ps
   * - Hold slack, FF (SS, TT)
     - +8.5 ps (+29.3, +18.1)
     - +15.7 ps (+42.1, +27.8)
   * - Clock slew at typical
     - 29.1 ps
     - 31.1 ps
   * - Clock skew
     - 26.9 ps
     - 23.6 ps
   * - Port register skew
     - 17.7 ps
     - 15.1 ps
   * - Clock latency, SS
     - 173.5 ps
     - 164.6 ps
   * - Power (workload at TT)
     - 81.7 mW, 69.6 mW of it in the memories
     - 82.1 mW, 69.6 mW of it in the memories
   * - IR drop
     - 0.97% (6.8 mV)
     - 0.97% (6.8 mV)
   * - DRC markers judged (stock rules aside)
     - 0 (17,422 stock)
     - 0 (18,176 stock)
   * - Router markers
     - 0
     - 0
   * - Wire length
     - 302,368 µm
     - 327,509 µm
   * - Placed cells
     - 42,299
     - 43,225

Failures
--------

The wells and port failures of the first run were layout faults and are mended in the second:

.. code-block:: text

   fail wells: 13 n-wells reach no tap (fill every row): 60.993,45.09 um, 60.993,45.63 um, 60.993,48.33 um, ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_valid, ins_valid, rel_credit

The gate-level simulation fails in the same way on the synthesized and on the final netlist, at every test and
seed, in the first nanoseconds of the top's resets:

.. code-block:: text

   ERROR     0.010 ns cycle 0: ingress_ready or egress_valid not low in core reset
   ERROR     0.010 ns cycle 0: an AXI ready or valid output is not low in AXI reset
   ERROR     5.000 ns cycle 0: a handshake output is not low in reference reset
   ERROR   528.384 ns cycle 1: egress_valid dropped or egress_data changed while egress_ready was low

These outputs are driven by the top's RTL, with the slice as a netlist, so the fault lies before the layout. The
mutant score (23 of 30 caught, 85% needed) waits for a passing bench. The attempt without the PLL's views had also found ``test=coarse`` of the
slice bench failing under coverage (``5 clamps at the horizon, expected 4``), which passed in both later runs.

Not checked
-----------

The IR drop is fed over the M6 pins alone, with no supply points of the top, and reads 0.97% against a 1% limit.
The memories have no layout and are taken as their LEF pins in DRC and LVS, and their timing is typical only.
The sign-off record row was not written, since the run was not made with ``--record``.
