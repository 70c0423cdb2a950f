# Flops that drive SRAM pins: listed with what holds their reset pin
# Usage: openroad -exit checks/sram_pin_flops.tcl with CHECK_DB set to a layout
# database. Fails when a flop drives an SRAM address, data or mask pin and its
# reset pin is not tied off, or when no SRAM or no such flop is found.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Buffers and inverters are looked through
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate|dlymux|antennanp)} $master]
}

proc is_flop {master} {
    return [regexp {^sg13g2_(s?df|sdf|dfr|sdfr)} $master]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The cell that drives a net, through repeaters
proc driver_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "" && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![is_repeater [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [input_net $driver]
    }
    return ""
}

proc reset_holder {flop} {
    foreach iterm [$flop getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} {
                return "undriven"
            }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_tiehi* $master]} {
                return "tied"
            }
            return "[$driver getName] ($master)"
        }
    }
    return "none"
}

set srams 0
set flops 0
set faults 0
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} {
        continue
    }
    incr srams
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin]} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![is_flop [[$driver getMaster] getName]]} {
            continue
        }
        set holder [reset_holder $driver]
        if {[regexp {^A_(MEN|WEN|REN)} $pin]} {
            # Enables take the reset whose assertion is synchronized
            incr enables
            puts [format "enable %-28s %-48s reset %s" "[$inst getName]/$pin" [$driver getName] $holder]
            continue
        }
        incr flops
        if {$holder ne "tied"} {
            incr faults
            puts [format "FAULT  %-28s %-48s reset %s" "[$inst getName]/$pin" [$driver getName] $holder]
        } else {
            puts [format "flop   %-28s %-48s reset tied off" "[$inst getName]/$pin" [$driver getName]]
        }
    }
}

puts "sram_pin_flops: $srams SRAMs, $flops flops on address, data and mask pins, $faults with a live reset, $enables enable flops"
if {$srams == 0 || $flops == 0 || $faults > 0} {
    puts "sram_pin_flops: FAIL"
    exit 1
}
puts "sram_pin_flops: PASS"
