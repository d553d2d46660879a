# Port timing model of one corner

source views/views.tcl
set corner $::env(VIEWS_CORNER)
views_open $corner
if {[file exists $views(spef)]} {
    read_spef $views(spef)
}

# Drop the port drivers and the scan enable setting from the functional constraints
# The model would count a driving cell into every arc, the clock ports' too. scan_en is held at 0 in every functional
# mode, which would leave scan_en and scan_out without arcs, so the model leaves it free and carries the shift paths.
set model_sdc $views(out)/model/$views(top)_$corner.sdc
file mkdir [file dirname $model_sdc]
set source [open $views(out)/$views(top)_func.sdc r]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line] || [string match {set_case_analysis * \[get_ports *} $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
views_log "dropped $dropped driving cells and port settings from the functional constraints"

# Write the model
views_read_sdc $model_sdc
write_timing_model -library_name $views(top)_$corner -cell_name $views(top) $views(out)/model/$views(top)_$corner.lib
views_log "wrote $views(out)/model/$views(top)_$corner.lib"
