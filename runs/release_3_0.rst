Release 3.0
===========

Release 3.0 lays both levels out anew from ``rtl/``, with release 2.1's function, outline, ports and targets, the
mends of run records AXI reset at a commit edge and Flops with an asynchronous set or reset on scan, and the ID
revision 0x03. Release 2.1 was a metal-only change of release 2.0's layouts; its ECO stage and the PLL bridge script
stay in the tree, and the bridge script now runs in the top's floorplan.

The layouts were made in the working build (``build/`` a link to a folder outside the checkout, eight threads), one
change at a time, and judged by sign-off runs on each. The first layouts of the main line's sources met the flow's
own targets only in part, and sign-off found four faults of the flow that no earlier layout had met. Each was mended
in the flow and the level laid out again.

Layouts
-------

==================== ========================================================= ================================================
layout               change                                                    result
==================== ========================================================= ================================================
slice, first         main line's flow and synthesis                            start utilization 55.0% in the floorplan check
                                                                               (window 53 to 55%), routed 62.1% (at most 62%)
slice, effort        synthesis at the higher effort                            start 54.4%, routed 61.2%, flow WNS +42.3 ps
                                                                               (from +31.4); sign-off electrical fails on 25
                                                                               scan enable pins at 0.352 ns (at most 0.32) and
                                                                               ir on VDD at 1.15% (at most 1%)
slice, slew margin   slew margin 20% in place of 10% (scratch build)           still 16 scan enable pins at 0.3445 ns
slice, scan enable   the scan enable's tree repaired after routing with its    electrical passes (worst scan enable 0.262 ns)
                     functional constant lifted
slice, rail feeds    clock buffers at a rail's dead end moved to within        ir passes, 0.59% VDD and 0.72% VSS; the final
                     1.35 um of the strap that feeds it                        slice
top, first           on the final slice's views                                flow WNS +11.7 ps; sign-off electrical fails:
                                                                               ``core_rst_n`` drives an and-or gate with no
                                                                               buffer, since timing repair removed its own
top, input buffers   every input but the clocks and the scan enable keeps its  structure fails (``scan_mode`` read through a
                     buffer                                                    netlist assignment) and crossings fails (the
                                                                               reference part of chain 19 ends on the PLL
                                                                               request synchronizer's first stage ahead of the
                                                                               lockup latch)
top, chain ends      no domain's part of a chain ends on a first stage, and    clocks fails: a spare flop's clock pin at
                     the input buffer's pin net keeps the port's name          62.5 ps at TT (at most 60), behind a leaf buffer
                                                                               that the rail feed rule had moved 123 um
top, move bound      a clock cell moves at most one strap pitch (5.4 um)       the final top, flow WNS +12.1 ps, clock pin slew
                                                                               46.8 ps in the flow's report
==================== ========================================================= ================================================

The scratch layouts and the trial sign-off runs were made in folders beside the working build and are not kept. The final slice's DEF, GDS and synthesis equal those of the scratch layout with the rail
feed rule byte for byte (``sha256`` as the sign-off run recorded them), and the move bound changed none of the
slice's cells, whose largest move was 3.52 um.

Scan enable slew
~~~~~~~~~~~~~~~~

The functional constraints hold ``scan_en`` at 0, so no repair of the flow saw the slews of its tree, and the routed
repair, which sizes cells for slack and area, had weakened it: ``rebuffer416``, an ``INVx1``, drove 11 scan enable pins
and two buffers. Sign-off reads slew on every pin whatever the case analysis. The route stage now extracts the
routed wires, lifts the constant, reports the violations (``reports/route_scan_enable_before.rpt``: 360.7 ps at
``u_desc_store/queue_addr[0][3][1]$_DFFE_PP_/SE`` on the first scratch layout), repairs them and routes the changed
nets again. The final report reads its limits the same way and lists none.

Drop at a clock buffer
~~~~~~~~~~~~~~~~~~~~~~

The slice's worst VDD node was ``clkbuf_4_2__f_clk``, a ``BUFx12f`` at the left end of a row beside a descriptor
memory: the M5 strap at 82.57 um lies in the memory's halo, short of the rail, so the rail from 82.78 um is fed only
by the strap at 87.97 um, 5.1 um away. Every other node read 0.634% or less. A cell between two straps is at most 2.7
um from each, which a one-sided feed matches at 1.35 um, so the clock tree step moves a clock buffer or inverter on
such a dead end to within 1.35 um of its feed, by at most one strap pitch; the legalizer then settles it. 79 clock
cells of the slice moved, none by more than 3.52 um; at the top 54 moved and 12 in the channels between the slices,
whose nearest feed lies tens of microns away, stay where the tree put them.

Sign-off of the working build
-----------------------------

Both whole runs ran with ``--record`` on the working build's final layouts, the slice's first (``signoff run
signoff/pcr_slice_c32.toml -j 7 --record``), then the top's (``-j 8``)::

    SIGNOFF PASS pcr_slice_c32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcr_top_c32: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their record checks wrote the figures into ``runs/signoff.csv`` (b26e0cd), which the clean checkout's runs compare
with. Earlier runs of the slice on its first layouts failed as the table above gives; the lines were::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 25 pins over; worst u_desc_store/queue_addr[0][3][1]$_DFFE_PP_/SE 0.3523 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.1517 % (at most 1), 8.06 mV at clkbuf_4_2__f_clk (83.322, 115.83)
    FAIL  record       16 of 17 items passed
            fail synth_cells: 40070, recorded as 41244 (within 825)

and those of the top, on partial runs (``--only``) and one whole run::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    fail reset/core_rst_n: ref_rst_n to u_clocking.u_pll_ctrl.u_request_sync.first: stage 1 of 2
         (u_clocking.u_pll_ctrl.u_request_sync.first) must feed one flip-flop of its own clock and nothing else, and
         feeds scan_lockup_19_0, u_clocking.u_pll_ctrl.u_request_sync.second
    fail slew/func/TT: 62.511 ps (at most 60), spare_r7_c1_flop0/CLK; 2 of 7035 pins over

The record failure is the record doing its work: the higher synthesis effort changed the slice's cell count, and the
figures were written again by the runs above.

=============================== ==================== ==================== ==============================
figure                          release 2.1          release 3.0          where
=============================== ==================== ==================== ==============================
slice setup, SS                 +43.8 ps             +45.2 ps             sign-off slack
slice hold, FF                  +16.7 ps             +16.8 ps             sign-off slack
top setup, SS                   +33.3 ps             +31.9 ps             sign-off slack (``clk_axi_out``)
top hold, FF                    +17.8 ps             +17.5 ps             sign-off slack
flat setup / hold FF            +33.3 / +16.7 ps     +31.9 / +15.5 ps     flat timing
slice drop VDD / VSS            0.65% / 0.63%        0.59% / 0.72%        slice sign-off
top drop VDD / VSS              1.44% / 1.28%        1.45% / 1.28%        top sign-off
together VDD / VSS              2.09% / 1.91%        2.04% / 2.00%        drop targets
PLL pins VDD / VSS              0.54% / 0.42%        0.54% / 0.43%        drop targets
slice power / top power         86.27 / 365.0 mW     86.29 / 365.1 mW     sign-off power
slice cells routed / synthesis  50,562 / 41,488      49,592 / 40,070      cell counts
top cells routed                32,044               32,141               cell counts
slice utilization start/routed  54.9% / 61.7%        54.4% / 61.5%        floorplan check
top scan chains                 2,248 2,248 2,246    2,252 2,252 2,250    scan shift
                                257                  280
slice mutants / top mutants     26 of 30 / 26 of 30  26 of 30 / 26 of 30  sign-off (whole runs)
=============================== ==================== ==================== ==============================

The other own checks on the same layouts: the floorplan check passes at both levels (slice 11 of 11, top 12 of 12,
with 9,820 and 7,034 flops on the chains and the clock gates exempt), the spare cell check passes at both (farthest
cell 24.5 µm and 18.9 µm from a group), the scan shift check shifts all 4 slice chains and 20 top chains at their
lengths, and the four-state reset check finds 8 of 8 and 9 of 9 control outputs known. The top's enable faults (12 of
12) and its runs written against earlier releases (2 of 2, each failing line of its recorded kind) were planted again
on release 3.0's RTL, with the fault of the R channel's handshake rewritten for the slave's new internal handshake.

Clean checkout
--------------

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of b26e0cd (``git clone``, ``build/`` a link to an empty folder,
the sign-off lock's files beside it) and ended in 90 min 59 s with::

    SIGNOFF PASS pcr_slice_c32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcr_top_c32: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: 14 passed, 0 failed; only SIGNOFF PASS of both levels and no failure here is signed off

Both record checks read every figure of ``runs/signoff.csv`` unchanged. Its final DEF, GDS and netlist of both levels
equal the working build's byte for byte; ``runs/release_3_0.sha256`` records them. Its own checks gave the working
build's figures: flat timing +31.9 ps setup and +15.5 ps hold at FF (+27.7 ps in shift mode at SS), 4 of 4 and 20 of
20 chains shifting, 8 of 8 and 9 of 9 control outputs known, 0.536% VDD at the PLL's pins and at most 2.04% VDD and
2.00% VSS together.

The release runs (``signoff run signoff/<level>_c32.toml --release -j 4``, each into a folder of its own) ran on the
working build's layouts: both ended ``SIGNOFF PASS``::

    SIGNOFF PASS pcr_slice_c32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcr_top_c32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with mutants 26 of 30 and 17 of 20 at both levels (bars 26 and 14), and their record checks reading every figure of
``runs/signoff.csv`` unchanged.

``make handoff`` on the working build at fb145ac passed in 779 s (26 and 42 files). Its first run stopped at the
model check on ``scan_in[19]``, untimed on both sides in functional mode: chain 19 now starts at a flop behind a scan
mux, whose scan side ``scan_en`` holds off, where a scan flop's SI had kept its library checks. The check now allows a
scan input untimed on both sides in functional mode, and every other port of both modes lies within −5.4 to +1.7 ps
of the layout at SS, TT and FF. Its recorded bad cases fail as before, one with its expected pattern widened from
-4x.x to -3x.x or -4x.x ps, since a 40 ps shift reads -39.9 ps on this layout.

``.ci/run`` on a clean checkout of ff556b2 with an empty home passed 28 steps with no listed miss in 18 min 15 s,
beside other runs.
