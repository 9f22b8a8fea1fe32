Forwarded clock in shift mode
=============================

``clk_axi_out`` must leave within 100 ps of the mean register arrival of its clock. In functional mode that clock is
``clk_axi`` from the PLL, and in shift mode it is ``scan_clk`` through the AXI bypass mux. At release 1.1 (layout
``top_final_6``) it held only +0.3 ps of hold margin in shift mode at SS, against +93.1 ps in functional mode.

Cause
-----

The scan clock enters on the bottom edge and reaches the three bypass muxes over separate branches. The AXI mux sits
next to the pin, while the core mux sits 97 µm up the spine. In ``top_final_6`` the slew repair at global route put two
buffers on that long branch, so the core tree started 87 ps after the AXI tree in shift mode. In functional mode the
two trees start from the PLL 19 ps apart the other way, and the AXI delay line behind the gate is sized for that
mode only. The forwarded clock, which follows the AXI tree, therefore led the scan clock's registers (mostly on the
core tree) by almost the whole window::

    shift SS, top_final_6 (path to clk_axi_out, then the reference register)
    0.0595 ^ clone_1_u_clocking_u_axi_mux_u_mux/Y     0.1195 ^ load_slew6663/Y
    0.3201 ^ clk_axi_out (out)                        0.1461 ^ clone_1_u_clocking_u_core_mux_u_mux/Y
                                                      0.0003   slack (MET)

Whether that repair buffers the branch depends on small changes in placement. It did so again when the global route
stage of the current flow was run on the clock-tree database of ``top_final_6``, and it did not in ``top_final_7``.

Fix
---

The clock-tree and global route stages size the AXI gate's scan branch (``size_scan_branch`` in the clock report
script, ``scan_clock_branches`` in the top's settings). The script finds the mux input that the scan pin reaches
through buffers only, and places ``BUFx2`` stages just behind the last buffer of that branch, which carries the scan
clock alone and is constant in functional mode. Stages are added or removed until the hold and setup slack of
``clk_axi_out`` in the shift scene at SS differ by less than a stage. The sizing runs after the slew repair of each
stage, so it sees the branch that repair leaves. Functional mode is unchanged, and the registers of the top keep
their place on the slices' insertion delay.

In ``top_final_7`` the clock-tree stage added one stage on placement estimates, and the global route stage removed it
again (``-6.1/9.8`` ps hold and setup slack on the global routes). The slew repair left the core branch to its port
buffer, so the routed top has no stage on the branch::

    shift SS, top_final_7
    0.0586 ^ clone_1_u_clocking_u_axi_mux_u_mux/Y     0.0799 ^ clone_1_u_clocking_u_core_mux_u_mux/Y
    0.3191 ^ clk_axi_out (out)                        0.3508 ^ u_egress/recv_time[114]$_DFF_P_/CLK
                                                      0.0603   slack (MET)

On the clock-tree database of ``top_final_6``, where the slew repair buffered the core branch again, the same sizing
added one stage at global route (``-18.4/21.0`` to ``13.4/-19.2`` ps on the global routes). That run was not routed.

Results
-------

Slack of ``clk_axi_out`` from the sign-off's timing checks (run ``so_top_t``: parasitics, slack, clocks and
electrical only, on ``top_final_7``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Hold, 1.1
     - Setup side, 1.1
     - Hold, now
     - Setup side, now
   * - shift, SS
     - +0.3
     - +128.0
     - +60.3
     - +61.0
   * - shift, TT
     - +18.8
     - +129.4
     - +56.7
     - +88.0
   * - shift, FF
     - +29.1
     - +127.6
     - +54.1
     - +99.2
   * - func, SS
     - +93.1
     - +28.9
     - +93.2
     - +29.1
   * - func, FF
     - +92.1
     - +58.8
     - +92.3
     - +58.6

The top's worst hold slack is now +17.8 ps (a scan lockup latch in shift mode), and its worst setup slack is still
``clk_axi_out`` in functional mode at SS (+29.1 ps). ``clk_core_out`` moved by less than 4 ps in every mode.

The balance is judged on estimated wires. On the global routes the estimate placed the port about 8 ps further
from the centre of its window than the extracted layout did. No stage is added after detailed routing.
