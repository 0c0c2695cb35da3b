# ============================================================================
# eco.tcl  Late pin revision on the signed-off routed database
# ============================================================================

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

set ::clock_tree_built 1
read_sdc $::env(SDC_ECO_FUNC)
set_propagated_clock [all_clocks]
apply_wire_rc {slow fast}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

set flow_stage eco
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment $signal_layers 0.3

remove_fillers

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Master, origin and orientation of every instance, for the count of
# disturbed instances at the end
proc instance_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getOrigin] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

set start_states [instance_states $block]

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------

# The clock tree, its gates and the macros stay as signed off. Clock nets
# are those that reach a register's or macro's clock pin, traced back
# through buffers and gates to the ports.
set clock_insts {}
set clock_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend clock_insts $inst
        continue
    }
    if {[string match clkbuf_* [$inst getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
        lappend clock_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend clock_nets $net
            }
        }
    }
}
foreach inst $clock_insts {
    set_dont_touch [get_cells [plain_name $inst]]
}
foreach net [lsort -unique $clock_nets] {
    set_dont_touch [get_nets [string map {\\ ""} [$net getName]]]
}
puts "frozen: [llength $clock_insts] clock tree cells and macros, [llength [lsort -unique $clock_nets]] nets"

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
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_width [expr {[$core_box dx] / double($dbu)}]
set die_uy [expr {[$die_box yMax] / double($dbu)}]
set pin_scale [expr {$core_width / $pin_reference_width}]
lassign $eco_write_span span_from span_to
set write_from [expr {$core_lx + $span_from * $pin_scale}]
set write_to [expr {$core_lx + $span_to * $pin_scale}]
set write_step [expr {($write_to - $write_from) / ([llength $write_ports] - 1)}]

global_route -start_incremental

# The cell on each port's net moves with the pin, so that the longer wire
# runs inside the block behind a buffer rather than on the port itself
set touched_nets {}
set moved_cells {}
set index 0
foreach name $write_ports {
    set x [expr {round(($write_from + $index * $write_step) / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_uy] -force_to_die_boundary
    incr index

    set net [[$block findBTerm $name] getNet]
    lappend touched_nets $net
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] isSequential] || [$inst getName] in $moved_cells} {
        continue
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {[$core_box yMax] - $row_height}]
    $inst setPlacementStatus PLACED
    lappend moved_cells [$inst getName]
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend touched_nets $other
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
puts "moved [llength $write_ports] write pins, [llength $moved_cells] port cells, [llength $touched_nets] nets touched"

# The low-density blockage over the north band's west corner kept this room
# for the ECO, and the legalizer treats it as full, so it goes first
set freed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $eco_density && ![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
if {$freed != 1} {
    flow_fail "found $freed blockages of $eco_density% for the ECO's room, expected 1"
}

# Only the moved cells are legalized; every other cell keeps its site
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[catch {global_route -end_incremental} message]} {
    flow_fail "global route of the moved pins: $message"
    flow_finish eco
}
detailed_route -output_drc $result_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------

# The router's hooks give the repair on extracted wires. Its setup moves are
# sizes and buffers only, so that no logic is rebuilt, no register is copied
# and the clock tree is left alone.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
restore_cut_resistances $tech_lef
if {[info procs eco_repair_extracted] eq ""} {
    flow_fail "the router's hooks define no eco_repair_extracted"
    flow_finish eco
}
eco_repair_extracted $eco_setup_margin $eco_hold_margin $eco_repair_rounds $extract_args

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

if {[catch {check_placement -report_file_name $result_dir/placement.rpt} message]} {
    flow_fail "placement: $message"
}
check_supply_pins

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

# ----------------------------------------------------------------------------
# Disturbed instances
# ----------------------------------------------------------------------------

set end_states [instance_states $block]
set added {}
set removed {}
set resized {}
set moved {}
set new_registers {}
dict for {name state} $end_states {
    lassign $state master x y orient
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $start_states $name]} {
        lappend added $name
        if {[[[ord::get_db] findMaster $master] isSequential]} {
            lappend new_registers $name
        }
        continue
    }
    lassign [dict get $start_states $name] start_master start_x start_y start_orient
    if {$master ne $start_master} {
        lappend resized $name
    }
    if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
        lappend moved $name
    }
}
dict for {name state} $start_states {
    if {![string match FILLER_* $name] && ![dict exists $end_states $name]} {
        lappend removed $name
    }
}
set disturbed [llength [lsort -unique [concat $added $resized $moved]]]

foreach inst $clock_insts {
    set name [$inst getName]
    if {$name in $resized || $name in $moved || $name in $removed} {
        flow_fail "frozen cell $name was changed"
    }
}
if {[llength $new_registers] > 0} {
    flow_fail "the ECO added registers: [lrange $new_registers 0 9]"
}
if {$disturbed > $eco_instance_limit} {
    flow_fail "$disturbed instances disturbed, more than $eco_instance_limit"
}

set stream [open $result_dir/disturbed.txt w]
puts $stream "# Instances disturbed by the ECO of $eco_design_name: $disturbed"
puts $stream [format "# added %d, removed %d, resized %d, moved %d" \
                  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $stream "$kind $name"
    }
}
close $stream

# ----------------------------------------------------------------------------
# ECO design
# ----------------------------------------------------------------------------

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

set report [open $result_dir/eco.rpt w]
puts $report [format "%-28s %s" "Write pins moved" [llength $write_ports]]
puts $report [format "%-28s %s" "Instances added" [llength $added]]
puts $report [format "%-28s %s" "Instances removed" [llength $removed]]
puts $report [format "%-28s %s" "Instances resized" [llength $resized]]
puts $report [format "%-28s %s" "Instances moved" [llength $moved]]
puts $report [format "%-28s %s" "Instances disturbed" $disturbed]
puts $report [format "%-28s %s" "Registers added" [llength $new_registers]]
puts $report [format "%-28s %s" "DRC violations" $drc_count]
puts $report [format "%-28s %s" "Antenna violations" $antenna_count]
puts $report [format "%-28s %s" "Setup WNS (ns)" [lindex $final_wns end]]
puts $report [format "%-28s %s" "Setup TNS (ns)" [lindex $final_tns end]]
puts $report [format "%-28s %s" "Hold worst slack (ns)" [lindex $final_hold end]]
puts $report [format "%-28s %s" "Stage time (s)" [expr {[clock seconds] - $stage_start}]]
close $report

flow_finish eco
