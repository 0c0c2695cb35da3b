# ============================================================================
# grid_shapes.tcl  Supply wires and via arrays of a routed DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master [lsort -unique [dict values [macro_slot_masters]]] {
    read_lef [macro_view $master lef]
}
read_def $::env(SHAPES_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} {
    return [format %.4f [expr {$value / $::units}]]
}

# One line per wire and per via array, in um
set out [open $::env(SHAPES_OUT) w]
puts $out "kind\tnet\tlayer\tbottom\ttop\tcuts\tcut_area\tx_min\ty_min\tx_max\ty_max"
set counts {}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        puts "FAIL: no net $rail in $::env(SHAPES_DEF)"
        exit 1
    }
    set wires 0
    set vias 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set bounds "[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
            if {![$box isVia]} {
                puts $out "wire\t$rail\t[[$box getTechLayer] getName]\t-\t-\t0\t0\t$bounds"
                incr wires
                continue
            }

            # Cuts of the array, and the metals that it joins
            set cut_layer ""
            set cuts 0
            set cut_area 0.0
            set metals {}
            foreach shape [$box getViaBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    set cut_layer [$layer getName]
                    incr cuts
                    set cut_area [expr {([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin]) / $units / $units}]
                } else {
                    lappend metals [list [$layer getRoutingLevel] [$layer getName]]
                }
            }
            set metals [lsort -integer -index 0 -unique $metals]
            if {$cuts == 0 || [llength $metals] != 2} {
                puts "FAIL: a via of $rail at ($bounds) has $cuts cuts and [llength $metals] metal layers"
                exit 1
            }
            puts $out "via\t$rail\t$cut_layer\t[lindex $metals 0 1]\t[lindex $metals 1 1]\t$cuts\t[format %.4f $cut_area]\t$bounds"
            incr vias
        }
    }
    lappend counts "$rail $wires wires $vias vias"
}

# Supply pins of the cells and macros, where current enters the grid
proc placed_box {inst box} {
    set location [$inst getLocation]
    set x [lindex $location 0]
    set y [lindex $location 1]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    switch [$inst getOrient] {
        R0   { return [list [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]] }
        MX   { return [list [expr {$x + $x_min}] [expr {$y + $height - $y_max}] [expr {$x + $x_max}] [expr {$y + $height - $y_min}]] }
        MY   { return [list [expr {$x + $width - $x_max}] [expr {$y + $y_min}] [expr {$x + $width - $x_min}] [expr {$y + $y_max}]] }
        R180 { return [list [expr {$x + $width - $x_max}] [expr {$y + $height - $y_max}] [expr {$x + $width - $x_min}] [expr {$y + $height - $y_min}]] }
    }
    puts "FAIL: [$inst getName] has orientation [$inst getOrient], which the pin dump does not place"
    exit 1
}

set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set bounds [lmap value [placed_box $inst $box] {um $value}]
                puts $out "pin\t[$net getName]\t[$layer getName]\t-\t-\t0\t0\t[join $bounds \t]"
                incr pins
            }
        }
    }
}
lappend counts "$pins pin shapes"
close $out
puts "grid shapes: [join $counts {, }]"
