First slice placement
=====================

The slice was placed from the 37,114-cell netlist on the 148.284 x 130.68 µm outline, with all 8,857 flops swapped
to scan flops after the floorplan and stitched into four chains of 2,212 to 2,215 flops after the first global
placement. The placed netlist is equivalent to the RTL with ``scan_en`` held at 0.

Failure of the first run
------------------------

The first run stopped at the placement check, which found 32 end caps outside any row, all fixed and all under a
placement blockage.

The head and tail macros are 33.6 µm tall in a 42 µm band, so the rows above and below them survive the row cut
around the macros and get end caps. The band blockage then covers these caps. The floorplan now removes every tap
and end cap that lies under a hard blockage, 32 of them in the slice, and the rows there stay empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (without taps)
     - 39,862
   * - Cell area
     - 6,209 µm²
   * - Utilization (cells over core less macros)
     - 56.2%
   * - Worst setup slack
     - +22.1 ps
   * - Total negative setup slack
     - 0
   * - Worst hold slack, ideal clocks, before hold repair
     - -6.5 ps
   * - SLVT share
     - 3.5%
   * - Global route overflow, trial route of the placed slice
     - 0 after 5 extra rounds (16 edges short before them)

The whole run, from the floorplan database to the placed DEF, takes about 10 s on 4 threads. The early sign-off run on
the placed DEF passes its constraint, exception and tap checks (``SIGNOFF PARTIAL``, 5 of 5 groups run, 37,780 timed
endpoints). The ``scan_en`` net drives 8,921 scan-enable pins through its own buffer tree. The trial global route
names the middle band, at (39.9, 50.2) to (42.2, 52.4) µm beside the last link bank, as the tightest area, filled to
121% of what detailed routing can take, with 4.3% of the die above 100%.

Worst paths
-----------

The period is 1,111 ps with 35 ps of uncertainty, so the required time at a flop is about 1,030 ps. The three worst
path families lie in three units:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
     - Path
   * - ``u_flow_state/s5_product[31]``
     - +22.1 ps
     - partial-product sum from ``s4_pair_low``, 31 stages of full adders and majority cells
   * - ``u_desc_store/link_addr[1][0]``
     - +38.7 ps
     - link bank 0 read (240 ps) through the bank select to the link address, with 112 ps of wire on one inverter
   * - ``u_release/position[13]``
     - +48.1 ps
     - from ``pending_ptr``, 33 levels of select logic

.. code-block:: text

   Startpoint: u_flow_state/s4_pair_low[0]$_DFF_P_
   Endpoint: u_flow_state/s5_product[31]$_DFF_P_
    Delay   Time   Description
     69.0   69.0 v u_flow_state/s4_pair_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     20.4   89.4 ^ _50685_/Y (NOR2x1_ASAP7_75t_SL)
     27.5  116.9 ^ _50687_/Y (MAJx2_ASAP7_75t_SL)
     ...
     30.2  356.8 ^ _50724_/CON (FAx1_ASAP7_75t_L)
     ...
     32.0  861.6 ^ _50751_/CON (FAx1_ASAP7_75t_L)
     21.0  882.6 v _50752_/Y (INVx1_ASAP7_75t_SL)
     29.6  912.2 v _50756_/Y (AO21x1_ASAP7_75t_SL)
     27.8  940.0 v _50766_/Y (AO21x1_ASAP7_75t_SL)
     26.0  966.0 v _50770_/Y (OR2x2_ASAP7_75t_SL)
     18.1  984.1 ^ _50772_/Y (NOR2x1_ASAP7_75t_L)
     26.2 1010.3 ^ _50773_/Y (XNOR2x1_ASAP7_75t_L)
          1010.3   data arrival time
    -35.0 1076.0   clock uncertainty
    -43.6 1032.4   library setup time
            22.1   slack (MET)

   Startpoint: u_desc_store/g_bank[0].u_link/u_macro
   Endpoint: u_desc_store/link_addr[1][0]$_DFFE_PP_
    239.8  239.8 v u_desc_store/g_bank[0].u_link/u_macro/rd_out[23] (fakeram7_256x32)
     70.4  310.2 v _43211_/Y (AO222x2_ASAP7_75t_SL)
     ...
     56.0  689.7 v load_slew3724/Y (BUFx3_ASAP7_75t_R)
    112.6  802.4 ^ rebuffer3590/Y (INVx1_ASAP7_75t_L)
     38.2  840.5 v rebuffer3591/Y (INVx1_ASAP7_75t_SL)
     69.3  909.8 v load_slew3725/Y (BUFx3_ASAP7_75t_R)
     94.7 1004.5 v _46209_/Y (AO32x1_ASAP7_75t_R)
            38.7   slack (MET)

The first path is the multiplier tail of the flow-state pipeline, which the placed slice meets with 2% of the period
to spare. The second is a macro read that crosses the slice from the middle band to the logic strip, and it will
lose more once the clock tree gives the macros their own latency. The slowest output port, ``rel_data[18]``, arrives
at 325 ps against 536 ps required.

Rebuild after an RTL update
---------------------------

A rebuild from a clean build folder after the next RTL update gave 40,867 cells and 9,692 flops at synthesis, with
the release unit at 1,126 flops (685 before) and the placement unit at 1,085 (694). On the same outline the
floorplan stands at 59.6% and the placed slice at 61.8%. The worst path is still the flow-state product, now at
+41.6 ps, the four chains hold 2,423 flops each, the trial global route again ends with no overflow (3.8% of the die
above 100%), and the placed netlist is equivalent to the RTL.

Not checked
-----------

The slice was not routed, so there is no DRC count, and hold is read on ideal clocks before any repair. Only the
functional mode (``func``) was timed. The scan chains were counted but not shifted in simulation.
