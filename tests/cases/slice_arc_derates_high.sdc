# ============================================================================
# slice_arc_derates_high.sdc : slice arc derates too high for early arrivals
# ============================================================================

set slice_arc_early 0.99
set slice_arc_late  1.05
