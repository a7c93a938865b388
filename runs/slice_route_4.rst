=====================================================
slice_route_4: slice rebuilt in an empty build folder
=====================================================

1. Run
======

The build machine was replaced, and every database of earlier runs was
lost with it. The slice was rebuilt from the committed files with
``make slice-final`` (8 threads) in an empty build folder, from the same
RTL and flow as slice_route_3, and ``signoff run signoff/hiz_slice.toml
--record`` ran on it. The stages took about 32 minutes after synthesis.

2. Results
==========

The sign-off run gave SIGNOFF PASS with 28 checks passed (frozen,
antenna, rebuilt, levels, faults and record not applicable)::

   setup/func/SS 0.004762 ns (at least 0), u_plane.bound_high[9]$_DFF_P_/QN to u_plane.quad_high[21]$_DFF_P_/D
   hold/func/SS  0.025519 ns (at least 0), u_store.read_bank[6]$_DFF_P_/QN to u_inflight.gen_entry[5].value[14]$_DFF_P_/SI
   port_skew/func/SS/clk 0.02616 ns (at most 0.05), ... 0 of 1723 port registers over
   drop/VDD 0.35614 % (at most 0.5)
   SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rebuilt slice matches slice_route_3 to within a few hundredths of a
ps, so the flow repeats on a new machine at a fixed thread count. The
router's wires differ slightly (231,665 um against 231,681 um).

==============================  ===============  ===============
Figure                          slice_route_3    slice_route_4
==============================  ===============  ===============
Setup at SS                     +4.771 ps        +4.762 ps
Hold at FF                      +10.381 ps       +10.383 ps
Wire length                     231,681 um       231,665 um
Power at TT on the workload     48.19 mW         48.19 mW
==============================  ===============  ===============

The top of top_route_11 was built on this slice's views.
