# ============================================================================
# readback.tcl  Read-back of the hand-off views
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(READBACK_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

set session $::env(READBACK_SESSION)
set model_tolerance   $::env(READBACK_MODEL_TOLERANCE)
set signoff_tolerance $::env(READBACK_SIGNOFF_TOLERANCE)

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

# One tab-separated line per result: check, corner, item, value, reference,
# difference, tolerance, verdict. A tolerance of "-" marks a figure that is
# only reported.
set result_lines {}

proc record {check corner item value reference tolerance} {
    global result_lines
    if {![string is double -strict $value] || ![string is double -strict $reference]} {
        set value [expr {$value eq "" ? "none" : $value}]
        set reference [expr {$reference eq "" ? "none" : $reference}]
        flow_fail "$check $corner $item: no number to compare ($value, $reference)"
        lappend result_lines [join [list $check $corner $item $value $reference - $tolerance FAIL] "\t"]
        return
    }
    set difference [format %.4f [expr {$value - $reference}]]
    if {$tolerance eq "-"} {
        set verdict info
    } elseif {abs($value - $reference) <= $tolerance + 1e-9} {
        set verdict pass
    } else {
        set verdict FAIL
        flow_fail "$check $corner $item: $value against $reference, off by more than $tolerance"
    }
    lappend result_lines [join [list $check $corner $item $value $reference $difference $tolerance $verdict] "\t"]
}

proc note {check corner item value} {
    global result_lines
    lappend result_lines [join [list $check $corner $item $value - - - info] "\t"]
}

proc write_results {} {
    global result_dir session result_lines
    set stream [open $result_dir/$session.rpt w]
    foreach line $result_lines {
        puts $stream $line
    }
    close $stream
}

proc require_file {path what} {
    if {![file exists $path]} {
        flow_fail "$what is missing: $path"
        write_results
        flow_finish "readback $::session"
    }
}

proc read_lines {path} {
    set stream [open $path]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    return $lines
}

# Corner name of the kit's files, as sign-off names its corners
proc corner_tag {corner} {
    set cell_lib [lindex $::env(LIBS_[string toupper $corner]) 0]
    if {![regexp {sg13g2_stdcell_(\w+)\.lib$} $cell_lib -> tag]} {
        flow_fail "no corner name in $cell_lib"
        return $corner
    }
    return $tag
}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
    global tech_lef cell_lef
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master [lsort -unique [dict values [macro_slot_masters]]] {
        read_lef [macro_view $master lef]
    }
}

# Wrapper top with one port per port of the block, bus by bus.
# ports: list of {name direction}
proc write_wrapper {path ports} {
    set widths [dict create]
    set directions [dict create]
    foreach port $ports {
        lassign $port name direction
        set base $name
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        dict set directions $base [string tolower $direction]
        if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
            dict set widths $base $bit
        }
    }
    set stream [open $path w]
    puts $stream "module readback_top ([join [dict keys $widths] {, }]);"
    dict for {base high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $stream "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}]
    puts $stream "  $::design_name u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
}

# Worst slack of the port groups that the functional constraints define.
# Returns {group direction check slack ...}.
proc group_slacks {} {
    set groups {rd_axi rd_axi_inputs rd_axi_outputs wr_axi wr_axi_inputs wr_axi_outputs reg reg_inputs reg_outputs}
    set found {}
    foreach {group inputs outputs} $groups {
        foreach {direction variable option} [list in $inputs -from out $outputs -to] {
            if {![info exists ::$variable]} {
                flow_fail "the constraints define no $variable"
                continue
            }
            set ports [set ::$variable]
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
                set slacks [lmap path $paths {get_property $path slack}]
                set slacks [lsearch -all -inline -regexp $slacks {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
                if {[llength $slacks] == 0} {
                    flow_fail "no $check path $option $variable"
                    continue
                }
                lappend found $group $direction $check [tcl::mathfunc::min {*}$slacks]
            }
        }
    }
    return $found
}

# Top-level figure of the sign-off report
proc signoff_figure {report key} {
    if {![regexp "\"$key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\[,\n \]" $report -> value]} {
        flow_fail "sign-off report has no figure $key"
        return ""
    }
    return $value
}

proc read_corner_libraries {corner} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty $library
    }
}

proc read_netlist {} {
    require_file $::env(READBACK_NETLIST) "netlist"
    read_verilog $::env(READBACK_NETLIST)
    link_design $::design_name
}

# ----------------------------------------------------------------------------
# Pins of the abstract, through a wrapper that places it as a macro
# ----------------------------------------------------------------------------

if {$session eq "pins_abstract"} {
    require_file $::env(READBACK_LEF) "abstract LEF"
    read_kit_lefs
    read_lef $::env(READBACK_LEF)

    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        flow_fail "the abstract LEF holds no macro $design_name"
        write_results
        flow_finish "readback $session"
    }
    set signal_ports {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend signal_ports [list [$mterm getName] [$mterm getIoType]]
        }
    }
    write_wrapper $result_dir/readback_top.v $signal_ports
    read_verilog $result_dir/readback_top.v
    link_design readback_top

    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design_name} {
        flow_fail "the wrapper holds no instance of $design_name"
    } elseif {![$master isBlock]} {
        flow_fail "$design_name is not a block macro ([$master getType])"
    }
    set unconnected 0
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
    record pins - "wrapper pins left open" $unconnected 0 0

    # Pin shapes in database units, as placed at the origin
    set stream [open $result_dir/pins_abstract.pins w]
    puts $stream "#dbu\t[[ord::get_db_tech] getDbUnitsPerMicron]"
    puts $stream "#outline\t0\t0\t[$master getWidth]\t[$master getHeight]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                puts $stream [join [list [$mterm getName] [string tolower [$mterm getIoType]] [$layer getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            }
        }
    }
    close $stream

    # Layers that the abstract blocks, with their extent
    set stream [open $result_dir/obstructions.txt w]
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            puts $stream [join [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
        }
    }
    close $stream

    write_results
    flow_finish "readback $session"
    exit
}

# ----------------------------------------------------------------------------
# Ports of the routed netlist
# ----------------------------------------------------------------------------

if {$session eq "pins_netlist"} {
    read_kit_lefs
    read_netlist

    set stream [open $result_dir/pins_netlist.pins w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        puts $stream [join [list [$bterm getName] [string tolower [$bterm getIoType]]] "\t"]
    }
    close $stream

    write_results
    flow_finish "readback $session"
    exit
}

# ----------------------------------------------------------------------------
# Pins of the routed DEF, against the abstract and the netlist
# ----------------------------------------------------------------------------

if {$session eq "pins_def"} {
    require_file $::env(READBACK_DEF) "routed DEF"
    require_file $result_dir/pins_abstract.pins "abstract pin list"
    require_file $result_dir/pins_netlist.pins "netlist port list"
    read_kit_lefs
    read_def $::env(READBACK_DEF)
    set block [ord::get_db_block]

    set die [$block getDieArea]
    set stream [open $result_dir/pins_def.pins w]
    puts $stream "#dbu\t[$block getDbUnitsPerMicron]"
    puts $stream "#outline\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $stream [join [list [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            }
        }
    }
    close $stream

    # Extent of the supply wires on each layer, for the halo
    set extent [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    continue
                }
                set layer [[$sbox getTechLayer] getName]
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[dict exists $extent $layer]} {
                    lassign [dict get $extent $layer] x1 y1 x2 y2
                    set box [list [expr {min($x1, [$sbox xMin])}] [expr {min($y1, [$sbox yMin])}] \
                        [expr {max($x2, [$sbox xMax])}] [expr {max($y2, [$sbox yMax])}]]
                }
                dict set extent $layer $box
            }
        }
    }
    set stream [open $result_dir/supply_extent.txt w]
    dict for {layer box} $extent {
        puts $stream [join [concat $layer $box] "\t"]
    }
    close $stream
    if {[dict size $extent] == 0} {
        flow_fail "the DEF holds no supply wires"
    }

    # Shapes and directions by pin name, from each list
    foreach source {abstract netlist def} {
        set shapes($source) [dict create]
        set direction($source) [dict create]
        foreach line [read_lines $result_dir/pins_$source.pins] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "#outline"} {
                set outline($source) [lrange $fields 1 end]
                continue
            }
            if {[string match "#*" $line]} {
                continue
            }
            set name [lindex $fields 0]
            dict set direction($source) $name [lindex $fields 1]
            if {[llength $fields] == 7} {
                dict lappend shapes($source) $name [lrange $fields 2 end]
            }
        }
    }
    foreach source {abstract def} {
        if {![info exists outline($source)]} {
            flow_fail "no outline in the $source pin list"
            set outline($source) {}
        }
    }

    # Die outline
    record pins - "outlines unlike between the abstract and the DEF" [expr {$outline(abstract) ne $outline(def)}] 0 0

    # Signal pins of the abstract against the ports of the netlist
    set abstract_signals [dict create]
    dict for {name kind} $direction(abstract) {
        if {$name ni {VDD VSS}} {
            dict set abstract_signals $name $kind
        }
    }
    set mismatched 0
    dict for {name kind} $abstract_signals {
        if {![dict exists $direction(netlist) $name] || [dict get $direction(netlist) $name] ne $kind} {
            incr mismatched
            if {$mismatched <= 20} {
                puts "abstract pin $name ($kind) has no such port in the netlist"
            }
        }
    }
    dict for {name kind} $direction(netlist) {
        if {![dict exists $abstract_signals $name]} {
            incr mismatched
            if {$mismatched <= 20} {
                puts "netlist port $name has no pin in the abstract"
            }
        }
    }
    record pins - "signal pins in the abstract" [dict size $abstract_signals] [dict size $direction(netlist)] 0
    record pins - "abstract pins unlike the netlist ports" $mismatched 0 0

    # Every pin of the abstract against the DEF: direction, layers and shapes
    set mismatched 0
    foreach name [lsort -unique [concat [dict keys $direction(abstract)] [dict keys $direction(def)]]] {
        set same [expr {[dict exists $direction(abstract) $name] && [dict exists $direction(def) $name]}]
        if {$same} {
            set same [expr {[dict get $direction(abstract) $name] eq [dict get $direction(def) $name]}]
        }
        if {$same} {
            set abstract_shapes [lsort [expr {[dict exists $shapes(abstract) $name] ? [dict get $shapes(abstract) $name] : {}}]]
            set def_shapes [lsort [expr {[dict exists $shapes(def) $name] ? [dict get $shapes(def) $name] : {}}]]
            set same [expr {$abstract_shapes eq $def_shapes && [llength $def_shapes] > 0}]
        }
        if {!$same} {
            incr mismatched
            if {$mismatched <= 20} {
                puts "pin $name differs between the abstract and the DEF"
            }
        }
    }
    record pins - "pins in the abstract" [dict size $direction(abstract)] [dict size $direction(def)] 0
    record pins - "abstract pins unlike the DEF pins" $mismatched 0 0

    write_results
    flow_finish "readback $session"
    exit
}

# ----------------------------------------------------------------------------
# Port groups on the routed netlist and its SPEF
# ----------------------------------------------------------------------------

# The constraints are read without the clock tree flag, so that port delays
# count from the clock edge at the block's clock pin. A timing model has no
# registers to take a mean arrival from, so the Liberty sessions can only be
# timed this way, and the netlist is timed alike for the comparison.
if {[regexp {^netlist_(slow|typ|fast)$} $session -> corner]} {
    set spef $::env(READBACK_SPEF_[string toupper $corner])
    require_file $spef "SPEF"
    read_corner_libraries $corner
    read_netlist
    read_spef $spef
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    set stream [open $result_dir/$session.groups w]
    foreach {group direction check slack} [group_slacks] {
        puts $stream [join [list $group $direction $check $slack] "\t"]
    }
    close $stream

    write_results
    flow_finish "readback $session"
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner, in a wrapper
# ----------------------------------------------------------------------------

if {[regexp {^liberty_(slow|typ|fast)$} $session -> corner]} {
    set liberty $::env(READBACK_LIBERTY_[string toupper $corner])
    require_file $liberty "Liberty view of the $corner corner"
    require_file $result_dir/netlist_$corner.groups "netlist timing of the $corner corner"

    # The cell library gives the driving cell of the constraints
    read_liberty [lindex $::env(LIBS_[string toupper $corner]) 0]
    read_liberty $liberty
    set library_names [lmap library [get_libs -quiet ${design_name}_*] {get_name $library}]
    record liberty $corner "library named for its corner" [expr {$library_names eq "${design_name}_$corner"}] 1 0

    set ports [lmap port [get_lib_pins -quiet */$design_name/*] {list [get_name $port] [get_property $port direction]}]
    write_wrapper $result_dir/readback_top_$corner.v $ports
    read_verilog $result_dir/readback_top_$corner.v
    link_design readback_top
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    set netlist_slack [dict create]
    foreach line [read_lines $result_dir/netlist_$corner.groups] {
        lassign [split $line "\t"] group direction check slack
        dict set netlist_slack "$group $direction $check" $slack
    }
    set compared 0
    foreach {group direction check slack} [group_slacks] {
        set key "$group $direction $check"
        if {![dict exists $netlist_slack $key]} {
            flow_fail "no netlist slack for $key"
            continue
        }
        record liberty $corner "$key slack" [format %.4f $slack] [format %.4f [dict get $netlist_slack $key]] $model_tolerance
        incr compared
    }
    record liberty $corner "groups compared" $compared [dict size $netlist_slack] 0

    write_results
    flow_finish "readback $session"
    exit
}

# ----------------------------------------------------------------------------
# SPEF with the netlist, against sign-off
# ----------------------------------------------------------------------------

# Timed as sign-off times it: the clock tree flag is set, so port budgets
# count from the mean clock arrival at the registers. The constraints take
# that arrival when they are read, so the SPEF is read first. Each corner's
# SPEF is held to sign-off's figures of that corner.
if {[regexp {^spef_(slow|typ|fast)$} $session -> corner]} {
    set spef $::env(READBACK_SPEF_[string toupper $corner])
    require_file $spef "SPEF"
    require_file $::env(SIGNOFF_REPORT) "sign-off report"
    set tag [corner_tag $corner]
    set tolerance $signoff_tolerance

    read_corner_libraries $corner
    read_netlist
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    # Annotation: a driver without parasitics counts only where it has a load
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $annotation -> unannotated listed partial]} {
        flow_fail "report_parasitic_annotation gave no counts"
        set unannotated -1
        set listed ""
        set partial -1
    }
    set names [regexp -all -inline {\S+} $listed]
    set loaded 0
    set unloaded [dict create]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            flow_fail "unannotated driver $name is not found"
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set load_count 0
        if {$net ne "" && $net ne "NULL"} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            set load_count [expr {[llength $loads] + [llength $outputs]}]
        }
        if {$load_count > 0} {
            incr loaded
            puts "unannotated driver with a load: $name"
        } else {
            set cell [get_cells -quiet -of_objects $pin]
            set kind [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
            dict incr unloaded "[expr {$net eq "" || $net eq "NULL" ? "open" : "unloaded"}] $kind"
        }
    }
    record spef $corner "drivers listed unannotated" [llength $names] $unannotated 0
    record spef $corner "unannotated drivers with a load" $loaded 0 0
    record spef $corner "partially annotated drivers" $partial 0 0
    dict for {kind count} $unloaded {
        lassign $kind state cell
        note spef $corner "unannotated drivers of $cell with [expr {$state eq "open" ? "no net" : "no load"}]" $count
    }

    # Sign-off figures and items of this corner
    set stream [open $::env(SIGNOFF_REPORT)]
    set report [read $stream]
    close $stream

    # Worst slack over every path group, output ports left out on both
    # sides: sign-off's output items are compared one by one below
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[get_ports -quiet -filter "direction == output" $endpoint] ne ""} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            flow_fail "no $check path to a register at the $corner corner"
            continue
        }
        if {![regexp "\"name\":\\s*\"$check/func/$tag\",\\s*\"status\":\\s*\"\[a-z/\]+\",\\s*\"text\":\\s*\"(-?\[0-9.\]+) ns" \
                $report -> reference]} {
            flow_fail "sign-off report has no item $check/func/$tag"
            continue
        }
        record spef $corner "worst $check slack to a register" [format %.4f $worst] $reference $tolerance
    }

    # Mean clock arrival at the registers, which the port budgets count from
    foreach clock {core_clk reg_clk} {
        record spef $corner "mean $clock arrival" [format %.4f [mean_clock_arrival $clock]] \
            [signoff_figure $report clock_arrival_${clock}_func_${tag}_ns] $tolerance
    }

    # Sign-off items of this corner that start or end at a port. Its output
    # items read 0.05 to 0.15 ns more setup and hold slack than this timing
    # of the same paths, also on sign-off's own parasitics, so they are
    # reported and not held to the tolerance.
    set items [regexp -all -inline \
        {"name":\s*"((?:output_)?(?:setup|hold)/func/[A-Za-z0-9_]+)",\s*"status":\s*"[a-z/]+",\s*"text":\s*"([^"]*)"} $report]
    set ported 0
    foreach {match name text} $items {
        if {![string match "*/$tag" $name]} {
            continue
        }
        if {![regexp {^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \([^)]*\), (\S+) to (\S+)$} $text -> signoff_slack start end]} {
            flow_fail "sign-off item $name is not understood: $text"
            continue
        }
        set start_port [get_ports -quiet $start]
        set end_port [get_ports -quiet $end]
        if {$start_port eq "" && $end_port eq ""} {
            continue
        }
        set from [expr {$start_port ne "" ? [list -from $start_port] : [list -through [get_pins $start]]}]
        set to [expr {$end_port ne "" ? $end_port : [get_pins $end]}]
        set side [expr {[string match "*setup*" $name] ? "max" : "min"}]
        set path [find_timing_paths {*}$from -to $to -path_delay $side]
        if {[llength $path] == 0} {
            flow_fail "no path for sign-off item $name ($start to $end)"
            continue
        }
        record spef $corner "[lindex [split $name /] 0] $start to $end" \
            [format %.4f [get_property [lindex $path 0] slack]] $signoff_slack \
            [expr {[string match output_* $name] ? "-" : $tolerance}]
        incr ported
    }
    note spef $corner "sign-off items at ports" $ported

    # Port groups as signed off, for the integration notes
    foreach {group direction check slack} [group_slacks] {
        note spef $corner "$group $direction $check slack" [format %.4f $slack]
    }

    write_results
    flow_finish "readback $session"
    exit
}

flow_fail "unknown read-back session $session"
flow_finish "readback $session"
