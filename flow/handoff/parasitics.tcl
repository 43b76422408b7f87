# Parasitics of one routed level at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
handoff_require $database $rules

handoff_read_libraries $corner
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $rules
write_spef $spef

# Every signal net with two pins or more must be in the file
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
    puts "ERROR   $level $corner parasitics: $written nets written of $signal_nets signal nets"
    exit 1
}
puts "handoff: $level $corner parasitics, $written nets"
