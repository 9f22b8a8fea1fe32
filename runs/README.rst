Runs
====

The table lists every run of the implementation flow that reached a result or failed in a way that changed the flow.
Figures are at the SS corner with the constraints' 5% derates and 35 ps setup uncertainty, on ideal clocks before
clock tree synthesis. From the clock tree on, the clocks are propagated and hold is the worse of SS and FF, on
estimated wires up to global route and on extracted wires in the final stage. The SRAM views are typical only, so
every path through a macro is an estimate. Cell area counts standard cells without taps and fillers, and
utilization is cell area over the core area less the macro area.

.. csv-table:: Runs of the implementation flow
   :file: runs.csv
   :header-rows: 1

Each run that decided something has a record in this folder: Slice outline, First slice placement, First top
floorplan and placement, Checks of the flow, Coarse slot count, First routed slice, First sign-off of the slice, First routed
top, First sign-off runs of the top, Top power grid and bump pitch, Mutant invariants, Timing views of the top, Hand-off of both
levels, Time of the test command, Release 1.0, Release 1.1, Forwarded clock in shift mode, Release during migration, Release review, Release 1.2, Views from sign-off's parasitics, Slice ECO flow and Release 1.3. Port bounds records how the benches came to check the RATE_FLOW response time and the migration bound. Rated-rate migration records the run that holds migration to its start rule at one descriptor every two cycles.
Scrub review records the scratch runs on which the release 1.3 scrub change was reviewed.
Spare cells records the first layouts of both levels with spare groups, their survival to the final layout and
sign-off's response to them.
Sustained rate records the runs that hold a slice to one descriptor every two cycles for good, as they failed on
release 1.2 and passed on release 1.3.
Release starved by migration records the slice bench's ``starve`` run as it failed on the release 1.1 RTL, and the
candidate fix that Release during migration then made.
Release schedule check records the slice bench's check of the release written from the interface alone, the faulty
copies of the release it failed on, and the ``search`` run of design review row D11.
Horizon edges at 32 slots records the runs at the edges of the 0.52 ms horizon as they failed on the 16-slot RTL
and passed at 32 slots, with the function figures of both levels at 32 slots.
Derivative outline records the first synthesis at 32 coarse slots, the outline that 54% gives, and the first layouts
of both levels on it with the slew repair that a trial sign-off called for.
Release 2.0 records the clean-checkout sign-off of the 32-slot derivative, its release runs, hand-off and what moved
from release 1.3.
Chip read of the top's models records release 2.0's models timed as a black box by a chip-level timer, the hold that
a neighbour misses at the egress outputs, and the bad copies of the models that the read fails on.
Scrub hold records the bench runs of release 2.1's held scrub visit as they failed on release 2.0's RTL and passed on
release 2.1's, with the faulty copies that the visit-interval checks fail on.
PLL supply records the cause of the PLL pins' drop in release 2.0 and the M8 bridges that release 2.1 adds.
ECO on spare cells records the metal-only stage that makes release 2.1 from release 2.0's layouts.
Release 2.1 records the sign-off of the ECO, its release runs, hand-off and what moved from release 2.0.
Power of release 2.1 records the power of both ECO layouts by group, module, register and flow-added cell, and
the changes that would lower it.
Bench runs on earlier releases records the faults that keep the runs written against earlier releases and faulty
copies failing on those copies, for the reason that their records gave.
Slice bench checks for enable faults records the slice bench's checks added for registers that load or hold in the
wrong cycles, the faulty copies they fail on, the scrub address that no affordable run reaches, and the verdicts on the
main line's mutant survivors.
Top bench checks for enable faults records the checks that the top bench gained before it was frozen for release
3.0, the faulty copies of the top's enables that they fail on, and the verdicts on the mutant check's survivors.
Release 3.0 sources records the runs on the main line's sources after release 2.1's function was folded in: the
function checks at the release bars by each level's own bench, the benches on the synthesis, the faults and history
runs, the slice's start utilization on the kept outline and the test command.
AXI reset at a commit edge records the AXI reset that could reach the load enables of TIME_INCR and the divider
request inside their setup window, the registered reset that mends it, the trace of the other resets and the
four-state check that fails on the earlier RTL.
Flops with an asynchronous set or reset on scan records the 34 flops of the top that were on no chain, the scan muxes
that put them on one, and the floorplan and scan shift checks that now count every sequential master.
Release 3.0 records the layouts of both levels from the main line's sources, the four faults of the flow that
sign-off found on them and their mends, and the sign-off of the working build and of a clean checkout.
