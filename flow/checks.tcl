# ============================================================================
# checks.tcl  Stage failures and shared lookups of the layout flow
# ============================================================================

set flow_failures {}

proc flow_fail {message} {
    global flow_failures
    lappend flow_failures $message
    puts "FLOW-FAIL: $message"
}

# Ends a stage with a nonzero exit once anything has failed
proc flow_finish {stage} {
    global flow_failures
    if {[llength $flow_failures] > 0} {
        puts "$stage: [llength $flow_failures] failure(s)"
        foreach message $flow_failures {
            puts "  $message"
        }
        exit 1
    }
    puts "$stage: passed"
}

# The platform's RC settings store a tenth of the technology LEF's cut
# resistance in the database, which extraction then uses, so every via read
# 10 times too light against sign-off's extraction. Extraction runs after
# this restores the LEF's values.
proc restore_cut_resistances {tech_lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set restored 0
    set stream [open $tech_lef]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr restored
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $stream
    if {$restored == 0} {
        flow_fail "no cut resistance found in $tech_lef"
    }
    return $restored
}

# Instance name without the escapes that the netlist reader keeps
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

proc macro_slot_masters {} {
    global macro_slots
    set masters [dict create]
    foreach {slot master pattern} $macro_slots {
        dict set masters $slot $master
    }
    return $masters
}

# The platform's copy of a view comes first, as in sign-off
proc macro_view {master kind} {
    global platform_dir sram_dir macro_corner
    if {$kind eq "lef"} {
        set name $master.lef
    } else {
        set name ${master}_$macro_corner.lib
    }
    foreach dir [list $platform_dir/$kind $sram_dir/$kind] {
        if {[file exists $dir/$name]} {
            return $dir/$name
        }
    }
    error "no $kind view for $master"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Inside the core, on the manufacturing grid and the row grid, no overlaps
proc check_macro_placement {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set row_origin_x [$core xMin]
    set row_origin_y [$core yMin]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set lx [$box xMin]
        set ly [$box yMin]
        set ux [$box xMax]
        set uy [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        if {$lx % $grid != 0 || $ly % $grid != 0} {
            flow_fail "macro $name is off the manufacturing grid"
        }
        if {($lx - $row_origin_x) % $site_width != 0 || ($ly - $row_origin_y) % $row_height != 0} {
            flow_fail "macro $name is off the site and row grid"
        }
        foreach other $boxes {
            lassign $other other_name olx oly oux ouy
            if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
                flow_fail "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name $lx $ly $ux $uy]
    }
    if {[llength $boxes] == 0} {
        flow_fail "no macro found"
    }
    return [llength $boxes]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} {
                    flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open > 20} {
        flow_fail "$open supply pins unconnected in all"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A message while reading the SDC means a constraint that matched nothing
# or could not be applied
proc check_sdc_messages {text mode} {
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {(STA-[0-9]+|Warning|Error)} $line]} {
            flow_fail "$mode SDC: [string trim $line]"
            incr count
        }
    }
    return $count
}

proc check_unconstrained_endpoints {report_file mode} {
    tee -variable text {check_setup -verbose -unconstrained_endpoints}
    set stream [open $report_file w]
    puts $stream $text

    # An endpoint that only an asynchronous input reaches has no clock, so
    # check_setup lists it although a set_max_delay bounds it. Accept such an
    # endpoint only where report_checks shows that bound with a slack.
    set open_count 0
    set named_count 0
    foreach line [split $text "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [regexp -nocase {unconstrained} $pin]} {
            continue
        }
        incr named_count
        set found [get_pins -quiet $pin]
        if {$found eq ""} {
            flow_fail "$mode timing: unconstrained endpoint $pin"
            incr open_count
            continue
        }
        tee -variable path [list report_checks -path_delay max -to $found -format full]
        if {[regexp {max_delay} $path] && [regexp {slack} $path]} {
            puts $stream "bounded by set_max_delay: $pin"
        } else {
            flow_fail "$mode timing: unconstrained endpoint $pin"
            incr open_count
        }
    }
    if {$named_count == 0 && [regexp -nocase {unconstrained} $text]} {
        flow_fail "$mode timing: check_setup lists unconstrained endpoints without names"
    }
    close $stream
}
