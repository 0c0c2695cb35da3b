# ============================================================================
# spare_check.tcl  Spare-cell check on the final layout and a bad copy
# ============================================================================
#
# check_spare_cells (checks.tcl) must pass on the final database, and fail
# once the loads of a group's second tie net are put on its first, in memory
# only, which gives that net more loads than the tie rule allows.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

read_db $::env(SPARE_CHECK_ODB)
set block [ord::get_db_block]

set checked [check_spare_cells $spare_tie_fanout 50.0]
if {[llength $flow_failures] > 0 || $checked == 0} {
    puts "FAIL: the spare-cell check did not pass on the final layout ($checked tie nets)"
    exit 1
}
puts "PASS: spare-cell check on the final layout, $checked tie nets"

set first [$block findNet spare_g000_tie0]
set second [$block findNet spare_g000_tie1]
set moved 0
if {$first ne "NULL" && $second ne "NULL"} {
    foreach net [list $first $second] {
        $net setDoNotTouch 0
    }
    foreach pin [$second getITerms] {
        if {![$pin isOutputSignal]} {
            [$pin getInst] setDoNotTouch 0
            $pin disconnect
            $pin connect $first
            [$pin getInst] setDoNotTouch 1
            incr moved
        }
    }
}
set flow_failures {}
check_spare_cells $spare_tie_fanout 50.0
if {$moved == 0 || [llength $flow_failures] == 0} {
    puts "FAIL: the spare-cell check passed on a copy with $moved loads moved onto one spare tie net"
    exit 1
}
puts "PASS: spare-cell check failed on a copy with $moved loads moved onto one spare tie net"
