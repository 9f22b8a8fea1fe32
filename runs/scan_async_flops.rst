Flops with an asynchronous set or reset on scan
===============================================

The requirements put every flop on scan. Up to release 3.0's sources at 031adc1, 34 flops of the top were on no
chain:

* the 28 flops of the 14 ``pcr_sync`` instances in ``pcr_clocking`` and ``pcr_pll_ctrl``, whose scan mux had its
  scan input tied to 0, so synthesis folded the mux into an AND gate that no chain could reach;
* ``slice_rst[3:0]``, which has an asynchronous set;
* ``hold_q`` in ``pcr_pll_ctrl`` and ``div_toggle_q`` in ``pcr_axi_regs``.

All 34 map to ``DFFASRHQNx1``, the kit's flop with asynchronous set and reset, which has no scan twin. The scan swap
replaced only ``DFF[HL]QN`` cells and printed the others as kept without failing, and the floorplan check counted as
flops without scan only masters whose names start with ``DFFH``, so the check of every flop on scan could not fail on
them. No scan pattern could set or observe the reset synchronizers, the stop-gate enable synchronizers, the PLL
handshake synchronizers or the slices' reset register. A stuck output of the PLL_DIV request or acknowledge
synchronizer, for example, would hang the AXI slave in WRITE_REF or READ_REF the first time software changes the
dividers, and a scan-based production test would pass it.

Mend
----

* The scan swap puts a scan mux in front of D of every sequential cell without a scan twin: an ``AO22x1`` named
  ``<flop>_scan_mux`` (scan enable and scan input on one pair, inverted enable and the functional data on the other)
  and an ``INVx1`` for the inverted enable. Any other sequential cell left without a scan path now stops the flow.
* The stitcher treats such a flop as a chain element entered at its mux, orders it with the scan flops by place and
  clock domain, and never ends a top chain on a synchronizer's first stage (``scan_last_excluded``).
* ``pcr_sync`` loses its tied-low mux, which the layout's mux replaces; in shift mode ``scan_mode`` already holds every
  asynchronous set and reset inactive.
* The floorplan check counts every instance of the kit's sequential masters (``DFF``, ``SDF``, ``DHL``, ``DLL``,
  ``ICG``): scan flops reached at SI, flops reached through their scan mux and lockup latches are on a chain, clock
  gates are counted as exempt, and any other is a flop without scan. The scan shift check's netlist tracer passes
  through the new element and reports every sequential cell on no chain. The spare cell check accepts a spare flop
  that feeds such a mux.

Checks on recorded cases
------------------------

* Floorplan case ``async``, one ``DFFASRHQNx1`` off the chain. The check of 031adc1 passes it::

      pass  scan chains: 1 of 1 chains complete, 2 flops, lengths [2]

  The present check fails it::

      FAIL  scan chains: 1 of 1 chains complete, 2 flops, lengths [2], 1 clock gates exempt, but 1 flops without
      scan, such as sync0

* Floorplan case ``good``, one such flop on its chain through a mux and one clock gate: passes with ``3 flops,
  lengths [3], 1 clock gates exempt``.
* Scan shift case ``top``, one such flop on chain 18: ``18  2  2  same  same  pass``.
* Scan shift case ``top_async``, one such flop on no chain::

      FAIL  netlist: pcr_top: 1 flops without scan are on no chain, the first u_reset_sync/stage[0]$_DFFSR_PNN_

Both scripts run in the test command on their cases, and the floorplan check also on the placed slice.

Layout
------

The top's floorplan of release 3.0 gives ``scan swap: 6916 flops swapped, 34 flops given a scan mux, 0 sequential
cells kept``, and its chains hold 2,252, 2,252, 2,250 and 280 flops with one lockup latch (7,034, from release 2.1's
6,999: the 34 flops and the registered AXI reset of run record AXI reset at a commit edge). The floorplan check of the
placed top passes with ``4 of 4 chains complete, 7034 flops, lengths [2252, 2252, 2250, 280], 2 clock gates exempt``.
The scan shift check of the final netlists shifts all 20 chains at these lengths (run record Release 3.0). No ATPG
was run, so the stuck-at coverage of scan patterns is not measured.
