# ============================================================================
# macros.tcl  Macro rows, spine heights and keep-outs
# ============================================================================

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------

set block_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_insts $inst
    }
}

set slot_inst [dict create]
set claimed [dict create]
foreach {slot master pattern} $macro_slots {
    set found {}
    foreach inst $block_insts {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro slot $slot ($master, $pattern) matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    if {[dict exists $claimed [$inst getName]]} {
        error "macro [$inst getName] matches slots [dict get $claimed [$inst getName]] and $slot"
    }
    dict set claimed [$inst getName] $slot
    dict set slot_inst $slot $inst
}
if {[dict size $claimed] != [llength $block_insts]} {
    error "[expr {[llength $block_insts] - [dict size $claimed]}] macros match no slot"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc slot_size {slot} {
    global slot_inst
    set master [[dict get $slot_inst $slot] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Cell area by region
# ----------------------------------------------------------------------------

# A flop counts with the area of its scan twin, which replaces it before
# placement
proc placed_area {master} {
    set name [$master getName]
    if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $name -> only_q drive]} {
        set master [[ord::get_db] findMaster sg13g2_sdfrbp${only_q}_$drive]
    }
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Registers and macros keep their RTL path in the flat netlist, unnamed
# gates do not. Each unnamed gate joins the group of most of the cells it
# drives, or failing that of its drivers, over repeated passes. A group is
# the first entry of the region table that matches.
set group_of [dict create]
set group_area [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    set group 0
    foreach {pattern shares} $region_modules {
        if {[regexp -- $pattern $name]} {
            dict set group_of $name $group
            break
        }
        incr group
    }
    if {![dict exists $group_of $name] && ![$master isBlock]} {
        lappend unnamed $inst
    }
}

set sinks_of [dict create]
set drivers_of [dict create]
foreach inst $unnamed {
    set sinks {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {$output && [$other isInputSignal]} {
                lappend sinks [plain_name $other_inst]
            } elseif {!$output && [$other isOutputSignal]} {
                lappend drivers [plain_name $other_inst]
            }
        }
    }
    dict set sinks_of [plain_name $inst] $sinks
    dict set drivers_of [plain_name $inst] $drivers
}

proc majority_group {names} {
    global group_of
    set counts [dict create]
    foreach name $names {
        if {[dict exists $group_of $name]} {
            dict incr counts [dict get $group_of $name]
        }
    }
    set best ""
    set best_count 0
    dict for {group count} $counts {
        if {$count > $best_count} {
            set best $group
            set best_count $count
        }
    }
    return $best
}

foreach neighbours {sinks_of drivers_of} {
    for {set pass 0} {$pass < 40} {incr pass} {
        set changed 0
        foreach inst $unnamed {
            set name [plain_name $inst]
            if {[dict exists $group_of $name]} {
                continue
            }
            set group [majority_group [dict get [set $neighbours] $name]]
            if {$group ne ""} {
                dict set group_of $name $group
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
}

set region_area [dict create]
set unassigned_area 0.0
set traced_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set area [placed_area $master]
    if {![dict exists $group_of $name]} {
        set unassigned_area [expr {$unassigned_area + $area}]
        continue
    }
    if {[dict exists $sinks_of $name]} {
        set traced_area [expr {$traced_area + $area}]
    }
    foreach {region share} [lindex $region_modules [expr {2 * [dict get $group_of $name] + 1}]] {
        if {![dict exists $region_area $region]} {
            dict set region_area $region 0.0
        }
        dict set region_area $region [expr {[dict get $region_area $region] + $share * $area}]
    }
}

# ----------------------------------------------------------------------------
# Spine heights
# ----------------------------------------------------------------------------

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Unassigned cells are shared over the spines in proportion to their own area
set spines {}
set spine_cell_area 0.0
foreach item $floorplan_stack {
    if {[lindex $item 0] eq "spine"} {
        set region [lindex $item 1]
        lappend spines $region
        if {![dict exists $region_area $region]} {
            dict set region_area $region 0.0
        }
        set spine_cell_area [expr {$spine_cell_area + [dict get $region_area $region]}]
    }
}
set spine_need [dict create]
foreach region $spines {
    set area [dict get $region_area $region]
    if {$spine_cell_area > 0} {
        set area [expr {$area + $unassigned_area * $area / $spine_cell_area}]
    }
    dict set spine_need $region $area
}

# The north band also has the room between and beside its own macros
set north_row_free 0.0
foreach item $floorplan_stack {
    if {[lindex $item 0] eq "row" && [lindex $item 1] eq "north"} {
        set row_height_max 0.0
        set row_width_used 0.0
        foreach entry [lrange $item 3 end] {
            lassign [slot_size [lindex $entry 0]] width height
            set row_height_max [expr {max($row_height_max, $height)}]
            set row_width_used [expr {$row_width_used + $width + 2 * $macro_halo}]
        }
        set north_row_free [expr {($core_width - $row_width_used) * $row_height_max}]
    }
}

set spine_height [dict create]
set spine_weight [dict create]
foreach region $spines {
    set room [expr {[dict get $spine_need $region] / $spine_density}]
    if {$region eq "north_band"} {
        set room [expr {$room - $north_row_free}]
    }
    set least [dict get $spine_min_height $region]
    dict set spine_height $region [snap_up [expr {max($least, $room / $core_width)}] $row_height]
    dict set spine_weight $region [expr {$room / $core_width > $least ? $room / $core_width : 0.0}]
}

# Rows from south to north: each macro row starts on a row boundary, and two
# macro rows that face away from each other are one halo apart
proc stack_rows {stack heights} {
    global macro_halo row_height core_ly
    set y $core_ly
    set previous ""
    set layout {}
    foreach item [lreverse $stack] {
        if {[lindex $item 0] eq "spine"} {
            set region [lindex $item 1]
            set top [expr {$y + [dict get $heights $region]}]
            lappend layout [list spine $region $y $top]
            set y $top
            set previous spine
        } else {
            if {$previous eq "row"} {
                set y [expr {$y + $macro_halo}]
            }
            set y [snap_up [expr {$y - $core_ly}] $row_height]
            set y [expr {$y + $core_ly}]
            if {$previous eq "spine"} {
                lset layout end 3 $y
            }
            set height 0.0
            foreach entry [lrange $item 3 end] {
                set height [expr {max($height, [lindex [slot_size [lindex $entry 0]] 1])}]
            }
            lappend layout [list row [lindex $item 1] $y [expr {$y + $height}]]
            set y [expr {$y + $height}]
            set previous row
        }
    }
    return [list $y $layout]
}

# Height left over goes to the spines that the density limit sizes, in
# proportion to their need, so that their densities come out alike
lassign [stack_rows $floorplan_stack $spine_height] stack_top stack_layout
set slack [expr {$core_uy - $stack_top}]
if {$slack < 0} {
    error [format "the spines need %.1f um more than the core height at %.0f%% density" [expr {-$slack}] [expr {100 * $spine_density}]]
}
set weight_total 0.0
foreach region $spines {
    set weight_total [expr {$weight_total + [dict get $spine_weight $region]}]
}
foreach region $spines {
    set share [expr {$weight_total > 0 ? [dict get $spine_weight $region] / $weight_total : 1.0 / [llength $spines]}]
    set extra [snap_down [expr {$slack * $share}] $row_height]
    dict set spine_height $region [expr {[dict get $spine_height $region] + $extra}]
}
lassign [stack_rows $floorplan_stack $spine_height] stack_top stack_layout
set last_spine [lindex $spines 0]
dict set spine_height $last_spine [expr {[dict get $spine_height $last_spine] + $core_uy - $stack_top}]
lassign [stack_rows $floorplan_stack $spine_height] stack_top stack_layout

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Bank columns either side of the centre channel
set column_width 0.0
foreach slot [dict keys $slot_inst] {
    set column_width [expr {max($column_width, [lindex [slot_size $slot] 0])}]
}
set channel_west [expr {$core_lx + [snap_down [expr {($core_width - $channel_width) / 2}] $site_width]}]
set channel_east [expr {$core_lx + [snap_up [expr {($core_width + $channel_width) / 2}] $site_width]}]
if {$channel_west - $column_width < $core_lx || $channel_east + $column_width > $core_ux} {
    error "the bank columns do not fit beside the centre channel"
}

set orient_of [dict create]
foreach item $floorplan_stack {
    if {[lindex $item 0] eq "row"} {
        dict set orient_of [lindex $item 1] [lindex $item 2]
    }
}

set halo_boxes {}
foreach placed $stack_layout {
    lassign $placed kind name row_ly row_uy
    if {$kind ne "row"} {
        continue
    }
    set orient [dict get $orient_of $name]
    set item [lsearch -inline -index 1 $floorplan_stack $name]
    foreach entry [lrange $item 3 end] {
        lassign $entry slot side edge offset
        lassign [slot_size $slot] width height
        switch -- $side/$edge {
            west/inner { set x [expr {$channel_west - $offset - $width}] }
            west/outer { set x [expr {$channel_west - $column_width + $offset}] }
            east/inner { set x [expr {$channel_east + $offset}] }
            east/outer { set x [expr {$channel_east + $column_width - $offset - $width}] }
            default    { error "slot $slot: unknown alignment $side $edge" }
        }
        set x [expr {$core_lx + [snap_down [expr {$x - $core_lx}] $site_width]}]
        set inst [dict get $slot_inst $slot]
        place_macro -macro_name [$inst getName] -location [list $x $row_ly] -orientation $orient -exact
        $inst setPlacementStatus FIRM

        # Keep-outs on the three sides without pins
        set lx [expr {max($core_lx, $x - $macro_halo)}]
        set ux [expr {min($core_ux, $x + $width + $macro_halo)}]
        lappend halo_boxes [list $lx $row_ly $x [expr {$row_ly + $height}]]
        lappend halo_boxes [list [expr {$x + $width}] $row_ly $ux [expr {$row_ly + $height}]]
        if {$orient eq "R0"} {
            lappend halo_boxes [list $lx [expr {$row_ly + $height}] $ux [expr {min($core_uy, $row_ly + $height + $macro_halo)}]]
        } else {
            lappend halo_boxes [list $lx [expr {max($core_ly, $row_ly - $macro_halo)}] $ux $row_ly]
        }
    }
}

foreach box $halo_boxes {
    lassign $box lx ly ux uy
    if {$ux > $lx && $uy > $ly} {
        create_blockage -region [list $lx $ly $ux $uy]
    }
}

# Soft blockages at the channel mouths
foreach placed $stack_layout {
    lassign $placed kind name row_ly row_uy
    if {$kind eq "spine" && $name in $mouth_spines} {
        create_blockage -region [list [expr {$channel_west - $mouth_width}] $row_ly \
            [expr {$channel_east + $mouth_width}] $row_uy] -soft
    }
}

# Low density in the north-west corner of the north band, where the late
# change needs room; a derivative without a late revision sets no span
set eco_scale [expr {$core_width / $pin_reference_width}]
if {[llength $eco_span] == 2} {
    lassign $eco_span eco_from eco_to
    foreach placed $stack_layout {
        lassign $placed kind name row_ly row_uy
        if {$kind eq "row" && $name eq "north"} {
            create_blockage -region [list [expr {$core_lx + $eco_from * $eco_scale}] $row_ly \
                [expr {$core_lx + $eco_to * $eco_scale}] $core_uy] -max_density $eco_density
        }
    }
} elseif {[llength $eco_span] != 0} {
    error "eco_span is neither empty nor a span: $eco_span"
}

cut_rows -halo_width_y $macro_row_gap

# ----------------------------------------------------------------------------
# Floorplan table
# ----------------------------------------------------------------------------

set floorplan_table [format "%-12s %-6s %10s %10s %10s %12s %8s" Region Kind "y low" "y high" Height "Cells um2" Density]
foreach placed [lreverse $stack_layout] {
    lassign $placed kind name row_ly row_uy
    set cells ""
    set density ""
    if {$kind eq "spine"} {
        set need [dict get $spine_need $name]
        set room [expr {($row_uy - $row_ly) * $core_width}]
        if {$name eq "north_band"} {
            set room [expr {$room + $north_row_free}]
        }
        set cells [format %.0f $need]
        set density [format %.3f [expr {$need / $room}]]
    }
    append floorplan_table "\n" [format "%-12s %-6s %10.2f %10.2f %10.2f %12s %8s" $name $kind $row_ly $row_uy [expr {$row_uy - $row_ly}] $cells $density]
}
foreach region [lsort [dict keys $region_area]] {
    if {$region ni $spines} {
        append floorplan_table "\n" [format "%-12s %-6s %10s %10s %10s %12.0f %8s" $region side "" "" "" [dict get $region_area $region] ""]
    }
}
append floorplan_table "\n" [format "%-12s %-6s %10s %10s %10s %12.0f %8s" unassigned - "" "" "" $unassigned_area ""]
append floorplan_table "\n" [format "Cell areas count flops as scan flops; %.0f um2 of unnamed gates were traced to a region" $traced_area]
append floorplan_table "\n" [format "Centre channel x %.2f to %.2f, bank columns %.2f um wide" $channel_west $channel_east $column_width]

# ----------------------------------------------------------------------------
# Region boxes for the density report of the place stage
# ----------------------------------------------------------------------------

set region_boxes {}
foreach placed $stack_layout {
    lassign $placed kind name row_ly row_uy
    if {$kind eq "spine"} {
        lappend region_boxes [list $name $core_lx $row_ly $core_ux $row_uy]
    } elseif {$name eq "north"} {
        set north_row_ly $row_ly
    }
}
set region_boxes [lmap box $region_boxes {
    if {[lindex $box 0] eq "north_band"} {
        lreplace $box 2 2 $north_row_ly
    } else {
        set box
    }
}]
lappend region_boxes [list west_side $core_lx $core_ly [expr {$channel_west - $column_width}] $core_uy]
if {[llength $eco_span] == 2} {
    lappend region_boxes [list eco_corner [expr {$core_lx + $eco_from * $eco_scale}] $north_row_ly \
        [expr {$core_lx + $eco_to * $eco_scale}] $core_uy]
}
lappend region_boxes [list channel $channel_west $core_ly $channel_east $core_uy]
lappend region_boxes [list east_side [expr {$channel_east + $column_width}] $core_ly $core_ux $core_uy]

set stream [open $result_dir/regions.tcl w]
puts $stream "set region_boxes {"
foreach box $region_boxes {
    puts $stream "    {[format {%-10s %10.2f %10.2f %10.2f %10.2f} {*}$box]}"
}
puts $stream "}"
close $stream
