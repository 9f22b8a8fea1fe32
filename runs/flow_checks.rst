Checks of the flow
==================

The flow through placement stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or a supply that does not reach the grid. Each check was run once on the slice with one input broken, from the
committed netlist and settings, and each stopped the floorplan with exit code 1.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Check
     - Message
   * - Clock created on ``get_ports clock``
     - constraints read
     - ``[WARNING STA-0366] port 'clock' not found`` then ``1 constraints ... match nothing``
   * - Output delays removed
     - ``check_setup``
     - ``There are 104 unconstrained endpoints``
   * - Only ``R0`` allowed for the macros
     - macro placement check
     - ``macro u_desc_store\/g_bank[0].u_desc\/u_macro has orientation MY``
   * - Macro grids left out of the power grid
     - ``check_power_grid``
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``
   * - Die 128 µm tall
     - macro bands
     - ``the bands need 2.41 um more height``
   * - Negative channel width
     - ``place_macro``
     - ``Couldn't place ... Found overlap with other macros``

The grid check also counts shapes that are cut off from the grid, which the tool reports only as warnings. That
rule came from the first top grid, where rails between the slices were left unjoined and ``check_power_grid``
still passed.

Synthesis runs with a run record, so a constraint that matches nothing ends it with exit code 2. This stopped the
first top synthesis on the PLL's pin names.

The equivalence check of the placed slice was run once on a copy of the netlist with one ``NAND2x1`` turned into an
``AND2x2``. It reported the difference and ended with exit code 1 after 2.5 minutes, where the real netlist passes
in 6 s.

Checks of the stages behind placement
-------------------------------------

The stages from the clock tree to the GDS stop on a memory that finds no ungated leaf of its own clock, on any
marker that the detailed router leaves, on a memory whose pin column no site can clear, and on a GDS with an empty
cell or without vias. Each was seen to stop once, the router's check on the first routed slice and the others on a
scratch copy of their input.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Check
     - Message
   * - Memories' clock renamed before they are hung on the tree
     - memory clock buffers
     - ``no ungated leaf of the clock tree near u_desc_store\/g_bank\[0\].u_desc\/u_macro``
   * - Memory pins on the vertical tracks (first routed slice)
     - router markers
     - ``254 router violations left``
   * - Pin width of 0.05 µm on a 0.048 µm track pitch
     - memory pin columns
     - ``no site clears the pin column of a macro``
   * - Memories not allowed to stay empty
     - GDS cells
     - ``gds: 3 cells have no layout: fakeram7_256x32 fakeram_256x64 fakeregfile_128x64``
   * - Via layers named wrongly
     - GDS vias
     - ``gds: no via shapes in the routed design``
