Coarse slot count
=================

The coarse wheel's slot count is a parameter of the slice (``COARSE_SLOTS``, 16 to 64). It was set from a synthesis of
the whole slice at each end of the range and at the planned value, all from the same RTL (commit fe68c2b, before the
default changed), at the slow corner with the project's synthesis script.

.. list-table::
   :header-rows: 1

   * - ``COARSE_SLOTS``
     - Cells
     - Flops
     - Horizon
   * - 16
     - 31,373
     - 7,480
     - 0.26 ms
   * - 32
     - 40,867
     - 9,692
     - 0.52 ms
   * - 64
     - 46,933
     - 11,610
     - 1.05 ms

The plan estimated 24,000 cells a slice after placement, so 16 slots come nearest and became the default. The half-list
records (two a slot, 43 bits each, behind their own clock gate) and their append and finish logic account for most of
the difference. Even at 16 slots the slice is well over the estimate, which left out the flow-state pipeline's forwarding,
the release lookahead and the link write queues.

Later RTL fixes grew the 16-slot slice to 35,177 cells at synthesis and 42,431 placed with taps, scan and repair.
Both benches and the model took the horizon of 32 half-lists until the derivative with 32 slots. They now take 64
half-lists, and every run of both benches passes at 32 slots (runs: Horizon edges at 32 slots). Not checked: the
benches at 64 slots.
