# One hand-off SDC read in a fresh session with the netlist and Liberty alone

source [file join [file dirname [info script]] common.tcl]

set netlist $::env(HANDOFF_NETLIST)
set sdc $::env(HANDOFF_SDC)
set label "$level [file tail $sdc]"
handoff_require $netlist $sdc

set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*(source|package\s+require|namespace|proc)\M.*$} $text line]} {
    puts "FAIL    $label: the file runs '[string trim $line]', which needs more than the netlist and Liberty"
    exit 1
}

handoff_read_libraries SS
read_verilog $netlist
link_design $level
read_sdc $sdc

with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# Each warning with the names under it
set warnings {}
foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^Warning: There (?:is|are) \d+ .*\.$} $line]} {
        set heading $line
        dict set warnings $heading {}
    } elseif {$line ne "" && [info exists heading]} {
        dict lappend warnings $heading $line
    } elseif {$line ne ""} {
        puts "FAIL    $label: check_setup line not understood: $line"
        exit 1
    }
}

# An input that nothing reads is listed as an unconstrained endpoint, though no path ends there
set problems 0
dict for {heading names} $warnings {
    set left {}
    foreach name $names {
        set port [get_ports -quiet $name]
        if {[string match "*unconstrained endpoint*" $heading] && [llength $port] == 1 &&
            [get_property $port direction] eq "input" &&
            [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            puts "note    $label: $name is an input that nothing reads, so no path ends there"
        } else {
            lappend left $name
        }
    }
    if {[llength $left] || ![llength $names]} {
        puts "FAIL    $label: $heading [join [lrange $left 0 9] {, }]"
        incr problems
    }
}
if {$problems} {
    exit 1
}
puts "checked $label: clocks [llength [all_clocks]], inputs [llength [all_inputs]], outputs [llength [all_outputs]]"
