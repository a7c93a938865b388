# ============================================================================
# slice_arc_derates_high.sdc : slice arc derates too high for early arrivals
# ============================================================================

set slice_arc_early_slow    0.99
set slice_arc_early_typical 0.99
set slice_arc_early_fast    0.99
set slice_arc_late_slow     1.05
set slice_arc_late_typical  1.05
set slice_arc_late_fast     1.05
