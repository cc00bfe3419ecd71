# Congestion after placement

# Route globally on the placed design, without repair, to see where the wires crowd
read_db $::env(RWF_IN)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(RWF_REPORTS)/place_congestion.rpt -verbose
