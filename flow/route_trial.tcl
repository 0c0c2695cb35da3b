# ============================================================================
# route_trial.tcl  Trial global route of the placed design
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set result_dir $::env(PLACE_DIR)
set_thread_count $::env(THREADS)
read_db $result_dir/$design_name\_placed.odb

# Metal1 holds the rails, and the lower layers give room to pin access
set_routing_layers -signal Metal2-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $result_dir/congestion.rpt -allow_congestion -verbose
