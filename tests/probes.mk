# bench runs with monitors that look inside the design, which the sign-off bench may not do
PROBE_BUILD := $(BUILD)/probes
PROBE_RTL = tb/models/ICGx1_ASAP7_75t_R.v $(NETLIST_MEMORIES) $(NETLIST_RTL) tb/eq_top_tb.sv
PROBE_PERIOD := +period_ns=1.25

.PHONY: probes probe-tap-power-up

probes: probe-tap-power-up

# the TAP never reset, with its MBIST select and start at 1: frames exact, memories in mission mode
probe-tap-power-up:
	@mkdir -p $(PROBE_BUILD)
	@printf '%s\n' $(PROBE_RTL) tb/eq_tap_power_up.sv > $(PROBE_BUILD)/tap_power_up.f
	$(call netlist_simulation,eq_top_tb --top eq_tap_power_up,$(PROBE_BUILD)/tap_power_up.f,+test=workload $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/tap_power_up.log 2>&1; status=$$?; \
	  grep -E '^(TAP power-up|ERROR|BENCH)' $(PROBE_BUILD)/tap_power_up.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(PROBE_BUILD)/tap_power_up.log && \
	  grep -q '^TAP power-up: [1-9][0-9]* cycles checked' $(PROBE_BUILD)/tap_power_up.log
