# Port registers held to a strip along the east edge, beside the pins

# Registers whose D is fed by the net, through repeaters only
proc dvu_registers_fed {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {[dvu_is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[dvu_registers_fed [$out getNet]]
                }
            }
        }
    }
    return $found
}

# The register that drives the net, through repeaters only
proc dvu_register_driving {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] && [[$driver getMTerm] getName] eq "QN"} {
        return [list $inst]
    }
    if {[dvu_is_repeater $inst]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [dvu_register_driving [$input getNet]]
        }
    }
    return {}
}

# Scan ports and the static test_mode have no port register
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|test_mode|scan_)} $name]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_registers {*}[dvu_registers_fed $net]
    } else {
        lappend port_registers {*}[dvu_register_driving $net]
    }
}
set port_registers [lsort -unique $port_registers]

# The placer keeps every other cell out of the region, so the strip is only as wide as
# two scan flops: about 240 um2, of which the port registers and their inverters fill a third.
set strip_width 2.16
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - round($strip_width * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region port_registers]
foreach inst $port_registers {
    $group addInst $inst
}
puts "port registers: [llength $port_registers] held within $strip_width um of the east edge"
