# no limit asks for crosstalk buffers, and at this size they crowd the routes;
# the setting is kept in the database for every later stage
set_signoff_parts -noise_cures 0

# Setup repair that cannot reach its margin on some ends still closes the ends within reach; the top asks
# for it (ROUTER_TOP_VARS in tools.mk), and the partition's flow stays as it was
if {[info exists ::env(ROUTER_CLOSE_REACHABLE)] && $::env(ROUTER_CLOSE_REACHABLE)} {
  set_opt_config -close_reachable 1
}
