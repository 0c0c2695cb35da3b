# ============================================================================
# cts.tcl  Clock tree and timing repair at both corners
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(CTS_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Corners and placed database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# Latches, three-state drivers and bus holders stay out of the netlist, and
# clock gates come only from the RTL
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# The skew bound is an option that only the team's router takes, so the hook
# that PNR_HOOKS names turns it into options of the tree command. Without the
# hook the tree is built without a bound.
set flow_stage cts
set cts_tool_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
} else {
    puts "no router hook: the clock tree is built without a skew bound"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer, not logic. Ports that already
# have one are left alone, and so are the clock ports, which get the root of
# their tree, and outputs driven by a tie cell. The new buffers are kept
# out of timing repair, which would otherwise remove them again.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffer_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
        continue
    }
    set buffered 1
    set tied 0
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr loads
        }
        if {[regexp {^sg13g2_tie} [$master getName]]} {
            set tied 1
        } elseif {![regexp {^sg13g2_buf_} [$master getName]]} {
            set buffered 0
        } elseif {[$bterm getIoType] eq "INPUT" && [$inst getSourceType] eq "TIMING"} {
            # A repair buffer on an input may be sized away or removed later
            set buffered 0
        }
    }
    set cell_name [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$bterm getIoType] eq "INPUT" && !$buffered} {
        set_dont_touch [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -buffer_name $cell_name\_port -net_name $cell_name\_port_net]
        incr port_buffer_count
    } elseif {[$bterm getIoType] eq "OUTPUT" && !$tied && (!$buffered || $loads > 0)} {
        set_dont_touch [insert_buffer -load_pins [get_ports $name] -buffer_cell sg13g2_buf_4 \
            -buffer_name $cell_name\_port -net_name $cell_name\_port_net]
        incr port_buffer_count
    }
}
puts "port buffers added: $port_buffer_count"

# ----------------------------------------------------------------------------
# Clock gates at the centroid of their registers
# ----------------------------------------------------------------------------

# Loads of a gated clock, through any buffers on the way
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        flow_fail "clock gate [plain_name $inst] drives nothing"
        continue
    }
    set sinks [clock_sinks $gated_net]
    if {[llength $sinks] == 0} {
        flow_fail "clock gate [plain_name $inst] has no registers"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gate_count
}
puts "clock gates moved to their registers: $gate_count"

detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk runs on Metal4 and Metal5, up the centre channel from the clock
# pin at the middle of the south edge
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr half \
    {*}$cts_tool_options

report_cts -out_file $result_dir/cts_tree.rpt

# A clock of few registers can be left without a tree, with its port
# driving the registers. It gets one root buffer, so that every clock
# has a tree.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_net [[$block findBTerm [get_full_name $source]] getNet]
        set direct 0
        foreach iterm [$port_net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                incr direct
            }
        }
        if {$direct > 0} {
            set name [get_full_name $source]
            insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_8 \
                -buffer_name $name\_root -net_name $name\_root_net
            puts "clock $name drove $direct registers directly: root buffer added"
        }
    }
}
detailed_placement

# The tree is built on the platform's wire settings, as in every run before,
# so that its structure stays. The repairs from here on read the settings
# fitted to sign-off's extraction.
apply_wire_rc {slow fast}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner -clocks {core_clk reg_clk} -digits 3
}
puts "after the tree, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired here only where it fails on placement estimates. The
# margin that covers the gap to sign-off is given on global routes, where
# the gap was measured (route.tcl). With the fitted wire settings and
# 0.12 ns on global routes, a margin of 0.15 ns here gave 1,555 hold cells
# in all and none gave 923 (trials C and A of the run record Hold repair
# at the cause of the gap).
set hold_margin 0.0

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Power recovery sizes cells down where setup has slack to spare. Cells on
# an AXI port path, from a port to the first register or from the last
# register to a port, keep their size, since the late pin change needs
# their margin.
if {$recover_power_percent > 0} {
    set held {}
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[string match {[rw][dr]_axi_*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend frontier [list [$bterm getNet] [$bterm getIoType]]
        }
    }
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier item]
        lassign $item net direction
        foreach iterm [$net getITerms] {
            set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
            set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
            if {!$forward && !$backward} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            if {![$inst isDoNotTouch]} {
                lappend held $inst
            }
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
                    lappend frontier [list $next $direction]
                }
            }
        }
    }
    set status {}
    set before {}
    foreach inst $held {
        $inst setDoNotTouch 1
        lappend status [$inst getPlacementStatus]
        lappend before [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
    puts "power recovery: [llength $held] cells on AXI port paths held"
    repair_timing -recover_power $recover_power_percent -skip_cell_moves
    detailed_placement
    set changed 0
    foreach inst $held state $status was $before {
        $inst setDoNotTouch 0
        $inst setPlacementStatus $state
        if {$was ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            incr changed
        }
    }
    if {$changed > 0} {
        flow_fail "power recovery sized or moved $changed cells on AXI port paths"
    }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup from report_wns and report_tns, hold from report_worst_slack -min,
# all on placement estimates at the worse of the two corners
estimate_parasitics -placement
tee -variable setup_wns {report_wns -digits 3}
tee -variable setup_tns {report_tns -digits 3}
tee -variable hold_worst {report_worst_slack -min -digits 3}
tee -variable hold_tns {report_tns -min -digits 3}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $result_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $result_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/cts_electrical.rpt

set report [open $result_dir/cts.rpt w]
puts $report [format "%-28s %s" "Port buffers added" $port_buffer_count]
puts $report [format "%-28s %s" "Clock gates placed" $gate_count]
puts $report [format "%-28s %s" "Setup WNS (ns)" [lindex $setup_wns end]]
puts $report [format "%-28s %s" "Setup TNS (ns)" [lindex $setup_tns end]]
puts $report [format "%-28s %s" "Hold worst slack (ns)" [lindex $hold_worst end]]
puts $report [format "%-28s %s" "Hold TNS (ns)" [lindex $hold_tns end]]
puts $report [format "%-28s %s" "Stage time (s)" [expr {[clock seconds] - $stage_start}]]
close $report

write_db $result_dir/$design_name\_cts.odb
flow_finish cts
