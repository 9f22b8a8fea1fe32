Hand-off of both levels
=======================

``make handoff`` was run on a clean checkout of bbc9257 right after its ``make signoff`` (run record Release 1.0), on
the layouts of ``slice_final_5`` and ``top_final_5`` and on the folders of those whole runs. It wrote
``build/handoff/pcr_slice`` (22 files) and ``build/handoff/pcr_top`` (38 files) in 4 min 35 s, most of it flat
timing. The parasitics in the hand-off are sign-off's: its ``parasitics`` folder holds an ``SS``, a ``TT`` and an
``FF`` file of each level, but the three are one extraction with the kit's single rule file and sign-off's cut
resistances, copied under each corner's name. The constraints of each mode are handed over as written and as
sign-off timed them at each corner, with the reference register of every port budget resolved.

An earlier run on the layouts of ``slice_final_4`` and ``top_final_4`` wrote the same files. Its drop report held six
summed figures over 3%, which the supply grid of 5226bfb removed (run record Top power grid and bump pitch).

Flat timing
-----------

Flat timing of both levels (four sessions side by side, 205 s) reproduced the whole sign-off figures of both levels
(setup +29.7 ps at the top, +59.5 ps inside a slice)::

    mode   corner  check  class                    slack_ps  endpoints  judged
    func   SS      setup  all                      29.7      84805      1
    func   SS      setup  slice_to_top             165.8     400        1
    func   SS      setup  top_to_slice             159.9     584        1
    func   SS      hold   slice_to_top             103.3     432        1
    func   SS      hold   top_to_slice             104.8     584        1
    shift  SS      hold   top_to_slice             91.1      584        1
    func   FF      hold   all                      16.0      84718      1
    func   FF      hold   slice_to_top             43.0      432        1
    func   FF      hold   top_to_slice             51.7      584        1
    shift  FF      hold   all                      8.6       84714      1
    shift  FF      hold   top_to_slice             44.3      584        1
    PASS flat timing

Static drop
-----------

The drop report takes sign-off's voltage files of both levels (``scripts/ir_targets.py``) and its summary of each
rail::

    VDD   PLL supply pins                       0.850    1.000  pass
    VDD   top at u_slice1 + slice               2.110    3.000  pass
    VSS   PLL supply pins                       0.426    1.000  pass
    VSS   top at u_slice3 + slice               1.872    3.000  pass

    sign-off of pcr_top, VDD
    Total power      : 3.48e-01 W
    Worstcase IR drop: 1.06e-02 V
    Percentage drop  : 1.51 %

    sign-off of pcr_top, VSS
    Worstcase IR drop: 8.90e-03 V
    Percentage drop  : 1.27 %

A missed target would stay in the report as a FAIL line, and the hand-off does not stop on it. It stops when a
rail's figures are missing, when flat timing or the model check fails, and when the sign-off folder holds a run of
another layout than the build.

Timing models
-------------

The model check against the routed top (``make top-model-check``, inside the hand-off) passed at every corner. The
largest difference between model and layout was the setup of ``ingress_out``::

    ss: PASS model within 10 ps of the layout in every port group at SS
    tt: PASS model within 10 ps of the layout in every port group at TT
    ff: PASS model within 10 ps of the layout in every port group at FF
    ingress_out    setup       -76.3      -84.5       -8.2  ok

Scan
----

The scan shift check of the final netlists in the same ``make signoff`` gave the chain
lengths and polarities that the integration notes quote::

    pcr_top: 20 chains, 6915 scan flops, 2380 shift cycles
       15             2081         2081           inverted       inverted  pass
       16             2220         2220               same           same  pass
       18             2218         2218               same           same  pass
       19              257          257           inverted       inverted  pass
    pcr_top: 20 of 20 chains shift as expected, 0 netlist findings

Not checked: the handed-over GDS was not read back into a merge or DRC beyond what the whole sign-off did, and the
timed constraints were not read by a chip-level timer.

Shift-mode models
-----------------

Each level's folder now holds its shift-mode models beside the functional ones (``pcr_slice_shift_<corner>.lib`` and
``pcr_top_shift_<corner>.lib``), so the slice's folder has 25 files and the top's 41. ``model_check.rpt`` holds six
verdicts, the functional ones first, and the six comparison tables.

``make handoff SIGNOFF_DIR=build/so_handoff`` was run on the layouts rebuilt from 643dc98 (run record Timing views of
the top, section Shift-mode models). The sign-off folders held runs of the parasitics, slack, power and ir checks of
each level, not whole runs. They gave the whole runs' slack (slice setup +59.5 ps and hold +17.1 ps, top setup
+29.7 ps and hold +18.5 ps). The hand-off took 8 min 13 s with the GDS of both levels, and its ``sources.txt`` names the
new files::

    pcr_slice_shift_ss.lib build/pcr_slice/views/pcr_slice_shift_ss.lib
    pcr_slice_shift_tt.lib build/pcr_slice/views/pcr_slice_shift_tt.lib
    pcr_slice_shift_ff.lib build/pcr_slice/views/pcr_slice_shift_ff.lib
    pcr_top_shift_ss.lib build/pcr_top/views/pcr_top_shift_ss.lib
    pcr_top_shift_tt.lib build/pcr_top/views/pcr_top_shift_tt.lib
    pcr_top_shift_ff.lib build/pcr_top/views/pcr_top_shift_ff.lib

The model check inside the hand-off passed in both modes at every corner, with the figures of the timing views
record::

    func ss: PASS model within 10 ps of the layout in every port group at SS in func mode
    func tt: PASS model within 10 ps of the layout in every port group at TT in func mode
    func ff: PASS model within 10 ps of the layout in every port group at FF in func mode
    shift ss: PASS model within 10 ps of the layout in every port group at SS in shift mode
    shift tt: PASS model within 10 ps of the layout in every port group at TT in shift mode
    shift ff: PASS model within 10 ps of the layout in every port group at FF in shift mode

The functional models in the hand-off are identical to those that the rules of 643dc98 write (``cmp``), and flat
timing passed with the figures of the section Flat timing.

The drop report of this run is not the sign-off's. Without the bench, the top's power check came to 19.6 mW against
348 mW in the whole run, so every drop figure is low (0.60% at a slice). The hand-off accepts a partial sign-off run as
readily as a whole one, because it looks only for ``report.json`` and compares the final DEF. A hand-off for delivery
must follow ``make signoff``.

Release 1.1
-----------

``make handoff`` on the clean checkout of 1da663b, after its ``make signoff``, wrote 25 files for ``pcr_slice`` and 41
for ``pcr_top`` in 8 min 15 s. The drop report has no figure over its limit, and the six comparisons of the top's
models with its layout pass, the largest difference being 7.7 ps (``egress_in`` hold in shift mode at SS). The figures
of each corner and mode are in the run record Release 1.1.
