# ==============================================================================
# views.sdc: functional mode for the hand-off timing views
# ==============================================================================

set timing_view 1
source flow/sdc/func.sdc
