# Functional ECO on the start layout: the patch's cells placed around cells
# that do not move, and only the nets whose pins change routed again
source flow/common.tcl
set ::clock_tree_built 1
set start_dir $::env(FLOW_ECO_START)
set patch_file $build_dir/eco_patch.tcl

read_timing_views
read_db $start_dir/final.odb
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $start_dir/final_$corner.spef }
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
source $patch_file

set block [ord::get_db_block]
set report [open $build_dir/reports/eco_function.txt w]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the layout" }
    return $net
}

proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "eco: no instance $instance in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $instance" }
    return $iterm
}

# Slack at the moved endpoints before the patch, on the start's parasitics
foreach move $eco_moves {
    lassign $move instance pin
    set name "$instance/$pin"
    foreach {kind option} {setup -max hold -min} {
        set path [lindex [find_timing_paths -to [get_pins $name] -path_delay [string range $option 1 end] -group_path_count 1] 0]
        puts $report [format "before: %s %s slack %.3f ns" $name $kind [get_property $path slack]]
    }
    puts $report [report_checks -to [get_pins $name] -path_delay max -format full_clock_expanded -digits 3 -no_line_splits]
}

remove_fillers
global_route -start_incremental

# Nets whose pins change lose their wires
set touched {}

# New nets and cells, each placed at the middle of the pins it joins
foreach name $eco_new_nets { odb::dbNet_create $block $name }
set added {}
foreach cell $eco_new_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [find_net $net_name]
        dict set touched $net_name 1
    }
    lappend added $inst
}
foreach move $eco_moves {
    lassign $move instance pin old_net new_net
    set iterm [find_iterm $instance $pin]
    $iterm disconnect
    $iterm connect [find_net $new_net]
    dict set touched $old_net 1
    dict set touched $new_net 1
}

# Gates left with no load are swept, and nets left with no pin go with them
set removed 0
foreach name $eco_dead_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no dead cell $name in the layout" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
    incr removed
}
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted $name
}
global_connect

# Cells held in place: every placed start cell, fill aside
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

proc pin_middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            lassign [$owner getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { error "eco: [$inst getName] joins no placed cell" }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# New cells of a chain are placed after the cells they join
set pending $added
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        if {[catch {pin_middle $inst} location]} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $pending]} { error "eco: new cells join no placed cell: [lmap i $next {$i getName}]" }
    set pending $next
}
detailed_placement
foreach inst $added {
    puts $report [format "added: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] {microns $value}]]
}

foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_function_drc.rpt -verbose 1

# Antenna diodes on the rerouted nets, then the route again, with the start
# cells still locked
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/reports/eco_function_antennas.txt] > 0 && $antenna_rounds < 3} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $build_dir/reports/eco_function_drc.rpt -verbose 1
    incr antenna_rounds
}

foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_function_antennas.txt]

puts $report "cells added: [llength $added]"
puts $report "cells removed: $removed"
puts $report "nets routed again: [llength $rerouted] ([join [lsort $rerouted] {, }])"
puts $report "antenna rounds: $antenna_rounds, violations left: $antenna_violations"
close $report
puts "eco: [llength $added] cells added, $removed removed, [llength $rerouted] nets routed again"
if {$antenna_violations > 0} { error "eco: $antenna_violations antenna violations left" }

save_stage eco_function
write_def $build_dir/eco_function.def
