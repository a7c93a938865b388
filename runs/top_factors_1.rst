==========================================================================
top_factors_1: release_run_5's top signed with a slice arc factor per corner
==========================================================================

1. Cause
========

release_run_5 left the top with one miss, hold at FF on two paths from
u_slice1's outputs (-3.43 and -0.07 ps). The top's constraints derated
the slices' clock-to-output arcs by one early factor, 0.87, at every
corner. That factor is set by the slice's earliest arrival with OCV at SS,
where it is 0.8785 of the arc on the routed slice (res0_data[11]). The
views stage of release_run_4 read 0.8929 at TT and 0.8940 at FF, so at
those corners the factor lay about 2.4% of the arc under the slice's own
analysis: on the worst path, whose arc is 195.6 ps at FF without the
derate, about 3.9 ps.

Commit 963443c sets the early factor on each corner's view library:
0.87 on hiz_slice_slow, 0.89 on hiz_slice_typical and hiz_slice_fast,
with 1.05 late at every corner. The views stage checks each corner's
factors against that corner's arrivals; the top's own views take them per
corner.

2. What the flow sees
=====================

The flow's stages time both corners in one session, with the slow
corner's libraries read first. A probe on release_run_5's final top
(6_final.odb and its SPEF, the flow's two-corner session, 4 threads) read
the same slacks with the old and the new constraints:

.. code-block:: text

   PROBE old constraints  fast min -3.42603724538054 slow min 4.181877083565533 slow max 4.718780940419621
   PROBE new constraints  fast min -3.42603724538054 slow min 4.181877083565533 slow max 4.718780940419621
   PROBE link cell hiz_slice_slow/hiz_slice

The slice instances are linked to the slow view, whose factors then act
at both corners. So the flow's stages, release_run_5's among them, time
hold at FF with 0.87 as before, and would build the same top from the
same inputs. Sign-off reads one corner a session, with that corner's view
alone.

3. Views stage
==============

The views stage's cover check, run with the new constraints on the routed
slice of release_run_4 (build/flow_slice/6_final.odb) into a folder of its
own, passed at every corner and wrote views identical byte for byte to
the ones release_run_5 read (the three Liberty views and the LEF):

.. code-block:: text

   slice_abstract: 111 outputs, earliest with OCV 0.8785 of the arc (res0_data[11]), latest 1.0500 (res0_valid), top derates 0.87 and 1.05
   slice_abstract: 111 outputs, earliest with OCV 0.8929 of the arc (res0_data[45]), latest 1.0500 (res1_data[40]), top derates 0.89 and 1.05
   slice_abstract: 111 outputs, earliest with OCV 0.8940 of the arc (res0_data[45]), latest 1.0500 (res1_data[35]), top derates 0.89 and 1.05

The bad input tests/cases/slice_arc_derates_high.sdc (0.99 early at every
corner) stopped it on the placed slice:

.. code-block:: text

   slice_abstract: 111 outputs, earliest with OCV 0.9035 of the arc (store_busy), latest 1.0500 (res1_data[23]), top derates 0.99 and 1.05
   FAIL slice_abstract: the top's derates 0.99 and 1.05 do not cover the slice's own OCV

4. Sign-off
===========

The build folder held release_run_5's top (stages to the flow's global
route of commit 6fff215, the repair on the global routes and detailed
routing of 6be7718, the ECO's swaps and the finish of 54c4ead). With
signoff/pending empty (commit 4892ef7),
``signoff run signoff/hiz_top.toml --record`` ran from 01:27 to 02:02
and read SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... setup_slack_ns=0.004809 hold_slack_ns=0.000487 timed_endpoints=41422 ...
   SIGNOFF PASS hiz_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ===========================  ============================
Item                           release_run_5 (0.87)         top_factors_1 (0.87/0.89/0.89)
=============================  ===========================  ============================
Setup at SS                    +4.8 ps                      +4.8 ps
Hold at SS, TT, FF             +3.1, +7.9, -3.4 ps          +3.1, +8.0, +0.5 ps
Worst hold at FF               u_slice1/req_credit[1] into  the same path
                               u_dist.g_port[1].g_credit[1]
                               .returned_q
Port register skew             42.5, 43.9, 46.5 ps          42.5, 43.9, 46.5 ps
Register clock slew at TT      39.6 ps                      39.6 ps
Max slew                       0.310 ns                     0.310 ns
Power, TT workload             420.5 mW                     420.5 mW
=============================  ===========================  ============================

The layout is release_run_5's; its picture is
runs/pictures/release_run_5.png.

``scripts/run_own_checks.sh`` then passed all 12 parts on the same build
(02:11 to 02:48), with the figures of release_run_5: flat timing setup
+4.04 ps at SS, hold +3.43 ps at SS and +1.93 ps at FF in both modes (it
times the slices with their own cells and leaves the view's factors
out), the bench 96 of 96 runs on each level's netlist, IR drop 1.63%
(VDD) and 1.78% (VSS), SLVT share 15.85% of the whole design.

5. Views
========

``make views`` on the same build (02:56 to 03:13) wrote 35 views, and
the top's timing models failed their read check at every corner, on the
scan outputs' earliest arrival alone:

.. code-block:: text

   FAIL  read_abstract_model_slow  (FAIL: scan output early differs from the routed top by +35.88 ps)
   FAIL  read_abstract_model_typical  (FAIL: scan output early differs from the routed top by +19.04 ps)
   FAIL  read_abstract_model_fast  (FAIL: scan output early differs from the routed top by +14.69 ps)

The scan outputs are the only output paths that run through a slice's
clock-to-output arc. The views' output arcs were swept with no derate,
and the integrator derates them as a whole by 0.95 early, while the
routed top's reading derates the slice's share by 0.87 (0.89 at TT and
FF): 0.08 of an arc of about 450 ps at SS. No views had been made since
the slice views took their own OCV (release_run_4), so this was not seen
before. flow/top/views_liberty.tcl now sweeps the output arcs with the
slices' share derated by the top's factor over the integrator's (0.87 /
0.95 early and 1.05 / 1.05 late at SS). ``make views`` again (03:28 to
03:45) wrote the 35 views, and every read passed:

.. code-block:: text

   scan      output  early      36      443.2      443.3    +0.24  pass     (slow)
   scan      output  early      36      326.3      326.3    +0.18  pass     (typical)
   scan      output  early      36      257.3      257.3    -0.18  pass     (fast)
   8176 port figures compared, 0 failures                                (each corner)
   35 views in build/views (16 min), listed in build/views/views.txt

6. Open
=======

- This is a sign-off of release_run_5's build with the constraints of
  963443c, not one ``make signoff`` run from a clean checkout, which is
  what signs the design off. release_run_6 is that run.
- The hold margin at FF is 0.5 ps on the worst path.
- The slice's sign-off is release_run_4's; the slice has not changed.
