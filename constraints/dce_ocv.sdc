# ==============================================================================
# dce_ocv.sdc
# On-chip variation derates of every level and mode
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05
