# The chain check must refuse a placed slice with one scan input cut

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/scan_stitch.tcl

dvu_read_libraries SS
read_db $::env(RESULTS_DIR)/placed.odb

set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        set victim $inst
        break
    }
}
[$victim findITerm SI] disconnect
puts "selftest: cut the scan input of [$victim getName]"

if {[catch {dvu_scan_check $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
        $::env(REPORTS_DIR)/scan_selftest.txt} message]} {
    puts "selftest: the chain check refused the cut chain ($message), as it must"
} else {
    puts "selftest: the chain check passed a cut chain"
    exit 1
}
