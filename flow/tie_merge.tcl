# ============================================================================
# tie_merge.tcl  One tie cell for each group of a macro's tied pins
# ============================================================================
#
# Sourced by place.tcl after the first repair. Repair gives every tied pin
# its own tie cell: 2,754 of them, nearly all on the SRAMs' BIST, delay and
# unused port pins. Here the tied pins of one macro that take the same value
# are taken in their order along the macro's pin edge and grouped, each
# group no more than tie_group_fanout pins (the cell library's fanout limit)
# and no wider than tie_group_span um, so that no tie net is longer than
# about that span. Each group keeps the tie cell of its middle pin, which
# then drives every pin of the group; the other tie cells of the group are
# removed. Later repairs would give each pin its own tie cell again, so the
# kept cells and their nets are marked dont_touch. Tie cells that drive
# anything but macro pins are left as they are.

set tie_group_fanout 8
set tie_group_span   50.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Tie cells with one load, on a macro pin: key {macro master} -> {x tie pin}
set tie_groups [dict create]
set tie_before 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)$} $master]} {
        continue
    }
    incr tie_before
    set out_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    if {$out_net eq "NULL" || $out_net eq ""} {
        continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$out_net getBTerms]] > 0} {
        continue
    }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tie_groups [list [$macro getName] $master] [list $x $y $inst $load]
}

set tie_removed 0
set tie_kept 0
set span_dbu [expr {round($tie_group_span * $dbu)}]
dict for {key members} $tie_groups {
    # Order along the pin edge: by x, then y
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set groups {}
    set group {}
    foreach member $members {
        lassign $member x y
        if {[llength $group] > 0} {
            set extent [expr {max($x_high, $x) - min($x_low, $x) + max($y_high, $y) - min($y_low, $y)}]
            if {[llength $group] >= $tie_group_fanout || $extent > $span_dbu} {
                lappend groups $group
                set group {}
            }
        }
        if {[llength $group] == 0} {
            lassign [list $x $x $y $y] x_low x_high y_low y_high
        }
        lappend group $member
        lassign [list [expr {min($x_low, $x)}] [expr {max($x_high, $x)}] \
                     [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]] x_low x_high y_low y_high
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    foreach group $groups {
        set keeper [lindex $group [expr {[llength $group] / 2}]]
        set keep_inst [lindex $keeper 2]
        set keep_net ""
        foreach iterm [$keep_inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set keep_net [$iterm getNet]
            }
        }
        foreach member $group {
            lassign $member x y inst load
            if {$inst eq $keep_inst} {
                continue
            }
            set old_net [$load getNet]
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
            incr tie_removed
        }
        $keep_inst setDoNotTouch 1
        $keep_net setDoNotTouch 1
        incr tie_kept
    }
}

# Every macro pin that a tie cell drove is still driven by one, and every
# tie net keeps to the fanout and span of the rule
set tie_after 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        incr tie_after
    }
}
if {$tie_after != $tie_before - $tie_removed} {
    flow_fail "tie merge: $tie_before tie cells less $tie_removed removed is not $tie_after"
}
foreach {key members} $tie_groups {
    foreach member $members {
        set load [lindex $member 3]
        if {[$load getNet] eq "NULL"} {
            flow_fail "tie merge: [[$load getInst] getName]/[[$load getMTerm] getName] left unconnected"
        }
    }
}
check_tie_nets $tie_group_fanout $tie_group_span
puts "tie merge: $tie_before tie cells, $tie_kept kept for macro pin groups, $tie_removed removed, $tie_after left"
