# ============================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Follows the clock net back through buffers, inverters and clock gates to a
# port. Returns the port name and whether the edge is inverted.
set clock_source_of [dict create]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_source {net} {
    global clock_source_of
    set key [$net getName]
    if {[dict exists $clock_source_of $key]} {
        return [dict get $clock_source_of $key]
    }
    set inverted 0
    set source [list unknown 0]
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set source [list [[lindex $bterms 0] getName] $inverted]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {gcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                set source [list "logic:[$inst getName]" 0]
                break
            }
            if {[regexp {_inv_} $master]} {
                set inverted [expr {!$inverted}]
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
    }
    dict set clock_source_of $key $source
    return $source
}

set flops {}
set domain_of [dict create]
set negative_edge [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
    if {$clock ni {core_clk reg_clk}} {
        flow_fail "scan flop [$inst getName] has no clock from a port ($clock)"
        continue
    }
    lappend flops $inst
    dict set domain_of [$inst getName] $clock
    dict set negative_edge [$inst getName] $inverted
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage is found by its RTL name, or because its D pin comes straight
# from a flop of the other clock. It is always followed in its
# chain by the stage it feeds, so that no chain ends on it and its output
# reaches no further flop.
set first_stage [dict create]
set second_stage [dict create]
foreach inst $flops {
    set name [$inst getName]
    set found_by ""
    if {[regexp -- $scan_sync_pattern [plain_name $inst]]} {
        set found_by name
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL"} {
        set driver [net_driver $d_net]
        if {$driver ne "NULL"} {
            set driver_name [[$driver getInst] getName]
            if {[dict exists $domain_of $driver_name] && [dict get $domain_of $driver_name] ne [dict get $domain_of $name]} {
                set found_by crossing
            }
        }
    }
    if {$found_by eq ""} {
        continue
    }
    dict set first_stage $name $found_by
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        continue
    }
    set next {}
    foreach iterm [$q_net getITerms] {
        set sink [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$sink getName]]
                && [dict get $domain_of [$sink getName]] eq [dict get $domain_of $name]} {
            lappend next [$sink getName]
        }
    }
    if {[llength $next] == 1} {
        dict set second_stage $name [lindex $next 0]
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A serpentine over horizontal bands: east in even bands, west in odd ones.
# Negative-edge flops, if any, lead their chain.
proc serpentine_key {inst} {
    global core dbu scan_band_height negative_edge
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / ($scan_band_height * $dbu))}]
    if {$band % 2} {
        set x [expr {-$x}]
    }
    return [list [expr {![dict get $negative_edge [$inst getName]]}] $band $x]
}

proc domain_order {domain} {
    global flops domain_of first_stage second_stage
    set keyed {}
    foreach inst $flops {
        if {[dict get $domain_of [$inst getName]] eq $domain} {
            lappend keyed [concat [serpentine_key $inst] [list [$inst getName]]]
        }
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    set names [lmap item $keyed {lindex $item 3}]

    # Second stages move to just behind their first stage
    set followers [dict values $second_stage]
    set order {}
    foreach name $names {
        if {$name in $followers} {
            continue
        }
        lappend order $name
        if {[dict exists $second_stage $name]} {
            lappend order [dict get $second_stage $name]
        }
    }
    return $order
}

# Balanced cuts, moved on by one where a chain would end on a first stage
proc split_chains {order count} {
    global first_stage
    set chains {}
    set start 0
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {round(double($chain + 1) * $total / $count) - 1}]
        while {$end < $total - 1 && [dict exists $first_stage [lindex $order $end]]} {
            incr end
        }
        lappend chains [lrange $order $start $end]
        set start [expr {$end + 1}]
    }
    return $chains
}

set core_order [domain_order core_clk]
set reg_order [domain_order reg_clk]
set chains [split_chains $core_order $scan_chains_core]
lappend chains $reg_order

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Synthesis drives each scan output from a tie cell through a buffer. Once
# the output is taken over, the buffer and tie cell are left without a load
# and are removed, along with their nets.
proc release_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {_tie(lo|hi)$} $master]} {
            odb::dbInst_destroy $inst
        } elseif {[regexp {_buf_[0-9]+$} $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                release_dead_net $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc release_scan_output {bterm} {
    set old [$bterm getNet]
    if {$old eq "NULL"} {
        return
    }
    $bterm disconnect
    release_dead_net $old
}

set chain_table [format "%-6s %-9s %7s  %-40s %s" Chain Clock Length First Last]
set chain_index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$chain_index\]"]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_$chain_index\_[$inst getId]"]
            $q connect $previous
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    release_scan_output $scan_out
    $scan_out connect $previous

    set clock [dict get $domain_of [lindex $chain 0]]
    foreach name $chain {
        if {[dict get $domain_of $name] ne $clock} {
            flow_fail "scan chain $chain_index mixes $clock and [dict get $domain_of $name]"
        }
    }
    if {[dict exists $first_stage [lindex $chain end]]} {
        flow_fail "scan chain $chain_index ends on the synchronizer stage [lindex $chain end]"
    }
    append chain_table "\n" [format "%-6d %-9s %7d  %-40s %s" $chain_index $clock [llength $chain] [lindex $chain 0] [lindex $chain end]]
    incr chain_index
}
if {[lindex [lindex $chains end] 0] ne "" && [dict get $domain_of [lindex [lindex $chains end] 0]] ne "reg_clk"} {
    flow_fail "scan chain $scan_chain_reg is not on reg_clk"
}

set sync_table [format "%-60s %s" "Synchronizer first stage" "Found by"]
dict for {name found_by} $first_stage {
    append sync_table "\n" [format "%-60s %s" $name $found_by]
}
puts $chain_table
puts $sync_table
