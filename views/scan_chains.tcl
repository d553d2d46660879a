# Scan-chain definition

source views/views.tcl
views_log "reading $views(database)"
read_db $views(database)
set block [ord::get_db_block]

set chain_count 16
set scan_clocks {clk ring_clk}
set scan_enable scan_en

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Follow a net back through buffers and inverters to the pin or port that drives it
# Returns {port NAME "" INVERSIONS}, {cell INSTANCE PIN INVERSIONS} or {none NET "" INVERSIONS}.
proc trace_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] "" $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName] "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell [plain_name [$inst getName]] [[$driver getMTerm] getName] $inversions]
        }
    }
    return [list none NULL "" $inversions]
}

# Follow a clock pin back through the tree and the clock gates to its port
proc clock_port {inst} {
    global clock_ports
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {[info exists clock_ports($leaf)]} {
        return $clock_ports($leaf)
    }
    while 1 {
        lassign [trace_source $net] kind name pin inversions
        if {$kind eq "cell" && $pin eq "GCLK"} {
            set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
            continue
        }
        break
    }
    if {$kind ne "port" || $inversions % 2} {
        error "scan chains: [plain_name [$inst getName]] is clocked from $kind $name with $inversions inversions"
    }
    set clock_ports($leaf) $name
    return $name
}

# Map each scan input to the chain element that it feeds
# A flop takes the chain at SI and passes it on inverted at QN. A lockup latch takes it at D and passes it on at Q.
set fed_by {}
set flop_count 0
set latch_count 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Leave the spare flops out, whose inputs and clock are tied low
    if {[string match spare_* [plain_name [$inst getName]]]} {
        if {[string match SDF* $master]} {
            incr spare_count
        }
        continue
    }
    if {[string match SDF* $master]} {
        set kind flop
        set input SI
        set output QN
        incr flop_count
    } elseif {[string match DLL* $master]} {
        set kind lockup
        set input D
        set output Q
        incr latch_count
    } else {
        continue
    }
    lassign [trace_source [[$inst findITerm $input] getNet]] source_kind source_name source_pin inversions
    set key "$source_kind $source_name $source_pin"
    if {[dict exists $fed_by $key]} {
        error "scan chains: $source_kind $source_name $source_pin feeds both\
            [lindex [dict get $fed_by $key] 1] and [plain_name [$inst getName]]"
    }
    dict set fed_by $key [list $kind [plain_name [$inst getName]] $output $inversions [clock_port $inst]]
}
views_log "$flop_count scan flops and $latch_count latches in the layout, and $spare_count spare flops off the chains"

# Walk each chain from its scan input to its scan output
set records {}
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set key "port scan_in\[$chain\] "
    set inversions 0
    set elements {}
    set flops 0
    set lockups 0
    while {[dict exists $fed_by $key]} {
        lassign [dict get $fed_by $key] kind name output path_inversions clock
        dict unset fed_by $key
        incr inversions $path_inversions
        if {$kind eq "flop"} {
            incr flops
            lappend elements [list flop $flops $name $clock [expr {$inversions % 2}]]
            incr inversions
        } else {
            incr lockups
            lappend elements [list lockup $name $clock]
        }
        set key "cell $name $output"
    }
    if {$flops == 0} {
        error "scan chains: scan_in\[$chain\] feeds no scan flop"
    }
    incr visited [expr {$flops + $lockups}]

    # Find the end of the chain behind the scan output gate
    lassign [trace_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind gate pin out_inversions
    if {$kind ne "cell" || ![string match AND2* [[[$block findInst $gate] getMaster] getName]]} {
        error "scan chains: scan_out\[$chain\] is driven by $kind $gate, not by a scan output gate"
    }
    set gate_inst [$block findInst $gate]
    lassign [trace_source [[$gate_inst findITerm B] getNet]] enable_kind enable_name
    lassign [trace_source [[$gate_inst findITerm A] getNet]] last_kind last_name last_pin last_inversions
    if {$enable_kind ne "port" || $enable_name ne $scan_enable} {
        error "scan chains: the gate of scan_out\[$chain\] is opened by $enable_kind $enable_name, not by $scan_enable"
    }
    if {"$last_kind $last_name $last_pin" ne $key} {
        error "scan chains: chain $chain stops at $key, but scan_out\[$chain\] is fed from $last_kind $last_name $last_pin"
    }
    set out_polarity [expr {($inversions + $last_inversions + $out_inversions) % 2}]
    lappend records [list $chain $flops $lockups $out_polarity $elements]
    views_log [format "chain %2d: %4d flops, %d lockup latches, out_polarity %d" $chain $flops $lockups $out_polarity]
}

# Refuse scan flops or latches that no chain reaches
if {$visited != $flop_count + $latch_count} {
    set stray [lrange [lmap entry [dict values $fed_by] {lindex $entry 1}] 0 9]
    error "scan chains: [expr {$flop_count + $latch_count - $visited}] scan flops or latches are on no chain, such as $stray"
}

# Write the definition
set chain_file $views(out)/$views(top).scan_chains
file mkdir $views(out)
set out [open $chain_file.new w]
puts $out "# Scan chains of $views(top), traced from [file tail $views(database)] by views/scan_chains.tcl"
puts $out "design $views(top)"
puts $out "chains $chain_count"

# Write the test setup that the chains assume
# Each line is "setup ITEM" followed by name and value pairs.
puts $out ""
puts $out "setup tap_write register SCAN_CFG ir_code 0xA ir_length 4 dr_length 2 dr_in 0x1 dr_out 0x1"
puts $out "setup scan_enable port $scan_enable shift 1 capture 0"
puts $out "setup shift clocks [join $scan_clocks ,] pulse together period_ns 10 edge rise"
puts $out "setup capture clocks [join $scan_clocks ,] pulse one_at_a_time period_ns 10 edge rise"
puts $out "setup reset domain clk port rst_n hold 1 path direct"
puts $out "setup reset domain ring_clk port ring_rst_n hold 1 path direct"
puts $out "setup reset domain tck port trst_n hold 1 path async"

foreach record $records {
    lassign $record chain flops lockups out_polarity elements
    puts $out ""
    puts $out "chain $chain length $flops lockups $lockups scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] out_polarity $out_polarity"
    foreach element $elements {
        puts $out [join $element " "]
    }
    puts $out "end"
}
close $out
file rename -force $chain_file.new $chain_file
views_log "wrote $chain_file"
