# the route of revision B's change: the nets routed anew keep to the allowed layers by the router's
# per-net setting, and the detailed route runs without timing, so that it keeps to the guides' layers
set_net_routing -layers $::env(REVISION_B_LAYERS) $anew
global_route
detailed_route -output_drc $revision_drc -no_timing -verbose 1
