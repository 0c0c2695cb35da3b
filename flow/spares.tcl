# ============================================================================
# spares.tcl  Spare cells in free sites of the routed rows
# ============================================================================

# Sourced by finish.tcl between global_route -start_incremental and
# -end_incremental, so that only the spares' tie nets are routed after them.
# Grid, mix and reach are derived in the specification, section ECO
# readiness.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_core [$spare_block getCoreArea]

# ----------------------------------------------------------------------------
# Masters and group widths
# ----------------------------------------------------------------------------

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        flow_fail "spares: no master $name"
        return ""
    }
    return $master
}

# Input pins of a master that a spare ties low, by name
proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# A group's layout: chunks of cells with at most spare_tie_fanout input
# pins, each led by its tie cell
proc spare_group_layout {cells} {
    global spare_tie_fanout spare_tie_cell
    set layout {}
    set pins 0
    foreach name $cells {
        set count [llength [spare_input_pins [spare_master $name]]]
        if {$pins == 0 || $pins + $count > $spare_tie_fanout} {
            lappend layout [list tie $spare_tie_cell]
            set pins 0
        }
        lappend layout [list cell $name]
        incr pins $count
    }
    return $layout
}

proc spare_layout_width {layout} {
    set width 0
    foreach item $layout {
        incr width [[spare_master [lindex $item 1]] getWidth]
    }
    return $width
}

# A layout's runs: each tie cell with the cells it ties
proc spare_layout_runs {layout} {
    set runs {}
    set run {}
    foreach item $layout {
        if {[lindex $item 0] eq "tie" && [llength $run] > 0} {
            lappend runs $run
            set run {}
        }
        lappend run $item
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    return $runs
}

set spare_layouts [dict create \
    base  [spare_group_layout $spare_group_cells] \
    dense [spare_group_layout [concat $spare_group_cells $spare_dense_extra]]]

# ----------------------------------------------------------------------------
# Obstacles: full blockages (hard or soft) by row
# ----------------------------------------------------------------------------

# Partial blockages count as full here: the placement check counts no cell
# under a blockage as standing in a row, so the late change's room in the
# north-west holds no spares
set spare_blocked {}
set spare_partial {}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend spare_blocked $box
    if {[$blockage getMaxDensity] > 0} {
        lappend spare_partial $box
    }
}

proc spare_in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return 1
        }
    }
    return 0
}

# Rows: {x_low y_low x_high y_high orient site_width origin_x}
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}

# Sites taken by placed cells: row bottom -> bin of 100 sites -> {x_low x_high}
set spare_bin [expr {100 * [lindex $spare_rows 0 5]}]
set spare_occupied [dict create]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set interval [list [$box xMin] [$box xMax]]
    for {set bin [expr {[$box xMin] / $spare_bin}]} {$bin <= [expr {([$box xMax] - 1) / $spare_bin}]} {incr bin} {
        dict lappend spare_occupied [list [$box yMin] $bin] $interval
    }
}

# Free spans of a row between x_low and x_high: the row less the placed
# cells, blockages and runs placed so far
proc spare_window_spans {row x_low x_high} {
    global spare_occupied spare_bin spare_blocked spare_taken
    lassign $row row_lx row_ly row_ux row_uy
    set a [expr {max($row_lx, $x_low)}]
    set b [expr {min($row_ux, $x_high)}]
    if {$b <= $a} {
        return {}
    }
    set boxes {}
    for {set bin [expr {$a / $spare_bin}]} {$bin <= [expr {($b - 1) / $spare_bin}]} {incr bin} {
        set key [list $row_ly $bin]
        if {[dict exists $spare_occupied $key]} {
            foreach interval [dict get $spare_occupied $key] {
                lappend boxes [list [lindex $interval 0] $row_ly [lindex $interval 1] $row_uy]
            }
        }
    }
    return [spare_free_spans [list $a $row_ly $b $row_uy] [concat $boxes $spare_blocked $spare_taken]]
}

# Free spans of a row: the row less the boxes that overlap it in y
proc spare_free_spans {row boxes} {
    lassign $row row_lx row_ly row_ux row_uy
    set spans [list [list $row_lx $row_ux]]
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$uy <= $row_ly || $ly >= $row_uy || $ux <= $row_lx || $lx >= $row_ux} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$ux <= $a || $lx >= $b} {
                lappend next $span
                continue
            }
            if {$lx > $a} {
                lappend next [list $a $lx]
            }
            if {$ux < $b} {
                lappend next [list $ux $b]
            }
        }
        set spans $next
    }
    return $spans
}

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

set pitch_x [expr {round($spare_pitch_x * $spare_dbu)}]
set pitch_y [expr {round($spare_pitch_y * $spare_dbu)}]
set core_lx [$spare_core xMin]
set core_ly [$spare_core yMin]
set core_ux [$spare_core xMax]
set core_uy [$spare_core yMax]

# Dense bins: half a pitch across, a pitch up, counted over the placed
# cells of the dense modules
set bin_x [expr {$pitch_x / 2}]
set bin_y $pitch_y
set dense_bins [dict create]
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    foreach pattern $spare_dense_modules {
        if {[string match $pattern $name]} {
            lassign [$inst getOrigin] x y
            dict incr dense_bins [list [expr {($x - $core_lx) / $bin_x}] [expr {($y - $core_ly) / $bin_y}]]
            break
        }
    }
}
if {[dict size $dense_bins] == 0} {
    flow_fail "spares: no placed cell of the dense modules $spare_dense_modules"
}
set north_limit [expr {$core_uy - round($spare_north_depth * $spare_dbu)}]

proc spare_dense_at {x y} {
    global dense_bins core_lx core_ly bin_x bin_y spare_dense_cells north_limit
    if {$y >= $north_limit} {
        return 1
    }
    set key [list [expr {($x - $core_lx) / $bin_x}] [expr {($y - $core_ly) / $bin_y}]]
    return [expr {[dict exists $dense_bins $key] && [dict get $dense_bins $key] >= $spare_dense_cells}]
}

# {x y kind}: the staggered grid, then the points halfway across where dense
set spare_points {}
for {set j 0} {$core_ly + ($j + 0.5) * $pitch_y < $core_uy} {incr j} {
    set y [expr {round($core_ly + ($j + 0.5) * $pitch_y)}]
    set shift [expr {($j % 2) * $pitch_x / 2}]
    for {set i -1} {$core_lx + $shift + ($i + 0.5) * $pitch_x < $core_ux} {incr i} {
        set x [expr {round($core_lx + $shift + ($i + 0.5) * $pitch_x)}]
        if {$x >= $core_lx} {
            set kind [expr {[spare_dense_at $x $y] ? "dense" : "base"}]
            lappend spare_points [list $x $y $kind]
        }
        set half [expr {$x + $pitch_x / 2}]
        if {$half >= $core_lx && $half < $core_ux && [spare_dense_at $half $y]} {
            lappend spare_points [list $half $y dense]
        }
    }
}

foreach point $spare_extra_points {
    lassign $point x y
    lappend spare_points [list [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}] base]
}

# ----------------------------------------------------------------------------
# Sites and cells
# ----------------------------------------------------------------------------

# The free span nearest a point that fits a width, at most across from it
# across: {row x cost} or {}
proc spare_site {x y width across} {
    global spare_rows spare_blocked spare_taken pitch_x pitch_y
    set best {}
    foreach row $spare_rows {
        lassign $row row_lx row_ly row_ux row_uy orient site origin
        set row_y [expr {($row_ly + $row_uy) / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $pitch_y / 2} {
            continue
        }
        set reach [expr {$across + $width}]
        foreach span [spare_window_spans $row [expr {$x - $reach}] [expr {$x + $reach}]] {
            lassign $span a b
            set low [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
            set high [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
            if {$high < $low} {
                continue
            }
            set at [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
            set at [expr {min(max($at, $low), $high)}]
            set dx [expr {abs($at + $width / 2 - $x)}]
            if {$dx > $across} {
                continue
            }
            set cost [expr {$dx + $dy}]
            if {$best eq {} || $cost < [lindex $best 2]} {
                set best [list $row $at $cost]
            }
        }
    }
    return $best
}

set spare_taken {}
set spare_groups {}
set spare_dropped 0
set spare_list {}
set group_index 0
# A group that finds no room within a quarter pitch across may look as far
# as spare_fallback_across pitches, where that is set
set spare_reaches [list [expr {$pitch_x / 4}]]
if {$spare_fallback_across > 0} {
    lappend spare_reaches [expr {round($pitch_x * $spare_fallback_across)}]
}
set spare_widened 0
foreach point $spare_points {
    lassign $point x y kind
    # A site for every run of the group, or none
    foreach across $spare_reaches {
        set sites {}
        set taken_before $spare_taken
        foreach run [spare_layout_runs [dict get $spare_layouts $kind]] {
            set width [spare_layout_width $run]
            set site [spare_site $x $y $width $across]
            if {$site eq {}} {
                set sites {}
                set spare_taken $taken_before
                break
            }
            lassign $site row at
            lappend spare_taken [list $at [lindex $row 1] [expr {$at + $width}] [lindex $row 3]]
            lappend sites [list $run $row $at $width]
        }
        if {[llength $sites] > 0} {
            if {$across != [lindex $spare_reaches 0]} {
                incr spare_widened
                puts [format "spares: the group near (%.1f, %.1f) um found room %.1f um across" \
                    [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] [expr {$across / double($spare_dbu)}]]
            }
            break
        }
    }
    if {[llength $sites] == 0} {
        set spare_taken $taken_before
        incr spare_dropped
        puts [format "spares: no site near (%.1f, %.1f) um for a %s group" [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] $kind]
        continue
    }

    set group [format "g%03d" $group_index]
    incr group_index
    set tie_index 0
    set cell_index 0
    set centre_x 0
    set centre_y 0
    foreach site $sites {
        lassign $site run row at width
        lassign $row row_lx row_ly row_ux row_uy orient
        set cursor $at
        foreach item $run {
            lassign $item role master_name
            set master [spare_master $master_name]
            if {$role eq "tie"} {
                set inst_name "spare_${group}_t${tie_index}_[string map {sg13g2_ {}} $master_name]"
                set tie_net [odb::dbNet_create $spare_block "spare_${group}_tie${tie_index}"]
                incr tie_index
            } else {
                set inst_name [format "spare_%s_%02d_%s" $group $cell_index [string map {sg13g2_ {}} $master_name]]
                incr cell_index
            }
            set inst [odb::dbInst_create $spare_block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $cursor $row_ly
            $inst setPlacementStatus FIRM
            if {$role eq "tie"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            } else {
                foreach pin [spare_input_pins $master] {
                    [$inst findITerm $pin] connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            lappend spare_list [list $group $kind $inst_name $master_name \
                                    [expr {$cursor / double($spare_dbu)}] [expr {$row_ly / double($spare_dbu)}] $orient]
            incr cursor [$master getWidth]
        }
        $tie_net setDoNotTouch 1
        incr centre_x [expr {$at + $width / 2}]
        incr centre_y [expr {($row_ly + $row_uy) / 2}]
    }
    lappend spare_groups [list $group $kind [expr {$centre_x / [llength $sites]}] [expr {$centre_y / [llength $sites]}]]
}
if {[llength $spare_groups] == 0} {
    flow_fail "spares: no group placed"
}

# ----------------------------------------------------------------------------
# Reach: the farthest row site from a group centre, sampled every 50 sites
# ----------------------------------------------------------------------------

set full_blocked {}
foreach box $spare_blocked {
    if {$box ni $spare_partial} {
        lappend full_blocked $box
    }
}
set sample [expr {50 * [lindex $spare_rows 0 5]}]
set reach 0
set reach_at {}
set room_reach 0
foreach row $spare_rows {
    lassign $row row_lx row_ly row_ux row_uy
    set row_y [expr {($row_ly + $row_uy) / 2}]
    foreach span [spare_free_spans $row $full_blocked] {
        lassign $span a b
        for {set x [expr {$a + $sample / 2}]} {$x < $b} {incr x $sample} {
            set nearest -1
            foreach group $spare_groups {
                set distance [expr {abs($x - [lindex $group 2]) + abs($row_y - [lindex $group 3])}]
                if {$nearest < 0 || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {[spare_in_boxes $x $row_y $spare_partial]} {
                set room_reach [expr {max($room_reach, $nearest)}]
            } elseif {$nearest > $reach} {
                set reach $nearest
                set reach_at [list $x $row_y]
            }
        }
    }
}
# The samples stand at most half a step from any site
set reach_um [expr {($reach + $sample / 2) / double($spare_dbu)}]
set room_reach_um [expr {$room_reach > 0 ? ($room_reach + $sample / 2) / double($spare_dbu) : 0.0}]
if {$reach_um > $spare_reach} {
    flow_fail [format "spares: a row at (%.1f, %.1f) um is %.1f um from the nearest group, over %.1f" \
                   [expr {[lindex $reach_at 0] / double($spare_dbu)}] [expr {[lindex $reach_at 1] / double($spare_dbu)}] \
                   $reach_um $spare_reach]
}

set spare_checked [check_spare_cells $spare_tie_fanout 50.0]

# ----------------------------------------------------------------------------
# Report and list
# ----------------------------------------------------------------------------

set counts [dict create]
set spare_area 0.0
set logic_area 0.0
set kinds [dict create base 0 dense 0]
foreach entry $spare_list {
    set master [spare_master [lindex $entry 3]]
    dict incr counts [lindex $entry 3]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $spare_dbu / $spare_dbu}]
    set spare_area [expr {$spare_area + $area}]
}
foreach group $spare_groups {
    dict incr kinds [lindex $group 1]
}
set tie_count [dict get $counts $spare_tie_cell]

set report [open $result_dir/spares.rpt w]
puts $report [format "%-34s %10s %12s" "Spare cell" Count "Area (um2)"]
foreach name [lsort [dict keys $counts]] {
    set master [spare_master $name]
    set count [dict get $counts $name]
    puts $report [format "%-34s %10d %12.1f" $name $count \
                      [expr {$count * [$master getWidth] * double([$master getHeight]) / $spare_dbu / $spare_dbu}]]
}
puts $report [format "%-34s %10d %12.1f" "Total" [llength $spare_list] $spare_area]
puts $report ""
puts $report [format "%-34s %10s" "Item" Value]
puts $report [format "%-34s %10d" "Groups" [llength $spare_groups]]
puts $report [format "%-34s %10d" "Groups, base mix" [dict get $kinds base]]
puts $report [format "%-34s %10d" "Groups, dense mix" [dict get $kinds dense]]
puts $report [format "%-34s %10d" "Grid points dropped" $spare_dropped]
if {$spare_fallback_across > 0} {
    puts $report [format "%-34s %10d" "Groups placed farther across" $spare_widened]
}
puts $report [format "%-34s %10d" "Spare cells without tie cells" [expr {[llength $spare_list] - $tie_count}]]
puts $report [format "%-34s %10d" "Tie nets checked" $spare_checked]
puts $report [format "%-34s %10.1f" "Grid pitch across (um)" $spare_pitch_x]
puts $report [format "%-34s %10.1f" "Grid pitch up (um)" $spare_pitch_y]
puts $report [format "%-34s %10.1f" "Farthest row from a group (um)" $reach_um]
puts $report [format "%-34s %10.1f" "Limit (um)" $spare_reach]
puts $report [format "%-34s %10.1f" "Farthest row in a partial blockage" $room_reach_um]
close $report

set stream [open $result_dir/$design_name\_spares.txt w]
puts $stream "# Spare cells of $design_name, written by flow/spares.tcl in the placement stage."
puts $stream "# Inputs are tied low by the group's tie cells (kind tie), outputs are open;"
puts $stream "# every cell is FIXED and dont_touch. Origin in um, lower left of the cell."
puts $stream [format "# %-5s %-6s %-34s %-22s %10s %10s %s" group mix instance master x y orient]
foreach entry $spare_list {
    lassign $entry group kind name master x y orient
    puts $stream [format "  %-5s %-6s %-34s %-22s %10.2f %10.2f %s" $group $kind $name $master $x $y $orient]
}
close $stream

puts [format "spares: %d groups (%d base, %d dense), %d cells with %d tie cells, %.1f um2, farthest row %.1f um, %d points dropped" \
          [llength $spare_groups] [dict get $kinds base] [dict get $kinds dense] [llength $spare_list] $tie_count \
          $spare_area $reach_um $spare_dropped]
