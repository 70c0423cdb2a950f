# Data for the power breakdown, one step (power or timing) a run
set level $::env(POWER_LEVEL)
set step $::env(POWER_STEP)
set out $::env(SIGNOFF_OUT)
set data_dir $::env(POWER_DATA)
file mkdir $data_dir

proc fail {reason} {
    puts "power breakdown $::level $::step: FAIL, $reason"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty $path" }
    return $path
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

proc read_parasitics {path} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER [need_file $path]] 1]
    read_spef $path
    sta::set_path_divider /
}

# Checksum that sign-off recorded for a project file
proc recorded_checksum {name} {
    set channel [open [need_file $::out/report.json]]
    set report [read $channel]
    close $channel
    set key [string map {"." "\\."} $name]
    if {![regexp "\"$key\": \"(\[0-9a-f\]{64})\"" $report match checksum]} { fail "$::out/report.json lists no $name" }
    return $checksum
}

proc same_file {path name} {
    if {[lindex [exec sha256sum [need_file $path]] 0] ne [recorded_checksum $name]} {
        fail "$path is not the $name that sign-off read"
    }
}

proc write_rows {path rows} {
    set channel [open $path.new w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
    file rename -force $path.new $path
}

if {$step eq "power"} {
    # Sign-off's libraries, from its power script. One that sign-off copied
    # into its power folder is read from there, in case the original moved.
    set channel [open [need_file $out/power/power.tcl]]
    set script [read $channel]
    close $channel
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script match libs]} { fail "$out/power/power.tcl names no libraries" }
    foreach lib $libs {
        if {![file isfile $lib]} { set lib $out/power/[file tail $lib] }
        read_liberty [need_file $lib]
    }
    read_db [need_file $out/layout/final.odb]
    read_parasitics $out/parasitics/typ_1p20V_25C.spef
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source [need_file $out/power/ports.sdc]
    namespace eval ::so {}
    source [need_file $out/activity/activity.tcl]

    # OpenSTA's own groups: internal, switching, leakage and total each
    set scene [sta::cmd_scene]
    set figures [sta::design_power $scene]
    set rows {}
    foreach name {total sequential combinational clock macro pad} {
        lappend rows [list $name {*}[lrange $figures 0 3]]
        set figures [lrange $figures 4 end]
    }
    write_rows $data_dir/design.tsv $rows
    write_rows $data_dir/cells.tsv [lmap cell [get_lib_cells */*] { list [get_name $cell] }]

    set registers {}
    foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }
    set instance_rows {}
    set pin_rows {}
    set unannotated 0
    foreach inst [sta::network_leaf_instances] {
        set name [plain $inst]
        set cell [get_property $inst ref_name]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        set pins [get_pins -quiet -of_objects $inst]
        if {[dict exists $registers $name]} {
            set kind register
        } elseif {[string match *lgcp* $cell]} {
            set kind gate
        } elseif {[$master isBlock]} {
            set kind [expr {[get_property $inst is_memory] ? "sram" : "partition"}]
        } elseif {![llength $pins]} {
            set kind physical
        } else {
            set kind cell
        }
        lappend instance_rows [list $name $cell $kind {*}[sta::instance_power $inst $scene]]
        foreach pin $pins {
            set net [$pin net]
            if {[$pin is_pwr_gnd] || $net eq "NULL"} continue
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            set activity [get_property $pin activity]
            if {[lindex $activity 2] ne "user"} { incr unannotated }
            set port [$pin liberty_port]
            set is_clock [expr {$port ne "NULL" && [get_property $port is_clock]}]
            lappend pin_rows [list $name [get_property $pin lib_pin_name] $direction [plain $net] \
                [lindex $activity 0] [lindex $activity 1] $is_clock]
        }
    }
    set block [ord::get_db_block]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set bterm [$block findBTerm [get_name $port]]
        if {$direction ni {input output} || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set activity [get_property $port activity]
        set net [string map {\\ {}} [[$bterm getNet] getName]]
        lappend pin_rows [list - [plain $port] $direction $net [lindex $activity 0] [lindex $activity 1] 0]
    }
    write_rows $data_dir/instances.tsv $instance_rows
    write_rows $data_dir/pins.tsv $pin_rows
    puts "power breakdown $level power: [llength $instance_rows] instances, [llength $pin_rows] pins, $unannotated without sign-off's activity"
} elseif {$step eq "timing"} {
    # The flow's slow views and the level's constraints in functional mode,
    # set up as the correlation check does, on sign-off's layout and parasitics
    set ::env(FLOW_BUILD) $::env(POWER_FLOW_BUILD)
    source flow/project.tcl
    source flow/$level.tcl
    set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach macro $macros { lappend libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib }
    foreach block $hardened {
        set path $hardened_dir/$block/abstract/${block}_slow.lib
        same_file $path build/flow/$block/abstract/${block}_slow.lib
        lappend libs $path
    }
    foreach lib $libs { read_liberty [need_file $lib] }
    read_db [need_file $out/layout/final.odb]

    set sdc_file constraints/$level.sdc
    same_file $sdc_file $sdc_file
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set spef $out/parasitics/slow_1p08V_125C.spef
    read_parasitics $spef
    read_sdc $sdc_file
    source $rc_script
    read_parasitics $spef

    set worst [sta::worst_slack -max]
    set channel [open [need_file $out/report.json]]
    set report [read $channel]
    close $channel
    if {![regexp {"setup_slack_func_slow_1p08V_125C_ns": (-?[0-9.e+-]+)} $report match signoff_worst]} {
        fail "$out/report.json has no functional setup slack at the slow corner"
    }
    write_rows $data_dir/worst.tsv [list [list $worst $signoff_worst]]

    # Worst setup slack through each cell, taken at its outputs
    set rows {}
    foreach inst [sta::network_leaf_instances] {
        set slack ""
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {$value eq "INF" || $value eq "inf" || abs($value) > 1e20} continue
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
        if {$slack eq ""} { set slack inf }
        lappend rows [list [plain $inst] $slack]
    }
    write_rows $data_dir/slack.tsv $rows
    puts [format "power breakdown %s timing: worst setup slack %.4f ns, sign-off %.4f ns" $level $worst $signoff_worst]
} else {
    fail "unknown step $step"
}
