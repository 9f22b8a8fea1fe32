Views from sign-off's parasitics
================================

Until release 1.2 the timing models of both levels were written by the view rule from the flow's own extraction of
the routed database, while ``make top-model-check`` times the routed top with sign-off's parasitics. On the layout of
release 1.2 ``scan_out[6]`` read 10.5 ps slower in the model than in the layout in shift mode at SS, and 532a80c let
every port read up to 25 ps slower (run record Release 1.2, section Hand-off). The models are now written from the
parasitics of the sign-off run that judged the same layout, and the check holds 10 ps both ways for them.

Every run below used a copy of release 1.2's build (``slice_final_7`` and ``top_final_8``, with the whole sign-off
runs of both) in a build folder of its own. No layout stage ran. The top's synthesis stamp in the copy did not match the
settings of a later make call, because the release's ``make signoff`` synthesized the top before the slice's views
existed and so listed ``pcr_slice`` as a black box. The first runs were therefore given ``-o
build/pcr_top/synth/synth.v``. A sub-make does not inherit ``-o``, so the model check inside a first run of the hand-off
ran the top's synthesis again. It wrote the same netlist, since the floorplan stamp and those of every later stage
still matched, and the runs after it needed no ``-o`` for synthesis.

Cause
-----

The worst setup path of ``scan_out[6]`` in shift mode at SS runs from ``u_slice1/scan_out[2]`` through five buffers
of the top to the port. The layout side of the check was timed twice, once with sign-off's parasitics and once with
``pcr_top_shift_ss.spef``, the view session's own extraction of the same layout::

                                    sign-off's        view session's
    load_slew6334/Y (BUFx2)          6.1 fF  612.4    6.7 fF  615.1
    rebuffer2591/Y (BUFx2)           6.8 fF  662.6    7.1 fF  666.4
    load_slew8154/Y (BUFx5)          4.4 fF  714.9    5.1 fF  719.9
    rebuffer2337/Y (BUFx2)           3.9 fF  751.1    4.2 fF  758.3
    load_slew6375/Y (BUFx2)          7.3 fF  806.3    7.8 fF  816.0
    scan_out[6] (out)                        812.4            822.3
    slack                                   5152.6           5142.7

The model's slack was 5142.1 ps. With the view session's extraction on both sides, model and layout agreed within
0.6 ps, so the 10.5 ps came from the wires, which the flow's extraction loads more than sign-off's, and not from a
missing arc, a slew or load assumption or the driving cell. The reset ports (8.7 and 8.8 ps slower at SS) and
``scan_out[6]`` in the functional mode (10.0 ps) have the same cause.

Fix
---

``make views-signoff-<build folder>`` writes the six timing models of a level into ``views_signoff`` of its build
folder, one session a mode and corner. Each session reads the routed database and ``parasitics/<corner>.spef`` of the
sign-off run of that folder (``VIEW_SIGNOFF_<build folder>``, by default ``build/signoff/<build folder>``) in place of
its own extraction, and the top's sessions read the slice's models from ``views_signoff`` as well. A rule refuses a run
whose final DEF differs from the build folder's. The top's view session moves each PLL output to a clock port of its
own, so its copy of the parasitics file has that pin renamed to the port. The same 26 drivers have no parasitics with
either file (the unconnected outputs of 20 adders and 4 buffers, and the two PLL pins that became ports).

``SIGNOFF_VIEW_SETS`` names release 1.2's folders and the ECO's (``pcr_slice_eco``, and ``pcr_top_eco`` with the ECO
slice's models). ``make handoff VIEW_PARASITICS=signoff`` hands these models over and runs the model check on them with
at most 10 ps on either side (``MODEL_SLOWER_PS``). Without the setting, the view rules, their outputs and the hand-off
are those of release 1.2, with its 25 ps rule. ``make -n`` of the view rules printed the same commands as before the
change. Since ``flow/views.tcl`` changed, their stamps sent all fourteen views of release 1.2 (``make views-pcr_slice
views-pcr_top``) through their sessions again, and each file equals the one in release 1.2's build (``cmp``).

The twelve sessions of both levels took 63 s. A copy of the run folder whose final DEF had one cell moved was
refused::

    FAIL views-signoff-pcr_slice: the sign-off run in build/so_other_layout/pcr_slice judged another layout than build/pcr_slice/final.def

Model against layout
--------------------

``make top-model-check VIEW_PARASITICS=signoff`` passed in both modes at every corner (4 min 44 s). Every port now
agrees within 5.7 ps:

.. list-table:: Model minus layout over 283 ports, most slower and most faster, ps
   :header-rows: 1

   * - Mode and corner
     - Before, slower
     - Before, faster
     - After, slower
     - After, faster
   * - Functional, SS
     - −10.0 (``scan_out[6]`` setup)
     - +7.1 (``scan_out[6]`` hold)
     - −5.7 (``axi_wvalid`` hold)
     - +0.9 (``egress_valid`` hold)
   * - Functional, TT
     - −5.6 (``scan_out[6]`` setup)
     - +5.2 (``scan_out[6]`` hold)
     - −3.9 (``axi_wvalid`` hold)
     - +0.5 (``egress_valid`` hold)
   * - Functional, FF
     - −4.2 (``scan_out[6]`` setup)
     - +3.9 (``scan_in[18]`` hold)
     - −2.6 (``axi_wvalid`` hold)
     - +0.5 (``egress_valid`` hold)
   * - Shift, SS
     - −10.5 (``scan_out[6]`` setup)
     - +7.5 (``ingress_ready`` hold)
     - −5.7 (``axi_wvalid`` hold)
     - +0.8 (``scan_in[19]`` hold)
   * - Shift, TT
     - −5.9 (``scan_out[6]`` setup)
     - +5.2 (``scan_out[6]`` hold)
     - −3.9 (``axi_wvalid`` hold)
     - +0.4 (``axi_wready`` hold)
   * - Shift, FF
     - −4.2 (``scan_in[18]`` setup)
     - +4.1 (``scan_in[18]`` hold)
     - −2.6 (``axi_wvalid`` hold)
     - +0.3 (``scan_in[19]`` hold)

"Before" is ``make top-model-check`` with release 1.2's views on the same build, which repeated the figures of the
release record, and gave them again after the change (4 min 48 s). The check's report now closes with the most slower
and the most faster port, at SS in shift mode for example::

      slower         axi_wvalid         hold     -5.7
      faster         scan_in[19]        hold     +0.8
    PASS model within 10 ps of the layout at each of 283 ports at SS in shift mode
 ``scan_out[6]`` now reads −0.4 ps (functional) and −0.5 ps (shift) in setup at SS, and the resets
0.0 and −0.1 ps.

No port is outside 10 ps. The largest difference left is the hold of ``axi_wvalid``, −5.7 ps at SS in both modes,
on the safe side. It was −4.5 and −7.1 ps with release 1.2's views, so it does not come from the parasitics. The
model's hold table gives the port 258.0 ps at zero slews for a falling input, where the layout's worst path
(``input2691``, ``_28778_``, ``rebuffer1077``, ``_28816_`` to ``u_axi_regs/wstrb_q[3]``) implies 252.3 ps. Its
cause inside the model writer was not found.

Bad cases
---------

``make model-check-cases VIEW_PARASITICS=signoff`` gives the check five bad inputs and two good ones, each at one mode
and corner, and passed all seven (5 min 13 s):

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Rule
     - Verdict
   * - ``good_shift``
     - the models as written
     - 10 ps
     - ``shift ss: PASS model within 10 ps of the layout at each of 283 ports at SS in shift mode``
   * - ``wdata``
     - setup of ``axi_wdata[26]`` 40 ps later in ``pcr_top_ss``
     - 10 ps
     - ``func ss: FAIL axi_wdata[26] setup: model -40.0 ps off the layout``
   * - ``scan_ref``
     - setup of ``scan_in[19]`` 20 ps later in ``pcr_top_shift_ss``
     - 10 ps
     - ``shift ss: FAIL scan_in[19] setup: model -20.0 ps off the layout``
   * - ``no_arc``
     - setup arc of ``axi_wdata[26]`` taken out
     - 10 ps
     - ``func ss: FAIL axi_wdata[26] setup: layout 1429.2, model -``
   * - ``spare_in``
     - the top's netlist with an input ``spare_in``
     - 10 ps
     - ``func ss: FAIL ports in no group on the layout side: spare_in``
   * - ``slower``
     - late clock-to-output of ``scan_out[6]`` 12 ps longer in ``pcr_top_shift_ss``
     - 10 ps
     - ``shift ss: FAIL scan_out[6] setup: model -13.1 ps off the layout``
   * - ``slower_25``
     - as ``slower``
     - 25 ps
     - ``shift ss: PASS ..., scan_out[6] slower within their allowance``

The same cases passed on release 1.2's views with its 25 ps rule (``make model-check-cases``). There ``scan_ref`` and
``slower`` also list ``scan_out[6]`` at −10.5 ps, since those two cases hold 10 ps.

Hand-off
--------

``make -o build/pcr_slice/final.gds -o build/pcr_top/final.gds handoff VIEW_PARASITICS=signoff`` on the same build
passed in 9 min 20 s. The two GDS files were held with ``-o`` because their dates in the copied build are older than the
GDS script, which would have streamed them again. It wrote 25 files for ``pcr_slice`` and 41 for ``pcr_top``, the
listing of release 1.2, and ``sources.txt`` names the new models (``pcr_top_ss.lib
build/pcr_top/views_signoff/pcr_top_ss.lib``). Flat timing passed, the drop report has no figure over its limit, and the
model check held 10 ps both ways::

    func ss: PASS model within 10 ps of the layout at each of 283 ports at SS in func mode
    func tt: PASS model within 10 ps of the layout at each of 283 ports at TT in func mode
    func ff: PASS model within 10 ps of the layout at each of 283 ports at FF in func mode
    shift ss: PASS model within 10 ps of the layout at each of 283 ports at SS in shift mode
    shift tt: PASS model within 10 ps of the layout at each of 283 ports at TT in shift mode
    shift ff: PASS model within 10 ps of the layout at each of 283 ports at FF in shift mode

The ECO's build folders and runs were stood in for by folders of links to release 1.2's layouts and sign-off runs
(``build/pcr_slice_eco``, ``build/pcr_top_eco`` and the same names under ``build/signoff``). ``make
views-signoff-pcr_slice_eco views-signoff-pcr_top_eco`` wrote twelve models equal to those of release 1.2's folders
(``cmp``), and the top's sessions read the slice's models from ``build/pcr_slice_eco/views_signoff``. The hand-off
of these folders (``HANDOFF_FOLDER_pcr_slice=pcr_slice_eco HANDOFF_FOLDER_pcr_top=pcr_top_eco``) was only printed with
``make -n``, which names the ECO's runs, models and folders in every step. The stand-ins have no rule for their
databases, so the model check's sub-make would have tried to build them from the RTL.

Not checked
-----------

* The ECO's own layouts and sign-off runs did not exist yet, so its view rules ran only on the stand-in folders above,
  whose database, DEF and GDS are release 1.2's, and its hand-off was not run.
* ``make model-check-cases`` needs a build and the top's sign-off run, so it is not part of ``make test``.
* Sign-off's three parasitics files of a level are one extraction, so the TT and FF models differ from the SS ones only
  in their libraries.
* The abstracts are still those of the view rule, which do not depend on parasitics.
* The models were not read by a chip-level timer.
