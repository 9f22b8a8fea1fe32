AXI reset at a commit edge
==========================

``axi_rst_n`` is asserted asynchronously, so it can fall at any moment of a ``clk_axi`` cycle. Up to release 3.0's
sources at 031adc1, the AXI slave's logic read the output of the AXI reset synchronizer ``u_axi_rst_sync``, which the
pin clears at once through the synchronizer's asynchronous clear. Two load enables took that output combinationally:

* ``write_time_incr`` (``rst_n && state == IDLE && aw_have && w_have && write_reg == REG_TIME_INCR``), the enable of
  the 32 TIME_INCR flops, which only a reference reset clears;
* ``div_issue``, the enable of the divider request toggle ``div_toggle_q`` (reference reset only) and of its payload
  ``div_write``, ``div_wdata`` and ``div_wstrb`` (never reset).

A reset falling a few tens of picoseconds before the edge that commits a TIME_INCR write therefore lands inside the
setup window of every one of those flops, and each takes its old bit, its new bit or goes metastable. TIME_INCR then
holds neither value, and the time base runs at a wrong rate until software writes it again. At the issue edge of a
PLL_DIV request the toggle can flip while the payload keeps bits of the previous request, so the reference domain
carries out a read in place of a write, a repeat of the last write, or dividers made of old and new bits. The
interface and the top document promise otherwise (TIME_INCR keeps its value under an AXI reset, and a PLL_DIV access
is lost or carried out once with its own payload).

The constraints hid the path: every path from the reset pins had a bound of one core period with the reason that the
pins reach only synchronizers, but through the synchronizers' clear arcs they reached these enables, and no timing or
crossing check judged them.

Mend
----

``pcr_clocking`` registers the synchronizer's output on ``clk_axi`` (``axi_rst_reg_q``, output ``axi_rst_reg_n``),
and the AXI slave's logic, its two enables included, reads that copy. The synchronizer's own output reaches only the
handshake output pins (``port_rst_n`` of ``pcr_axi_regs``), so they still fall the moment the reset is asserted. The
slave's own view of a transfer follows the registered copy, so in the one cycle after an assertion it may take a
transfer that the pins refused; the registered reset clears it at the next edge, and both enables are low by then.
The AXI slave leaves reset one ``clk_axi`` edge later than before. The reason in the functional constraints now names
what the reset pins reach (top document, section Resets).

The other asynchronously asserted resets were traced in the RTL (``pcr_clocking``, ``pcr_pll_ctrl``, ``pcr_top``,
the spine modules and the slices' uses of ``rst``). None reaches the load enable of a register that it keeps:

============================== ======================================================================================
reset                          reaches
============================== ======================================================================================
reference (and ``incr_rst_n``) every register of the PLL controller, TIME_INCR and the request toggle, all cleared by it;
                               ``ref_rst_n`` also asserts every other reset
core (``core_rst_sync_n``,     the time base, the spine's sequencer, the spine modules' logic, whose control registers it
spine, port copies,            clears and whose payload registers are read only behind a valid bit that it clears, the
``slice_rst``)                 ingress and egress pin gates, and the slices, where every control register is cleared and the
                               flow-state memories are rewritten by the reset's walk. The AXI side reads only registered
                               core signals (``core_ready``, ``cfg_taken``, ``cfg_done``, ``rd_done``, ``rd_data``)
hold (``hold_q``)              the data inputs of the core, AXI and TIME_INCR reset synchronizers
============================== ======================================================================================

This rests on reading the RTL; no structural check of reset fan-out was written.

Test
----

``tests/check_axi_reset_edge.sh`` runs ``tests/reset/axi_reset_edge_tb.sv`` in the four-state simulator on the whole
top RTL: it brings the block up, writes TIME_INCR with 0x0140_0000 and puts the AXI reset at the commit edge, then does
the same at the issue edge of a PLL_DIV write and of a PLL_DIV read. In RTL an unknown ``axi_rst_n`` does not make the
synchronizer's output unknown, because an ``if`` on an unknown takes the else branch, and an unknown enable leaves a
register at its old value. The bench therefore forces the synchronizer's output to X from 100 ps before the edge to
100 ps after it, then drives the pin low and releases the force, and it judges the two load enables 50 ps before the
edge, where an unknown enable stands for the setup window being hit. After each case TIME_INCR, the request toggle and
its payload must be known, TIME_INCR must be old or new, and a flipped toggle must carry the access's own payload.

The script runs the bench on ``rtl/`` and on a copy in which ``pcr_axi_regs`` reads the synchronizer's output again
(``tests/cases/reset/axi_reset_edge_unmended.patch``), whose FAIL lines must equal the recorded ones. It is part of
the top's function group of the test command and takes about 1 s.

================================ ===========================================================================
RTL                              result
================================ ===========================================================================
031adc1 (before the mend)        ``FAIL  time_incr write: TIME_INCR load enable unknown at the edge``
                                 ``FAIL  pll_div write: request load enable unknown at the edge``
                                 ``FAIL  pll_div read: request load enable unknown at the edge``
unmended copy of the present RTL the same three lines
present RTL                      ``time_incr write: TIME_INCR 01400000``, both requests issued, ``PASS``
================================ ===========================================================================

The bench judges the enables, not only the registers, because in RTL the registers themselves stay known on the
faulty design: a bench that judged only TIME_INCR and the toggle passed 031adc1. That was seen and is why the enable
checks stand. A copy of the RTL written with conditional operators, where an unknown enable reaches the register,
showed ``TIME_INCR unknown (01XXXXXX)`` at the same edge. The unit benches of the AXI slave and the clocking
(``tests/unit/top/run.sh``, 9 of 9) and the top bench pass on the mended RTL (run record Release 3.0).
