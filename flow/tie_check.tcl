# ============================================================================
# tie_check.tcl  The tie-net check on the placed layout and on a bad copy
# ============================================================================
#
# check_tie_nets (checks.tcl) must pass on the placed database, and fail
# once the macro-pin loads of one macro's tie cells of one kind are all put
# on a single tie net, in memory only.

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

