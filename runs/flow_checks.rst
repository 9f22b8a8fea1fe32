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
