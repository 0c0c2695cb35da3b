# ============================================================================
# tie_check.tcl  The tie-net check on the placed layout and on a bad copy
# ============================================================================
#
# check_tie_nets (checks.tcl) must pass on the placed database, and fail
# once the macro-pin loads of one macro's tie cells of one kind are all put
# on a single tie net, in memory only. The same for the spare cells' tie
# nets below.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set fanout 8
set span 50.0

set checked [check_tie_nets $fanout $span]
if {[llength $flow_failures] > 0 || $checked == 0} {
    puts "FAIL: the tie-net check did not pass on the placed layout ($checked nets)"
    exit 1
}
puts "PASS: tie-net check on the placed layout, $checked nets"

# Bad copy: the first macro with more than one tie net of one kind
set nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal] && [[[$pin getInst] getMaster] isBlock]} {
                    dict lappend nets [list [[$pin getInst] getName] [[$inst getMaster] getName]] $net
                    break
                }
            }
        }
    }
}
set moved 0
dict for {key group} $nets {
    if {[llength $group] < 3} {
        continue
    }
    set target [lindex $group 0]
    $target setDoNotTouch 0
    foreach net [lrange $group 1 end] {
        $net setDoNotTouch 0
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                $pin disconnect
                $pin connect $target
                incr moved
            }
        }
    }
    break
}
set flow_failures {}
check_tie_nets $fanout $span
if {$moved == 0 || [llength $flow_failures] == 0} {
    puts "FAIL: the tie-net check passed on a copy with $moved loads moved onto one tie net"
    exit 1
}
puts "PASS: tie-net check failed on a copy with $moved loads moved onto one tie net"

# Spare cells: check_spare_cells must pass on the placed database, and fail
# once the loads of a group's second tie net are put on its first, in
# memory only
set flow_failures {}
set checked [check_spare_cells $spare_tie_fanout 50.0]
if {[llength $flow_failures] > 0 || $checked == 0} {
    puts "FAIL: the spare-cell check did not pass on the placed layout ($checked tie nets)"
    exit 1
}
puts "PASS: spare-cell check on the placed layout, $checked tie nets"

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
