# HDC engine low-power revision, timing for synthesis and layout

# Release 1.3's timing
# The bank clock gates take no exception, so their gating checks are timed like any other path.
source constraints/hdc_engine_flow.sdc
