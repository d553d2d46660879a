# HDC engine low-power revision, scan capture mode

# Release 1.3's timing
# The bank clock gates take no exception, so their gating checks are timed like any other path.
source constraints/hdc_engine_scan_capture.sdc
