# Parasitics of the routed slice for the flat sessions, since the slice's own flow writes none

set platform $::env(FLAT_PLATFORM)
set database $::env(FLAT_SLICE_DB)
set spef $::env(FLAT_SLICE_SPEF)
foreach file [list $database $platform/setRC.tcl $platform/rcx_patterns.rules] {
    if {![file readable $file]} {
        puts "ERROR   extraction could not run: missing input $file"
        exit 1
    }
}

read_db $database
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# Every routed signal net must be in the file
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr signal_nets
    }
}
set in [open $spef]
set written [regexp -all -line {^\*D_NET } [read $in]]
close $in
if {$written < $signal_nets} {
    puts "ERROR   extraction wrote $written nets of $signal_nets signal nets with two pins or more"
    exit 1
}
puts "extraction: $written nets written, $signal_nets signal nets with two pins or more"
