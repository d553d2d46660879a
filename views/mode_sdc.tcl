# Constraints of one mode

source views/views.tcl
set mode $::env(VIEWS_MODE)
views_open SS

# Resolve the mode's constraints and write them flat
# The committed files source helpers and measure clock arrivals, so the hand-off takes them as the timer holds them.
views_read_sdc [views_env FLOW_SDC_DIR constraints]/$views(top)_$mode.sdc
write_sdc -map_hpins $views(out)/$views(top)_$mode.sdc
views_log "wrote $views(out)/$views(top)_$mode.sdc"
