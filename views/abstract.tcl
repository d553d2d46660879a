# Abstract, netlist and parasitics

source views/views.tcl
views_open TT

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Write the netlist without fill and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views(out)/$views(top).v
views_log "wrote $views(out)/$views(top).v without [llength $physical] fill and tap cells"

# Extract the parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner. The extraction runs before the abstract's
# obstructions are added below, which it would take for metal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $views(rc_rules)
write_spef $views(spef)
views_log "wrote $views(spef)"

# Find the reserved M7 bands
# The bands are routing blockages inside the block. Take them out in this session alone, so that the abstract
# obstructs M7 everywhere but there.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] == 0} {
    error "views: the database has no reserved M7 bands"
}
views_log "found [llength $bands] reserved M7 bands"

# Obstruct every layer over the whole block but the reserved M7 bands
# The top may route only in the bands, and carries no signal over the block on M8 or M9. The pins lie under the
# obstructions, as in the abstracts that the router writes with whole layers blocked.
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
foreach layer_name {M1 M2 M3 M4 M5 M6 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $die_x1 $die_y1 $die_x2 $die_y2
}
set m7 [$tech findLayer M7]
set from $die_x1
foreach band $bands {
    lassign $band band_x1 band_x2
    if {$band_x1 > $from} {
        odb::dbObstruction_create $block $m7 $from $die_y1 $band_x1 $die_y2
    }
    set from $band_x2
}
if {$from < $die_x2} {
    odb::dbObstruction_create $block $m7 $from $die_y1 $die_x2 $die_y2
}

# Add the M8 straps to the power pins
# The grid makes pins of the M9 straps alone, and the top may connect on either layer.
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox getWireShapeType] eq "STRIPE"} {
                odb::dbBox_create $bpin $m8 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                incr straps
            }
        }
    }
    if {$straps == 0} {
        error "views: $net_name has no M8 straps"
    }
    views_log "$net_name pin takes $straps M8 straps"
}

# Write the LEF abstract
write_abstract_lef $views(out)/$views(top).lef
views_log "wrote $views(out)/$views(top).lef"
