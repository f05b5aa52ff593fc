source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENDPOINT_STAGE).odb $::env(ENDPOINT_STAGE).sdc

# placement wires at every stage, so that stages compare alike
estimate_parasitics -placement

# every setup path end within the limit, one line each
report_checks -path_delay max -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 \
  -slack_max $::env(ENDPOINT_SLACK) -format end > $::env(ENDPOINT_REPORT).end
report_checks -path_delay max -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 \
  -slack_max $::env(ENDPOINT_SLACK) -fields {input} -format summary > $::env(ENDPOINT_REPORT).summary
puts "endpoints: written $::env(ENDPOINT_REPORT)"
