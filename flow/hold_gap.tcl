# ============================================================================
# hold_gap.tcl  Hold slack on global routes against sign-off's, per endpoint
# ============================================================================
#
# Reads a routed database, routes it globally again with the route stage's
# settings and writes every hold endpoint's slack on the global-route
# estimate, in several variants of the estimate, and on a given SPEF. Each
# row also gives the data arrival and the capture clock latency, so that a
# gap can be split into its data and capture clock parts. scripts/hold_gap.py groups the rows by
# class against sign-off's own slacks.
#
# GAP_CORNERS "slow fast" loads both corners, as the route stage does;
# "fast" loads the fast corner alone, as sign-off does.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(GAP_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

set corners $::env(GAP_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(GAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Rows of one variant
# ----------------------------------------------------------------------------

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

set rows [open $result_dir/hold_gap_[join $corners _].tsv w]
puts $rows "variant\tendpoint\trole\tslack\tarrival\trequired\tcapture_latency"

# The constraints take the mean clock arrival when they are read, so they
# are read again once the parasitics change, as sign-off reads them
proc write_rows {variant} {
    global rows
    set ::clock_tree_built 1
    read_sdc $::env(GAP_SDC)
    set_propagated_clock [all_clocks]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [string map {\\ ""} [get_full_name [get_property $path_end endpoint]]]
        puts $rows [join [list $variant $endpoint [$path_end check_role] [ns [$path_end slack]] \
                              [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]] \
                              [ns [$path_end target_clk_delay]]] \t]
        incr count
    }
    puts "$variant: $count hold endpoints"
    if {$count == 0} {
        flow_fail "$variant: no hold endpoint was timed"
    }
}

# Cut resistances of the technology LEF, in the estimate's units (kilohm)
proc lef_cut_resistances {tech_lef} {
    set cuts [dict create]
    set layer ""
    set cut 0
    set stream [open $tech_lef]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer [expr {$ohms / 1000.0}]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $stream
    if {[dict size $cuts] == 0} {
        flow_fail "no cut resistance found in $tech_lef"
    }
    return $cuts
}

# ----------------------------------------------------------------------------
# Global route as in the route stage
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment $signal_layers 0.3
if {[catch {global_route} message]} {
    flow_fail "global route: $message"
    flow_finish "hold gap"
}

# The platform's settings, which the route stage read up to release 1.0
estimate_parasitics -global_routing
write_rows platform

# The technology LEF's cut resistances in place of the platform's tenth
if {[lsearch $::env(GAP_VARIANTS) cuts] >= 0} {
    dict for {layer kohms} [lef_cut_resistances $tech_lef] {
        if {$layer ne "Cont"} {
            set_layer_rc -via $layer -resistance $kohms
        }
    }
    estimate_parasitics -global_routing
    write_rows platform_cuts
}

# and sign-off's wire capacitance at the fast corner, 0.88 of nominal
if {[lsearch $::env(GAP_VARIANTS) cap] >= 0} {
    set stream [open $platform_dir/setRC.tcl]
    set scaled 0
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                 $line -> layer ohms farads]} {
            set_layer_rc -layer $layer -corner fast -resistance $ohms -capacitance [expr {0.88 * $farads}]
            incr scaled
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                       $line -> kind ohms farads]} {
            set_wire_rc $kind -corner fast -resistance $ohms -capacitance [expr {0.88 * $farads}]
            incr scaled
        }
    }
    close $stream
    if {$scaled < 7} {
        flow_fail "only $scaled wire settings read from setRC.tcl"
    }
    estimate_parasitics -global_routing
    write_rows platform_cuts_cap
}

# The flow's own wire settings, fitted to sign-off's extraction
if {[lsearch $::env(GAP_VARIANTS) fitted] >= 0} {
    apply_wire_rc $corners
    estimate_parasitics -global_routing
    write_rows fitted
}

# ----------------------------------------------------------------------------
# A given SPEF, such as sign-off's fast corner
# ----------------------------------------------------------------------------

if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
    read_spef -corner fast $::env(GAP_SPEF)
    write_rows spef
}

close $rows
flow_finish "hold gap"
