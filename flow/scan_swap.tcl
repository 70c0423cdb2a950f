# Scan flops in place of plain flops, before the power grid
source flow/common.tcl

# No constraints in this session: exceptions that name a register would not
# follow it to its scan twin, and the next stage reads them afresh.
read_timing_views
read_db $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    puts stderr "Error: $top has no scan_en net"
    exit 1
}

# Synchronizer stages stay plain: a scan path into a first stage would be a
# second signal into the synchronizer.
set sync_prefixes [lmap name [wrapper_instances sync_cell] { string cat $name / }]

# A scan twin has more pins than its plain flop, so a master swap is refused.
# Each flop is rebuilt under its own name with the same connections instead.
# The scan data pins stay open until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set in_sync 0
    foreach prefix $sync_prefixes { if {[string first $prefix [plain_name $name]] == 0} { set in_sync 1 } }
    if {$in_sync} {
        incr kept
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer stages left plain"

proc tied_low {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Test enables of the clock gates that synthesis inferred arrive tied low.
# Every gate must pass the clock in shift, so each joins scan_en.
set gates_joined 0
set gates 0
set inferred 0
foreach inst [$block getInsts] {
    set test_pin [$inst findITerm SCE]
    if {$test_pin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    incr gates
    if {[string match {clockgate$*} [$inst getName]]} { incr inferred }
    if {[tied_low [$test_pin getNet]]} {
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr gates_joined
    }
}
puts "clock gates: $gates, $gates_joined test enables joined to scan_en"
if {$gates_joined != $inferred} {
    puts stderr "Error: $inferred inferred clock gates, but $gates_joined test enables joined"
    exit 1
}
set report [open $build_dir/reports/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "plain synchronizer flops $kept"
puts $report "clock gates $gates"
puts $report "clock gate test enables joined $gates_joined"
close $report

run_hook scan_swap
save_stage scan_swap
