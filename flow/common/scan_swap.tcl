# Mux-D scan flops in place of the plain ones

# The kit's scan twin of a plain flop, or an empty string for a cell that has none
proc dvu_scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Swaps every flop in the block for its twin, keeping name, place and nets.
# The twins have two more pins, so odb refuses swapMaster: each flop is made again.
proc dvu_scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set refused {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set master_name [$master getName]
        if {[string match ICG* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
            continue
        }
        set twin_name [dvu_scan_twin $master_name]
        if {$twin_name eq ""} {
            lappend refused "[$inst getName] ($master_name)"
            continue
        }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        if {$status ne "NONE"} {
            $twin setOrient $orient
            $twin setLocation {*}$location
            $twin setPlacementStatus $status
        }
        incr swapped
    }

    # A flop without a scan twin would leave a hole in the chains
    if {[llength $refused] > 0} {
        foreach item [lrange $refused 0 19] {
            puts "scan swap: no scan twin for $item"
        }
        error "scan swap: [llength $refused] flops have no scan twin"
    }
    puts "scan swap: $swapped flops replaced by scan flops"
    return $swapped
}
