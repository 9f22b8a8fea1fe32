Hand-off of both levels
=======================

``make handoff`` was run on the layouts of ``slice_final_4`` and ``top_final_4``, rebuilt from a clean checkout, whose
DEFs are byte for byte those that the recorded whole sign-off runs judged, and on those runs' folders. It wrote
``build/handoff/pcr_slice`` (22 files) and ``build/handoff/pcr_top`` (38 files) in four and a half minutes, most of it
flat timing. The parasitics in the hand-off are sign-off's: its ``parasitics`` folder holds an ``SS``, a ``TT`` and
an ``FF`` file of each level, but the three are one extraction with the kit's single rule file and sign-off's cut
resistances, copied under each corner's name. The constraints of each mode are handed over as written and as sign-off
timed them at each corner, with the reference register of every port budget resolved.

Flat timing
-----------

Flat timing of both levels (``make flat-timing``, four sessions of 3.7 GB and about 3.5 minutes each) reproduced the
figures of the whole sign-off record of the top::

    mode   corner  check  class                    slack_ps  endpoints  judged
    func   SS      setup  all                      32.6      84805      1
    func   SS      setup  slice_to_top             141.2     400        1
    func   SS      setup  top_to_slice             141.0     584        1
    func   SS      hold   slice_to_top             81.3      432        1
    func   SS      hold   top_to_slice             93.3      584        1
    shift  SS      hold   top_to_slice             85.0      584        1
    func   FF      hold   all                      16.8      84718      1
    func   FF      hold   slice_to_top             39.3      432        1
    func   FF      hold   top_to_slice             37.5      584        1
    shift  FF      hold   top_to_slice             33.0      584        1
    PASS flat timing

Static drop
-----------

The drop report takes sign-off's voltage files of both levels (``scripts/ir_targets.py``) and its summary of each
rail::

    VDD   PLL supply pins                       0.850    1.000  pass
    VDD   top at u_slice1 + slice               3.720    3.000  FAIL
    VSS   PLL supply pins                       0.426    1.000  pass
    VSS   top at u_slice3 + slice               3.489    3.000  FAIL

    sign-off of pcr_top, VDD
    Total power      : 3.47e-01 W
    Worstcase IR drop: 1.92e-02 V
    Percentage drop  : 2.75 %

    sign-off of pcr_top, VSS
    Worstcase IR drop: 1.76e-02 V
    Percentage drop  : 2.52 %

Six of the eight summed figures miss 3%, as recorded in the sign-off's open items, so the hand-off keeps these lines
and does not stop on them. It stops when a rail's figures are missing, when flat timing or the model check fails, and
when the sign-off folder holds a run of another layout than the build.

Scan
----

The scan shift check of the final netlists (``make scan-shift-pcr_slice scan-shift-pcr_top``) gave the chain
lengths and polarities that the integration notes quote::

    pcr_top: 20 chains, 6915 scan flops, 2380 shift cycles
       15             2081         2081           inverted       inverted  pass
       16             2220         2220               same           same  pass
       18             2218         2218               same           same  pass
       19              257          257           inverted       inverted  pass
    pcr_top: 20 of 20 chains shift as expected, 0 netlist findings

Not checked: the handed-over GDS was not read back into a merge or DRC beyond what the whole sign-off did, and the
timed constraints were not read by a chip-level timer.
