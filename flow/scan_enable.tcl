# ============================================================================
# scan_enable.tcl  Buffer tree of the scan enable
# ============================================================================

# The placer's repair strings long inverter chains on the enable, and the
# functional SDC holds it constant, so the later repair leaves it alone.
# The tree is taken out and built again by location, a level at a time,
# with no net driving more than the library's fanout limit.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set root_net [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Present tree
# ----------------------------------------------------------------------------

# Sinks behind an odd number of inverters would change polarity
proc enable_sinks {net inverted} {
    global tree_insts tree_nets
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv)_[0-9]+$} $master -> kind]} {
            lappend tree_insts $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                    lappend found {*}[enable_sinks [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
            }
        } else {
            if {$inverted} {
                error "scan_en reaches [$inst getName] inverted"
            }
            lappend found $iterm
        }
    }
    return $found
}

set tree_insts {}
set tree_nets {}
set sinks [enable_sinks $root_net 0]
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $tree_insts {
    odb::dbInst_destroy $inst
}
foreach net $tree_nets {
    odb::dbNet_destroy $net
}
set removed [llength $tree_insts]

# ----------------------------------------------------------------------------
# New tree
# ----------------------------------------------------------------------------

set sink_count [llength $sinks]

set level 0
set band [expr {$scan_band_height * $dbu}]
set buffer_count 0
while {[llength $sinks] > $scan_enable_fanout} {

    # Serpentine order over bands, cut into groups of the fanout
    set keyed {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set row [expr {int(($y - [$core yMin]) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set next {}
    for {set start 0} {$start < [llength $keyed]} {incr start $scan_enable_fanout} {
        set group [lrange $keyed $start [expr {$start + $scan_enable_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 3]
            incr sum_y [lindex $item 4]
        }
        # Buffer and net take different names, because Verilog readers keep
        # instances and nets in one name space
        set name "scan_en_buf_L${level}_[llength $next]"
        set master_name [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_en_L${level}_[llength $next]"]
        [$buffer findITerm X] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [$buffer findITerm A]
        incr buffer_count
    }
    set sinks $next
    set band [expr {$band * sqrt($scan_enable_fanout)}]
    incr level
}
foreach iterm $sinks {
    $iterm connect $root_net
}

# Tree as placed, whoever built it: buffers, inverters, depth and fanout
proc enable_tree {net depth} {
    global tree_cells tree_depth tree_fanout tree_sinks
    set loads 0
    set tree_depth [expr {max($tree_depth, $depth)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    enable_tree [$output getNet] [expr {$depth + 1}]
                }
            }
        } else {
            incr tree_sinks
        }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
}

set tree_cells 0
set tree_depth 0
set tree_fanout 0
set tree_sinks 0
enable_tree $root_net 0
set scan_enable_table [format "scan_en: %d sinks, %d buffers in %d levels, largest fanout %d (%d cells of the placer's tree removed)" \
    $tree_sinks $tree_cells $tree_depth $tree_fanout $removed]
if {$tree_fanout > $scan_enable_fanout} {
    flow_fail "scan_en tree drives $tree_fanout loads from one net"
}
puts $scan_enable_table
