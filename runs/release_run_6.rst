==========================================================================
release_run_6: make signoff from a clean checkout of 4892ef7
==========================================================================

1. Cause
========

The top passed sign-off on release_run_5's layout with a slice arc factor
for each corner (top_factors_1), but that layout was built stage by stage
over three commits, and the design is signed off only by one ``make
signoff`` run from a clean checkout that gives SIGNOFF PASS at every
level, with the own scripts passing. This is that run, at commit 4892ef7
(the flow and constraints of 963443c, with signoff/pending empty).

2. Run
======

A clean clone of main at 4892ef7 in a folder of its own, with an empty
build folder, ran ``make signoff`` from 01:32. The slice was built again
from synthesis, then the top from synthesis, with the fixed thread
counts. Sign-off, the own scripts, ``make views`` and two local CI runs
on the main checkout shared the cores during the slice's build and the
top's detailed route, so those times are longer than the stages need
alone. The run was stopped in the top's detailed route (section 4), so
it has no top sign-off and no own scripts.

==============================  =========  ==========================
Stage                           Ended      Time
==============================  =========  ==========================
slice-final (synthesis to GDS)  02:30      58 min (tree 23 min, repair 10 min, detailed route 14 min)
slice sign-off, beside the top  02:43      13 min
top-slice-views                 02:36      6 min, three corners together
top-place (synthesis to place)  02:45      9 min
top-cts                         02:53      8 min
top-grt (the flow's)            03:17      24 min
top-grt-repair                  03:50      33 min, setup +25.00 ps at SS, hold +10.01 ps at FF on its estimate
top-route (detailed routing)    stopped    from 03:50, stopped at 06:19 in pass 7, 60 violations
==============================  =========  ==========================

The clone's folder had no copy of the specification's locked limits
beside it, so the slice's sign-off inside ``make signoff`` read the lock
check as not applicable (27 checks passed). The locked limits were then
put beside the clone, outside the repository, and ``make signoff-slice``
ran again on the same slice from 04:37 to 04:51 (28 checks passed, the
lock among them); the top's sign-off in the run compared the lock.

3. Slice
========

The slice built again differs a little from release_run_4's (its
detailed route does not repeat exactly):

.. code-block:: text

   SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.004771 hold_slack_ns=0.010381 ... wire_length_um=2.3169e+05 power_mw=48.19

(release_run_4: setup +4.0 ps, hold +10.3 ps, 231,672 um of wire.) The
views stage's cover check passed at every corner:

.. code-block:: text

   slice_abstract: 111 outputs, earliest with OCV 0.8785 of the arc (res0_data[11]), latest 1.0500 (req_credit[1]), top derates 0.87 and 1.05
   slice_abstract: 111 outputs, earliest with OCV 0.8929 of the arc (res0_data[45]), latest 1.0500 (res1_data[35]), top derates 0.89 and 1.05
   slice_abstract: 111 outputs, earliest with OCV 0.8941 of the arc (res0_data[45]), latest 1.0500 (res0_data[46]), top derates 0.89 and 1.05

4. Top
======

The tree stage inserted 960 hold buffers (release_run_4: 1,099), and the
repair on the global routes ended at setup +25.00 ps at SS and hold
+10.01 ps at FF on its own estimate (release_run_5: +20.72 and +10.03
ps), with no net over the slew limit.

Detailed routing, on 14 threads, went as follows:

.. code-block:: text

   pass   violations   elapsed   cpu
   0      55,866       31:38     6:48:15
   1       9,297       36:45     6:39:04
   2       6,958       19:43     4:08:22
   3         702       11:03     2:13:22
   4         152        3:26       26:05
   5          61        2:57        8:42
   6          60       35:53       38:49

Pass 6 ran on one thread for most of its 36 minutes and ended at 60
violations against 61 (on M2 to M6: 19 shorts, 18 metal spacing, 18
end-of-line keep-out and 3 end-of-line violations; 2 cut spacing on V3). release_run_5's route had ended at 0
after 9 passes in 1 h 36 min. Since the route was not converging and the
top's sign-off (about 35 minutes) and own scripts (about 36 minutes)
could not have ended within the working session after the route, the ECO and the
finish, the run was stopped at 06:19 in pass 7. Where the 60 violations
lie was not read.

No picture was made: the run left no finished layout.

5. Open
=======

- No ``make signoff`` run from a clean checkout has given SIGNOFF PASS at
  both levels with the own scripts passing; the design is not signed off
  by that measure. The slice passed in this run (28 checks with the
  lock); the top was not finished.
- The top's detailed route in this run stalled at 60 violations, with
  single-threaded passes; the cause was not analysed.
- release_run_5's layout, signed by top_factors_1, stays the best routed
  top.
