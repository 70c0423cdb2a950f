# The patched partition, its new cells and rerouted nets highlighted: the
# whole level and the patch's neighbourhood
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source $build_dir/views.tcl
source $build_dir/eco_patch.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs { read_lef $path }
read_def $build_dir/final.def

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set xs {}
set ys {}
foreach cell $eco_new_cells {
    set name [lindex $cell 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no new cell $name in the layout" }
    select -type Inst -name $name -highlight 2
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        select -type Net -name [$net getName] -highlight 1
        foreach other [$net getITerms] {
            set other_box [[$other getInst] getBBox]
            lappend xs [$other_box xMin] [$other_box xMax]
            lappend ys [$other_box yMin] [$other_box yMax]
        }
    }
}

# Signal wires other than the patch's would hide it
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}

# The patch's neighbourhood, 20 um round its cells and the cells they join
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
set area_side [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
save_image -area $area -resolution [expr {$area_side / 800.0}] {*}$options $build_dir/eco_detail.png

set die [$block getDieArea]
set side_um [expr {double(max([$die dx], [$die dy])) / $dbu}]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] -resolution [expr {$side_um / 800.0}] {*}$options $build_dir/eco.png
