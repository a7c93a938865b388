==============================================================
top_route_5: top placed at a lower density in the spine's centre
==============================================================

1. Run
======

The top was rebuilt from synthesis with ``make top-place``, ``top-cts`` and
``top-grt`` (build folder given by TOP_BUILD, placement and clock tree on 4
threads, global route on 12) at commit e7efe91, against the slice of
slice_route_3 and the slew-indexed slice views of top_route_4. One thing
changed against top_route_4: the top's placement target density
(PLACE_DENSITY in ``flow/hiz_top.mk``) is 0.35 in place of the 0.60 that
both levels shared.

The cause it answers: top_route_4's detailed route stalled at 45
violations, all in the spine's centre. A map of cell area in 10 um bins
over the spine, read from the databases after global routing, showed the
spine at 2 to 10% on most of its length, and x = 270 to 390 um at 55 to 80%
in top_route_4 (60 to 79% in top_route_3): the placer gathered the result
merge's FIFOs, the distributor's and the update router's spine logic there,
the units that talk to all eight slices.

The run was judged at global route and not routed in detail this session:
the detailed router's memory (about 22 GB) allows one route at a time on
this machine, and the ECO of top_route_3 (top_eco_5) had the machine.

2. Placement, tree and global route
===================================

Slack is the flow's, at SS, with the margins of the flow.

===================================  ==============  ==============
Figure                               top_route_4     top_route_5
===================================  ==============  ==============
Placement target density             0.60            0.35
Cells after detailed placement       30,819          30,875
Slew repair at placement             112 buffers,    58 buffers,
                                     47 nets         18 nets
Setup before repair after the tree   -110.3 ps,      -209.8 ps,
                                     792 endpoints   967 endpoints
Setup after repair after the tree    -25.1 ps        -20.6 ps
Buffers inserted after the tree      1,381           2,457
Hold after the tree's hold repair    +5.0 ps         -107.1 ps
Hold buffers after the tree          5,793           880
Setup repair after global route      254 buffers     183 buffers
Hold buffers after global route      481             2,669
Setup after global route repair      +2.5 ps         -4.0 ps
                                                     (2 endpoints)
Hold after global route repair       +5.0 ps         +5.0 ps
Cells after global route             42,674          42,837
Global route overflow                0               0
Global route usage M2, M4            45.57%, 44.49%  45.52%, 43.07%
Global route usage M3, M7            15.90%, 5.78%   15.07%, 5.72%
Spine centre, area per 10 um bin     55 to 80%       35 to 53%
  after global route                 (x 270-390)     (x 250-420)
===================================  ==============  ==============

The placement density heat maps of the spine after global route are in
``runs/pictures/top_route_4_spine.png`` and ``top_route_5_spine.png``
(OpenROAD's placement density map over y = 100 to 190 um): top_route_4
shows red and orange bins at the centre, top_route_5 none.

The centre's peak fell from 80% to 53% and spread over about 170 um in
place of 120 um. The price is wire: setup before repair after the tree
read -209.8 ps (u_slice3/req0_data[114]) against -110.3 ps, and the
tree's hold repair stopped at -107.1 ps on scan inputs of the result
merge's FIFO entries (u_res_merge.g_port[0].g_slice[3].u_fifo.g_entry[0].
data_q[3]/SI) with RSZ-0064, which the global route's repair then closed
with 2,669 buffers. After global route the flow's setup misses by 4.0 ps
at two endpoints, one of them the enable of a port clock gate of the result
merge (u_res_merge.g_port[0].u_port_gate.u_icg/ENA).

3. State and next step
======================

Global routing has no overflow, and the centre's density is the lowest of
the four top builds, so this database (build folder of this run, 5_1_grt)
is the candidate for the next detailed route. It has not been routed in
detail, and so it has no ECO, no GDS and no sign-off run.
