# =============================================================================
# congestion.tcl  Trial global route of a placed stage
# =============================================================================

# Arguments come from the environment: CONGESTION_DB, CONGESTION_OUT.
read_db $::env(CONGESTION_DB)
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $::env(CONGESTION_OUT)
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(CONGESTION_OUT)/congestion.rpt
