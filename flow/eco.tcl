# ============================================================================
# eco.tcl  Late pin revision as a metal-only change
# ============================================================================

# Every cell of the base stays, fill and antenna diodes included: only pins,
# wires and vias change, and a repeater that timing needs is a spare buffer
# reconnected in metal.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/eco_config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(ECO_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Corners and base database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SDC_ECO_FUNC)
set_propagated_clock [all_clocks]
apply_wire_rc {slow fast}

set flow_stage eco
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
foreach hook {eco_route_metal} {
    if {[info procs $hook] eq ""} {
        flow_fail "the router's hooks define no $hook"
        flow_finish eco
    }
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment $signal_layers 0.3

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
restore_cut_resistances $tech_lef

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Master, origin and orientation of every instance, fill included
proc instance_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getOrigin] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

# Net of each signal pin of the spare cells
proc spare_connections {block} {
    set connections [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            dict set connections [$inst getName]/[[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $connections
}

set start_states [instance_states $block]
set start_spares [spare_connections $block]
set start_insts [$block getInsts]

# ----------------------------------------------------------------------------
# Write group pins
# ----------------------------------------------------------------------------

proc eco_port_bits {block bus} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} {
            lappend bits [list $bit $name]
        }
    }
    if {[llength $bits] == 0} {
        error "port $bus not found"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Same order as the base revision: address, data and response channel,
# bits ascending from west to east
set write_ports {}
foreach bus {wr_axi_awaddr wr_axi_awlen wr_axi_awvalid wr_axi_awready
             wr_axi_wdata wr_axi_wstrb wr_axi_wlast wr_axi_wvalid wr_axi_wready
             wr_axi_bresp wr_axi_bvalid wr_axi_bready} {
    lappend write_ports {*}[eco_port_bits $block $bus]
}

set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_width [expr {[$core_box dx] / double($dbu)}]
set die_uy [expr {[$die_box yMax] / double($dbu)}]
set pin_scale [expr {$core_width / $pin_reference_width}]
lassign $eco_write_span span_from span_to
set write_from [expr {$core_lx + $span_from * $pin_scale}]
set write_to [expr {$core_lx + $span_to * $pin_scale}]
set write_step [expr {($write_to - $write_from) / ([llength $write_ports] - 1)}]

global_route -start_incremental

set touched_nets {}
set index 0
foreach name $write_ports {
    set x [expr {round(($write_from + $index * $write_step) / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_uy] -force_to_die_boundary
    incr index
    lappend touched_nets [[$block findBTerm $name] getNet]
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "moved [llength $write_ports] write pins, [llength $touched_nets] nets to route again"

if {[catch {global_route -end_incremental} message]} {
    flow_fail "global route of the moved pins: $message"
    flow_finish eco
}
eco_route_metal $result_dir/eco_drc_0.rpt

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

proc eco_extract {spef} {
    global extract_args
    extract_parasitics {*}$extract_args
    write_spef $spef
    read_spef $spef
}

# Ports of the write group whose net misses a limit, or whose paths miss
# the setup aim: {port reason}
proc eco_port_misses {write_ports setup_aim} {
    global eco_pin_wire_limit
    set misses {}
    foreach name $write_ports {
        set port [get_ports $name]
        set direction [get_property $port direction]
        if {$direction eq "input" && $eco_pin_wire_limit ne ""} {
            set reach [eco_pin_reach $name]
            if {$reach > $eco_pin_wire_limit} {
                lappend misses [list $name [format "pin wire %.0f um" $reach]]
                continue
            }
        }
        set paths [expr {$direction eq "input"
                         ? [find_timing_paths -from $port -path_delay max -group_path_count 1]
                         : [find_timing_paths -to $port -path_delay max -group_path_count 1]}]
        if {[llength $paths] > 0} {
            set slack [get_property [lindex $paths 0] slack]
            if {$slack < $setup_aim} {
                lappend misses [list $name [format "setup %.3f ns" $slack]]
                continue
            }
        }
    }
    return $misses
}

# Distance in um from an input port's pin to its farthest load. A Liberty
# view gives the pin one lumped capacitance, so a long wire from the pin to
# its first cell reads slower in the view than on the routed netlist.
proc eco_pin_reach {port_name} {
    global block dbu
    set bterm [$block findBTerm $port_name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [[$bterm getNet] getITerms] {
        set load [[$iterm getInst] getBBox]
        set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $px) + abs(([$load yMin] + [$load yMax]) / 2 - $py)}]
        set reach [expr {max($reach, $distance / double($dbu))}]
    }
    return $reach
}

# Spare buffers whose input is still on its tie net: {inst x y}
proc free_spare_buffers {block masters} {
    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni $masters} {
            continue
        }
        set in_use 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set in_use 1
            }
        }
        if {!$in_use} {
            set box [$inst getBBox]
            lappend free [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $free
}

# Reconnects a spare buffer as a repeater on a port's net: the buffer's
# input leaves its tie net for the net, and the port (an output) or the
# port's loads (an input) move to a new net on the buffer's output.
# Returns the nets whose wires must be routed again.
proc eco_spare_repeater {block port_name spare} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set input ""
    set output ""
    foreach iterm [$spare getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } else {
            set input $iterm
        }
    }
    set tie_net [$input getNet]
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $input disconnect
    $tie_net setDoNotTouch 1
    set new_net [odb::dbNet_create $block "eco_[$spare getName]"]
    if {[$bterm getIoType] eq "OUTPUT"} {
        # driver -> spare -> port
        $input connect $net
        $bterm disconnect
        $bterm connect $new_net
    } else {
        # port -> spare -> loads; a port buffer under dont_touch is freed
        # for the move only
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $new_net
            $load setDoNotTouch $kept
        }
        $input connect $net
    }
    $output connect $new_net
    $spare setDoNotTouch 1
    return [list $net $new_net $tie_net]
}

set spare_masters {sg13g2_buf_4 sg13g2_buf_2}
set used_spares {}
set buffered_ports {}
set round 0
while 1 {
    eco_extract $result_dir/round_$round.spef
    set misses {}
    foreach miss [eco_port_misses $write_ports $eco_setup_aim] {
        if {[lindex $miss 0] in $buffered_ports} {
            flow_fail "[lindex $miss 0] still misses the aim after a repeater: [lindex $miss 1]"
        } else {
            lappend misses $miss
        }
    }
    puts "round $round: [llength $misses] write ports below the aim of $eco_setup_aim ns"
    if {[llength $misses] == 0 || $round >= $eco_spare_rounds} {
        if {[llength $misses] > 0} {
            flow_fail "[llength $misses] write ports below the setup aim after $round rounds"
        }
        break
    }
    incr round

    # The free spare buffer nearest each missing port's pin
    global_route -start_incremental
    set reroute {}
    foreach miss $misses {
        lassign $miss name reason
        set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best {}
        foreach entry [free_spare_buffers $block $spare_masters] {
            lassign $entry inst x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $inst $distance]
            }
        }
        if {$best eq {}} {
            flow_fail "no free spare buffer left for $name ($reason)"
            break
        }
        set spare [lindex $best 0]
        lappend used_spares [$spare getName]
        lappend buffered_ports $name
        puts [format "%s: %s, spare %s at %.1f um" $name $reason [$spare getName] [expr {[lindex $best 1] / double($dbu)}]]
        lappend reroute {*}[eco_spare_repeater $block $name $spare]
    }
    foreach net [lsort -unique $reroute] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {[catch {global_route -end_incremental} message]} {
        flow_fail "global route of round $round: $message"
        flow_finish eco
    }
    eco_route_metal $result_dir/eco_drc_$round.rpt
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $result_dir/drc.rpt
set stream [open $result_dir/drc.rpt]
set drc_text [read $stream]
close $stream
set drc_count [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    flow_fail "drc.rpt has text but no violation entry"
}
if {$drc_count > 0} {
    flow_fail "$drc_count DRC violations (drc.rpt)"
}
set antenna_count [check_antennas -report_file $result_dir/antenna.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations (antenna.rpt)"
}
if {[catch {check_placement -report_file_name $result_dir/placement.rpt} message]} {
    flow_fail "placement: $message"
}
check_supply_pins
check_spare_cells $spare_tie_fanout 50.0

# Every instance of the base is there with its master, origin and
# orientation, and no instance was added
set end_states [instance_states $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $end_states {
    if {![dict exists $start_states $name]} {
        lappend added $name
        continue
    }
    lassign $state master x y orient
    lassign [dict get $start_states $name] start_master start_x start_y start_orient
    if {$master ne $start_master} {
        lappend resized $name
    }
    if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
        lappend moved $name
    }
}
dict for {name state} $start_states {
    if {![dict exists $end_states $name]} {
        lappend removed $name
    }
}
set disturbed [llength [lsort -unique [concat $added $removed $resized $moved]]]
if {$disturbed > 0} {
    flow_fail "a metal-only change left $disturbed instances added, removed, resized or moved"
}

# Spares whose pins changed net
set end_spares [spare_connections $block]
set reconnected {}
dict for {pin net} $end_spares {
    if {![dict exists $start_spares $pin] || [dict get $start_spares $pin] ne $net} {
        lappend reconnected [lindex [split $pin /] 0]
    }
}
set reconnected [lsort -unique $reconnected]
if {$reconnected ne [lsort -unique $used_spares]} {
    flow_fail "spares reconnected ($reconnected) are not those the repair chose ($used_spares)"
}

set stream [open $result_dir/disturbed.txt w]
puts $stream "# Instances disturbed by the metal-only change of $eco_design_name: $disturbed"
puts $stream [format "# added %d, removed %d, resized %d, moved %d; spares reconnected %d" \
                  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $reconnected]]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved reconnected $reconnected] {
    foreach name [lsort $names] {
        puts $stream "$kind $name"
    }
}
close $stream

# ----------------------------------------------------------------------------
# ECO design
# ----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $result_dir/$eco_design_name\_final.odb
write_def $result_dir/$eco_design_name\_final.def
write_verilog -remove_cells $fill_cells $result_dir/$eco_design_name\_final.v
write_verilog -include_pwr_gnd $result_dir/$eco_design_name\_final_pg.v

extract_parasitics {*}$extract_args
write_spef $result_dir/$eco_design_name.spef
read_spef $result_dir/$eco_design_name.spef

tee -variable final_wns {report_wns -digits 3}
tee -variable final_tns {report_tns -digits 3}
tee -variable final_hold {report_worst_slack -min -digits 3}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $result_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $result_dir/eco_hold.rpt
report_checks -path_delay max -from [get_ports {rd_axi_* wr_axi_*}] -group_path_count 5 > $result_dir/eco_inputs.rpt
report_checks -path_delay max -to [get_ports {rd_axi_* wr_axi_*}] -group_path_count 5 > $result_dir/eco_outputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/eco_electrical.rpt
set electrical_count [regexp -all -line {VIOLATED} [read [open $result_dir/eco_electrical.rpt]]]
if {[lindex $final_wns end] < 0 || [lindex $final_hold end] < 0} {
    flow_fail "timing on extracted wires: setup [lindex $final_wns end], hold [lindex $final_hold end]"
}
if {$electrical_count > 0} {
    flow_fail "$electrical_count slew, load or fanout violations (eco_electrical.rpt)"
}

set report [open $result_dir/eco.rpt w]
puts $report [format "%-28s %s" "Write pins moved" [llength $write_ports]]
puts $report [format "%-28s %s" "Nets routed anew" [llength $touched_nets]]
puts $report [format "%-28s %s" "Instances added" [llength $added]]
puts $report [format "%-28s %s" "Instances removed" [llength $removed]]
puts $report [format "%-28s %s" "Instances resized" [llength $resized]]
puts $report [format "%-28s %s" "Instances moved" [llength $moved]]
puts $report [format "%-28s %s" "Instances disturbed" $disturbed]
puts $report [format "%-28s %s" "Spares reconnected" [llength $reconnected]]
set new_registers 0
foreach name $added {
    if {[[[$block findInst $name] getMaster] isSequential]} {
        incr new_registers
    }
}
puts $report [format "%-28s %s" "Registers added" $new_registers]
puts $report [format "%-28s %s" "DRC violations" $drc_count]
puts $report [format "%-28s %s" "Antenna violations" $antenna_count]
puts $report [format "%-28s %s" "Electrical violations" $electrical_count]
puts $report [format "%-28s %s" "Setup WNS (ns)" [lindex $final_wns end]]
puts $report [format "%-28s %s" "Setup TNS (ns)" [lindex $final_tns end]]
puts $report [format "%-28s %s" "Hold worst slack (ns)" [lindex $final_hold end]]
puts $report [format "%-28s %s" "Stage time (s)" [expr {[clock seconds] - $stage_start}]]
close $report

flow_finish eco
