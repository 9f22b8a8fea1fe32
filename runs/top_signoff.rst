First sign-off runs of the top
==============================

The routed top (run ``top_final_2``) was judged by sign-off for the first time with every check but mutants, DRC and
LVS, in three rounds on successive layouts (run folders ``so_top_a``, ``so_top_b`` and ``so_top_c``). The layout
was rebuilt between rounds from the clock tree stage on.

Round a: the forwarded clock ports
----------------------------------

The structure and RTL checks found loops and fighting drivers on the two forwarded clocks::

    fail loop: 2 combinational loops ... (clkbuf_0_clk_axi_out, clkbuf_3_2__f_clk_axi_out, clkbuf_port_clk_axi_out)
    fail drivers: 2 nets with drivers that can fight ...: clk_axi_out, clk_core_out
    fail registers: 6899 of 6951 registers' next states differ from the RTL

When the clock tree stage moved each forwarded clock port onto a leaf buffer of its own, the gate's net kept the
port's name. The DEF keeps the two apart, but any netlist written from it joins them, so the port buffer drove the
tree root. Every gate-level run of the top stopped at cycle 0, and flat timing saw the slice clocks through the port
branch. The gate's net is now renamed, and the final stage fails on any net that carries a port's name without the
port. That check fails on the ``top_final_2`` database and passes on the rebuilt one.

Round b: gate-level runs, outputs, shift hold and crossings
-----------------------------------------------------------

* Every gate-level run stopped in its first time step (``Inactive region did not converge``). From a random start
  the PLL model could find ``lock`` high before a divider was taken and toggle its clocks in zero time. The model now
  waits a reference period in that case.
* ``port_buffers`` failed on ``axi_arready``, ``axi_awready``, ``axi_bvalid`` and ``axi_rvalid``, driven by gates
  that also feed logic inside. Placement now puts a buffer at such a pin.
* In the shift mode, where every domain runs on ``scan_clk``, twelve paths from the reference domain's divider
  registers into the AXI register file missed hold by up to 92 ps at SS, and ``scan_out[19]`` missed output hold by
  103 ps, because the reference domain's registers are clocked about 220 ps ahead of the core and AXI trees. The
  clock tree, global route and routed stages now repair hold in the shift mode as a second mode at both corners,
  and the reference domain's flops now start chain 19 instead of ending it, so the chain ends on AXI flops.
* The crossing check listed the divider request toggle gated by the AXI-side reset ahead of the reference
  synchronizer. The toggle register now clears asynchronously on that reset and leaves the domain alone. The PLL
  lock entry now names the PLL's pin, and the raw reference reset that sets ``hold_q`` has an entry of its own,
  with its reason.

Round c and the layout after it
-------------------------------

Round c passed gate-level simulation (20 of 20 runs), electrical, structure, RTL comparison and equivalence. What was
left: ``scan_out[19]`` output hold in the shift mode (−149 ps, the chain then still ended on reference flops), its
functional output budget against ``ref_clk`` (0.106 ns off the mean arrival), and a reset entry naming a register
that carries no crossing. All three are mended in the layout and configuration that the whole runs use.

.. list-table:: Sign-off rounds of the top
   :header-rows: 1

   * - Round
     - Layout
     - Failed beside pending rows
   * - a
     - ``top_final_2``
     - structure, RTL comparison, electrical, slack (shift hold), crossings
   * - b
     - port nets renamed
     - gate-level runs, electrical, slack (shift hold), crossings, IR
   * - c
     - shift hold repair, output buffers
     - slack (one output hold), SDC budget of ``scan_out[19]``, one crossing entry

The IR figures of rounds b and c left out the slices' own power, which sign-off takes from the slice's whole run
under ``build/signoff``; the power grid record gives the figures with it.

Whole runs
----------

The first whole run of the top (``so_top_d``, layout ``top_final_3``) passed DRC and LVS on the merged layout of the
top and the four slices, and failed only on its pending rows, on functional setup (−0.1 ps from ``scan_in[18]``,
whose input had been padded for a shift hold that was not there) and on the open items. DRC took 29 minutes of the
run on 202 of the die's 1,008 windows. The padding came from reading the shift constraints before their scenes
existed; with the order mended (``top_final_4``) the whole run reads::

    PASS  slack        42 of 42 items passed
    PASS  drc          ... 505058 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          ... traced to their pins, and not checked inside: pcr_slice
    OPEN  ir           fail drop/VDD: 2.7463 % (at most 2), 19.2 mV at u_slice1 (73.98, 203.112)
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    OPEN  levels       fail pcr_slice: build/signoff/pcr_slice/report.json says OPEN
    SIGNOFF OPEN pcr_top (not signed off): 26 passed; open: mutants, ir, levels

The slice's whole run on the same commit reads ``SIGNOFF OPEN pcr_slice (not signed off): 27 passed; open:
mutants``. Flat timing of the two levels on these runs' netlists and parasitics passes in both modes: setup
+32.6 ps at SS (slice to top +141.2 ps, top to slice +141.0 ps, inside a slice +46.7 ps), hold +40.9 ps at SS and
+16.8 ps at FF, in about 4.5 minutes and 3.8 GB a mode and corner. It also gives each clock's insertion at the
registers of both levels: ``clk_core`` reaches the top's 6,670 registers at 343.4 to 359.9 ps at SS and the slices'
33,352 at 323.9 to 359.6 ps, so the top sits 9 to 15 ps behind the slices' means at SS and 1 to 6 ps ahead of them at
FF. The few AXI-domain registers at 157 ps are the stop-gate synchronizers on the free-running PLL clock, ahead of
the gate.

.. list-table:: Top before and after the shift scene order
   :header-rows: 1

   * - Figure
     - ``top_final_3``
     - ``top_final_4``
   * - Cells
     - 35,306
     - 31,741
   * - Sign-off setup
     - −0.1 ps
     - +32.6 ps
   * - Sign-off hold
     - +12.8 ps
     - +16.4 ps
   * - Flat setup at SS
     - +9.2 ps
     - +32.6 ps
   * - Flat hold at FF
     - +16.9 ps
     - +16.8 ps
