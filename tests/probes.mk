# bench runs with monitors that look inside the design, which the sign-off bench may not do
PROBE_BUILD := $(BUILD)/probes
PROBE_RTL = tb/models/ICGx1_ASAP7_75t_R.v $(NETLIST_MEMORIES) $(NETLIST_RTL) tb/eq_top_tb.sv tb/eq_stream_checker.sv
PROBE_PERIOD := +period_ns=1.0

.PHONY: probes probe-pivot probe-tap-power-up probe-gram-writes probe-lists probe-memory-gates probe-memory-gates-cut \
  mutant-proofs bench-rtl bench-rtl-runs probe-port-trace probe-port-timing probe-port-timing-delayed \
  bench-lists-release-1.6

probes: probe-pivot probe-tap-power-up probe-gram-writes probe-lists probe-memory-gates probe-memory-gates-cut

# pivot to pivot in every partition's Cholesky engine, within 16 cycles, the length of each
# solve step, and lane 0 free of Gram operations and operands for every tap request
probe-pivot:
	@mkdir -p $(PROBE_BUILD)
	@printf '%s\n' $(PROBE_RTL) tb/eq_pivot_monitor.sv tb/eq_step_monitor.sv tb/eq_tap_slot_monitor.sv > $(PROBE_BUILD)/pivot.f
	$(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/pivot.f,+test=workload $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/pivot.log 2>&1; status=$$?; \
	  grep -E '^(PIVOT|STEPS|TAP SLOTS|ERROR|BENCH)' $(PROBE_BUILD)/pivot.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(PROBE_BUILD)/pivot.log && \
	  test $$(grep -c '^PIVOT .*u_partition[0-3]\.u_cholesky' $(PROBE_BUILD)/pivot.log) -eq 4 && \
	  test $$(grep -c '^STEPS .*u_partition[0-3]\.' $(PROBE_BUILD)/pivot.log) -eq 4 && \
	  test $$(grep -c '^TAP SLOTS .*u_partition[0-3]\..* [1-9][0-9]* requests on lane 0, 0 with' $(PROBE_BUILD)/pivot.log) -eq 4

# the TAP never reset, with its MBIST select and start at 1: frames exact, memories in mission mode. The
# stream-port checker cannot know SELECT from the ports while the TAP is never reset, so it would judge
# nothing and fail for it; an empty module stands in its place here
probe-tap-power-up:
	@mkdir -p $(PROBE_BUILD)
	@printf '%s\n' $(filter-out tb/eq_stream_checker.sv,$(PROBE_RTL)) tests/stream_checker_absent.sv tb/eq_tap_power_up.sv \
	  > $(PROBE_BUILD)/tap_power_up.f
	$(call netlist_simulation,eq_top_tb --top eq_tap_power_up,$(PROBE_BUILD)/tap_power_up.f,+test=workload $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/tap_power_up.log 2>&1; status=$$?; \
	  grep -E '^(TAP power-up|ERROR|BENCH)' $(PROBE_BUILD)/tap_power_up.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(PROBE_BUILD)/tap_power_up.log && \
	  grep -q '^TAP power-up: [1-9][0-9]* cycles checked' $(PROBE_BUILD)/tap_power_up.log

# the write-backs before a row is complete, over every run of the bench: no band entry may pass
# 16 bits, and some matched-filter sum must, at the band scale, so that the flag of the last
# write-back alone is tested
probe-gram-writes:
	@mkdir -p $(PROBE_BUILD)/gram
	@printf '%s\n' $(PROBE_RTL) tb/eq_gram_write_monitor.sv > $(PROBE_BUILD)/gram/files.f
	@failed=0; run=0; \
	while read -r line; do \
	  run=$$((run + 1)); \
	  $(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/gram/files.f,$$line $(PROBE_PERIOD)) \
	    > $(PROBE_BUILD)/gram/run$$run.log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $(PROBE_BUILD)/gram/run$$run.log || failed=1; \
	  test $$(grep -c '^GRAM .* 0 beyond 16 bits' $(PROBE_BUILD)/gram/run$$run.log) -eq 4 || failed=1; \
	  echo "$$line: $$(grep -c '^GRAM .* 0 beyond 16 bits' $(PROBE_BUILD)/gram/run$$run.log) of 4 partitions within 16 bits," \
	    "z sums beyond 16 bits in $$(grep -c '^FILTER .* [1-9][0-9]* beyond 16 bits' $(PROBE_BUILD)/gram/run$$run.log)"; \
	done < tb/runs.txt; \
	grep -h '^GRAM' $(PROBE_BUILD)/gram/run*.log | sed 's/.*largest \([0-9]*\).*/\1/' | sort -n | tail -1 | \
	  xargs printf 'largest band write-back before the last: %s of 32767\n'; \
	largest=$$(grep -h '^FILTER' $(PROBE_BUILD)/gram/run*.log | sed 's/.*largest \([0-9]*\).*/\1/' | sort -n | tail -1); \
	echo "largest z sum before the last delay, at the band scale: $$largest of 32767"; \
	test "$${largest:-0}" -gt 32767 || failed=1; \
	test $$failed -eq 0

# the setup and the taps read the list bound at the subblock's first sample, over every run, and how
# long the staging list and both banks' lists are needed at once
probe-lists:
	@mkdir -p $(PROBE_BUILD)/lists
	@printf '%s\n' $(PROBE_RTL) tb/eq_list_monitor.sv > $(PROBE_BUILD)/lists/files.f
	@failed=0; run=0; \
	while read -r line; do \
	  run=$$((run + 1)); \
	  $(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/lists/files.f,$$line $(PROBE_PERIOD)) \
	    > $(PROBE_BUILD)/lists/run$$run.log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $(PROBE_BUILD)/lists/run$$run.log || failed=1; \
	  test $$(grep -c '^LISTS .*: [1-9][0-9]* lists bound, [1-9][0-9]* cycles .* 0 reads unlike' $(PROBE_BUILD)/lists/run$$run.log) -eq 4 || failed=1; \
	  echo "$$line: bound $$(grep -h '^LISTS ' $(PROBE_BUILD)/lists/run$$run.log | sed 's/.*: \([0-9]*\) lists bound.*/\1/' | paste -sd ' ')," \
	    "unlike $$(grep -h '^LISTS ' $(PROBE_BUILD)/lists/run$$run.log | sed 's/.* \([0-9]*\) reads unlike.*/\1/' | paste -sd ' ')," \
	    "three needed $$(grep -h '^OVERLAP ' $(PROBE_BUILD)/lists/run$$run.log | sed 's/.* needed for \([0-9]*\) cycles.*longest \([0-9]*\)/\1 (\2)/' | paste -sd ' ')"; \
	done < tb/runs.txt; \
	test $$failed -eq 0

# survivors of the mutant draws shown equivalent to the design, and the proved parts of the one argued
# every memory's ce_in against its gated clock, over every run of the bench: no clk edge with ce_in
# high may be stopped by the memory's clock gate
MEMORY_COUNT := 20

probe-memory-gates:
	@mkdir -p $(PROBE_BUILD)/gates
	@printf '%s\n' $(PROBE_RTL) tb/eq_memory_gate_monitor.sv > $(PROBE_BUILD)/gates/files.f
	@failed=0; run=0; \
	while read -r line; do \
	  run=$$((run + 1)); \
	  $(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/gates/files.f,$$line $(PROBE_PERIOD)) \
	    > $(PROBE_BUILD)/gates/run$$run.log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $(PROBE_BUILD)/gates/run$$run.log || failed=1; \
	  checked=$$(grep -c '^MEMORY GATE .* 0 stopped with ce_in high' $(PROBE_BUILD)/gates/run$$run.log); \
	  test $$checked -eq $(MEMORY_COUNT) || failed=1; \
	  echo "$$line: $$checked of $(MEMORY_COUNT) memories never stopped with ce_in high"; \
	done < tb/runs.txt; \
	grep -h '^MEMORY GATE' $(PROBE_BUILD)/gates/run1.log; \
	test $$failed -eq 0

# the same check on a copy whose first reorder memory loses its gate's enable on its 100th access:
# the probe must report that memory alone
probe-memory-gates-cut:
	@rm -rf $(PROBE_BUILD)/gates_cut && mkdir -p $(PROBE_BUILD)/gates_cut
	@cp -r rtl $(PROBE_BUILD)/gates_cut/rtl
	@cd $(PROBE_BUILD)/gates_cut && patch -s -p0 < $(abspath tests/memory_gate_cut.patch)
	@printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.v $(NETLIST_MEMORIES) $(patsubst rtl/%,$(PROBE_BUILD)/gates_cut/rtl/%,$(NETLIST_RTL)) \
	  tb/eq_top_tb.sv tb/eq_stream_checker.sv tb/eq_memory_gate_monitor.sv > $(PROBE_BUILD)/gates_cut/files.f
	@$(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/gates_cut/files.f,+test=workload $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/gates_cut/run.log 2>&1; \
	  grep -E '^MEMORY GATE .* [1-9][0-9]* stopped|ce_in high on a clk edge' $(PROBE_BUILD)/gates_cut/run.log | head -3; \
	  test $$(grep -c '^MEMORY GATE .* [1-9][0-9]* stopped with ce_in high' $(PROBE_BUILD)/gates_cut/run.log) -eq 1 && \
	  grep -q '^MEMORY GATE .*u_reorder.g_write\[0\].u_sram.u_gate_monitor: .* 1 stopped with ce_in high' $(PROBE_BUILD)/gates_cut/run.log && \
	  echo "probe-memory-gates-cut: the cut gate is reported, and no other"

mutant-proofs:
	$(PYTHON) tests/proofs/prove.py --out $(BUILD)/proofs

# one run of the bench in the simulator, on this RTL or on another release's folder of it, with the
# bench's own files from design.json; it fails on the stream checker's errors and on a missing summary
BENCH_RTL_DIR ?= rtl
BENCH_RUN ?= +test=workload
BENCH_FILES = $(shell $(NETLIST_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(call bench_files,FOLDER,RTL_FOLDER) and $(call bench_run,FOLDER,RTL_FOLDER,PLUSARGS)
bench_files = mkdir -p $(1) && printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.v $(NETLIST_MEMORIES) \
  $(patsubst rtl/%,$(2)/%,$(NETLIST_RTL)) $(BENCH_FILES) > $(1)/files.f

define bench_run
$(call bench_files,$(1),$(2)) && \
{ $(call netlist_simulation,eq_top_tb,$(1)/files.f,$(3) $(PROBE_PERIOD)) > $(1)/run.log 2>&1; echo $$? > $(1)/status; }
endef

bench_passed = { test "$$(cat $(1)/status)" -eq 0 && grep -q '^BENCH PASS' $(1)/run.log && \
  grep -q '^STREAM CHECK: ' $(1)/run.log && ! grep -q '^ERROR: .*stream check' $(1)/run.log; }

bench-rtl:
	@$(call bench_run,$(PROBE_BUILD)/bench,$(BENCH_RTL_DIR),$(BENCH_RUN))
	@grep -v '^frame [0-9]* last symbol' $(PROBE_BUILD)/bench/run.log; \
	  $(call bench_passed,$(PROBE_BUILD)/bench)

# every run of tb/runs.txt in turn, with the stream checker's summary of each
bench-rtl-runs:
	@failed=0; run=0; \
	while read -r line; do \
	  run=$$((run + 1)); \
	  $(call bench_run,$(PROBE_BUILD)/bench_runs/run$$run,$(BENCH_RTL_DIR),$$line); \
	  if $(call bench_passed,$(PROBE_BUILD)/bench_runs/run$$run); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$$line: $$verdict"; \
	  grep -h -E '^(STREAM CHECK|ERROR|BENCH)' $(PROBE_BUILD)/bench_runs/run$$run/run.log | head -8 | sed 's/^/  /'; \
	done < tb/runs.txt; \
	test $$failed -eq 0

# the lists run on release 1.6's RTL, which holds sample 0 of a list that lost its tlast until rst_n:
# the eight list cases pass there, and the bench's first error must be that sample's
LISTS_RELEASE ?= fa072a0
LISTS_RELEASE_BUILD := $(PROBE_BUILD)/bench-lists-release-1.6

bench-lists-release-1.6:
	@rm -rf $(LISTS_RELEASE_BUILD) && mkdir -p $(LISTS_RELEASE_BUILD)/root
	@git archive $(LISTS_RELEASE) rtl design.json | tar -x -C $(LISTS_RELEASE_BUILD)/root
	@$(NETLIST_PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["files"] != json.load(open("design.json"))["files"])' \
	  $(LISTS_RELEASE_BUILD)/root/design.json || { echo "$@: $(LISTS_RELEASE) lists other RTL files"; exit 1; }
	@$(call bench_run,$(LISTS_RELEASE_BUILD),$(LISTS_RELEASE_BUILD)/root/rtl,+test=lists)
	@grep -m1 '^ERROR: .*stream check' $(LISTS_RELEASE_BUILD)/run.log | cut -c1-240; \
	  grep -E '^(sample 0 of frame 1|ERROR at|BENCH|STREAM CHECK)' $(LISTS_RELEASE_BUILD)/run.log | cut -c1-240
	@! $(call bench_passed,$(LISTS_RELEASE_BUILD))
	@grep -m1 '^ERROR at ' $(LISTS_RELEASE_BUILD)/run.log | grep -q ': sample 0 of frame 1 not accepted in [0-9]* cycles offered'
	@echo "$@: the lists run fails on $(LISTS_RELEASE), with sample 0 of frame 1 held"

# every transfer and every change of tready and of the symbol tvalid at the stream ports, over every
# run of the bench, on the RTL of a folder that holds rtl/ and design.json
PORT_TRACE_ROOT ?= .
PORT_TRACE_NAME ?= working
PORT_BUILD := $(PROBE_BUILD)/ports
PORT_TRACE_BUILD = $(PORT_BUILD)/$(PORT_TRACE_NAME)

# every run, with the lists run's stopped list left out, since the releases compared here hold its
# sample 0 until rst_n
PORT_RUNS := $(PORT_BUILD)/runs.txt
PORT_LISTS_RUN := +test=lists
PORT_LISTS_OPTION := +lists_without_tlast_lost

$(PORT_RUNS): tb/runs.txt FORCE
	@mkdir -p $(@D)
	@grep -q -x -F -e '$(PORT_LISTS_RUN)' tb/runs.txt || { echo "$@: no line $(PORT_LISTS_RUN) in tb/runs.txt"; exit 1; }
	@awk -v run='$(PORT_LISTS_RUN)' -v option='$(PORT_LISTS_OPTION)' '$$0 == run { $$0 = $$0 " " option } { print }' \
	  tb/runs.txt > $@

probe-port-trace: $(PORT_RUNS)
	@rm -rf $(PORT_TRACE_BUILD) && mkdir -p $(PORT_TRACE_BUILD)
	@{ printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.v $(NETLIST_MEMORIES); \
	  $(NETLIST_PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(PORT_TRACE_ROOT)/design.json $(PORT_TRACE_ROOT) && \
	  printf '%s\n' tb/eq_top_tb.sv tb/eq_stream_checker.sv tb/eq_port_trace.sv; } > $(PORT_TRACE_BUILD)/files.f || exit 1; \
	failed=0; run=0; \
	while read -r line; do \
	  run=$$((run + 1)); \
	  $(call netlist_simulation,eq_top_tb,$(PORT_TRACE_BUILD)/files.f,$$line $(PROBE_PERIOD)) \
	    > $(PORT_TRACE_BUILD)/run$$run.log 2>&1 || failed=1; \
	  grep '^PORT ' $(PORT_TRACE_BUILD)/run$$run.log | grep -v '^PORT TRACE END' > $(PORT_TRACE_BUILD)/run$$run.trace; \
	  grep -q '^BENCH PASS' $(PORT_TRACE_BUILD)/run$$run.log || failed=1; \
	  grep -q '^PORT TRACE END' $(PORT_TRACE_BUILD)/run$$run.log || failed=1; \
	  test -s $(PORT_TRACE_BUILD)/run$$run.trace || failed=1; \
	  echo "$(PORT_TRACE_NAME) $$line: $$(wc -l < $(PORT_TRACE_BUILD)/run$$run.trace) lines," \
	    "$$(grep -E '^BENCH (PASS|FAIL)' $(PORT_TRACE_BUILD)/run$$run.log || echo 'no bench result')"; \
	done < $(PORT_RUNS); \
	test $$run -gt 0 && test $$failed -eq 0

# the trace above on release 1.5's RTL and on the RTL of PORT_TRACE_ROOT, compared line for line
PORT_REFERENCE ?= da9c8c1

probe-port-timing: $(PORT_RUNS)
	@rm -rf $(PORT_BUILD)/reference_root && mkdir -p $(PORT_BUILD)/reference_root
	@git archive -o $(PORT_BUILD)/reference.tar $(PORT_REFERENCE) rtl design.json
	@tar -x -C $(PORT_BUILD)/reference_root -f $(PORT_BUILD)/reference.tar
	@failed=0; \
	$(MAKE) --no-print-directory probe-port-trace PORT_TRACE_ROOT=$(PORT_BUILD)/reference_root PORT_TRACE_NAME=reference || failed=1; \
	$(MAKE) --no-print-directory probe-port-trace PORT_TRACE_ROOT=$(PORT_TRACE_ROOT) PORT_TRACE_NAME=$(PORT_TRACE_NAME) || failed=1; \
	rm -f $(PORT_TRACE_BUILD)/differences.txt; \
	run=0; \
	while read -r line; do \
	  run=$$((run + 1)); \
	  reference=$(PORT_BUILD)/reference/run$$run.trace; \
	  trace=$(PORT_TRACE_BUILD)/run$$run.trace; \
	  if [ ! -s $$reference ] || [ ! -s $$trace ]; then \
	    echo "$$line: trace missing or empty"; failed=1; continue; \
	  fi; \
	  if ! diff $$reference $$trace > $(PORT_TRACE_BUILD)/run$$run.diff; then \
	    echo "$$line: $$(grep -c '^[<>]' $(PORT_TRACE_BUILD)/run$$run.diff) lines differ, first:"; \
	    grep '^[<>]' $(PORT_TRACE_BUILD)/run$$run.diff | head -4; \
	    echo "$$line" >> $(PORT_TRACE_BUILD)/differences.txt; \
	    failed=1; \
	  else \
	    echo "$$line: $$(wc -l < $$trace) lines alike"; \
	  fi; \
	done < $(PORT_RUNS); \
	test $$run -gt 0 && test $$failed -eq 0

# the comparison on a copy whose path-list tready rises a cycle late must fail on differing traces
probe-port-timing-delayed:
	@rm -rf $(PORT_BUILD)/delayed_root && mkdir -p $(PORT_BUILD)/delayed_root
	@cp -r rtl design.json $(PORT_BUILD)/delayed_root
	@cd $(PORT_BUILD)/delayed_root && patch -s -p0 < $(abspath tests/port_tready_delay.patch)
	@if $(MAKE) --no-print-directory probe-port-timing PORT_TRACE_ROOT=$(PORT_BUILD)/delayed_root PORT_TRACE_NAME=delayed; then \
	  echo "probe-port-timing-delayed: the comparison passed a late tready"; exit 1; \
	fi; \
	test -s $(PORT_BUILD)/delayed/differences.txt && \
	  echo "probe-port-timing-delayed: the comparison fails on $$(wc -l < $(PORT_BUILD)/delayed/differences.txt) runs"

# the stream checker on copies of the RTL that break one rule each: the run must fail with the
# checker's error for that rule
# $(call stream_checker_mutant,NAME,PATCH,PLUSARGS,EXPECTED_ERROR)
define stream_checker_mutant
rm -rf $(PROBE_BUILD)/$(1) && mkdir -p $(PROBE_BUILD)/$(1)
cp -r rtl $(PROBE_BUILD)/$(1)/rtl
cd $(PROBE_BUILD)/$(1) && patch -s -p0 < $(abspath $(2))
$(call bench_run,$(PROBE_BUILD)/$(1),$(PROBE_BUILD)/$(1)/rtl,$(3))
grep -E '^(ERROR: .*stream check|STREAM CHECK|BENCH)' $(PROBE_BUILD)/$(1)/run.log | cut -c1-240 | tail -4
! $(call bench_passed,$(PROBE_BUILD)/$(1))
grep -q -E '^ERROR: .*stream check: $(strip $(4))' $(PROBE_BUILD)/$(1)/run.log
@echo "$(1): the stream checker reports the broken rule"
endef

.PHONY: stream-checker-mutants checker-window-late checker-window-slot checker-enable-reset checker-blind checker-faults \
  probe-registered-ports probe-registered-survivor checker-list-cut

stream-checker-mutants: checker-window-late checker-window-slot checker-enable-reset checker-blind checker-faults checker-list-cut

# the path-list window opens one cycle after the cycle that follows sample 768
checker-window-late:
	@$(call stream_checker_mutant,$@,tests/path_window_late.patch,+test=workload,\
	  s_axis_path_tready 0 in the cycle after sample 768 of frame [0-9]+ was accepted)

# the path-list port left open after the block has ended a stopped list
checker-list-cut:
	@$(call stream_checker_mutant,$@,tests/list_cut_port_open.patch,+test=lists,\
	  s_axis_path_tready 1 after the block ended a path list)

# the registered form of the sample and path-list ports, kept in the history at this commit and left out
# of the release: $(call registered_rtl,FOLDER) writes its rtl/ and design.json there
REGISTERED_PORTS ?= 3bb8124
registered_rtl = rm -rf $(1) && mkdir -p $(1) && git archive $(REGISTERED_PORTS) rtl design.json | tar -x -C $(1)

# on the registered form, its window entry for a sample offered with tlast stuck at 0
# (tests/window_open_slot.patch): the checker reports the slot of sample 0 with neither port ready, and
# the bench alone, with an empty module in the checker's place, passes on the same copy
checker-window-slot:
	@$(call registered_rtl,$(PROBE_BUILD)/$@)
	@cd $(PROBE_BUILD)/$@ && patch -s -p0 < $(abspath tests/window_open_slot.patch)
	@$(call bench_run,$(PROBE_BUILD)/$@,$(PROBE_BUILD)/$@/rtl,+test=workload)
	@grep -E '^(ERROR: .*stream check|STREAM CHECK|BENCH)' $(PROBE_BUILD)/$@/run.log | cut -c1-240 | tail -4
	@! $(call bench_passed,$(PROBE_BUILD)/$@)
	@grep -q -E '^ERROR: .*stream check: s_axis_path_tready 0 and s_axis_smp_tready 0 in the slot of sample 0' $(PROBE_BUILD)/$@/run.log
	@echo "$@: the stream checker reports the broken rule"
	@sed 's|^tb/eq_stream_checker.sv$$|tests/stream_checker_absent.sv|' $(PROBE_BUILD)/$@/files.f > $(PROBE_BUILD)/$@/alone.f
	@grep -q '^tests/stream_checker_absent.sv$$' $(PROBE_BUILD)/$@/alone.f
	@$(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/$@/alone.f,+test=workload $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/$@/alone.log 2>&1; echo $$? > $(PROBE_BUILD)/$@/alone.status
	@test "$$(cat $(PROBE_BUILD)/$@/alone.status)" -eq 0 && grep -q '^BENCH PASS' $(PROBE_BUILD)/$@/alone.log && \
	  ! grep -q '^STREAM CHECK' $(PROBE_BUILD)/$@/alone.log && echo "$@: the bench alone passes on the same copy"

# the registered form's port timing against release 1.5's, in every run
probe-registered-ports:
	@$(call registered_rtl,$(PORT_BUILD)/registered_root)
	@$(MAKE) --no-print-directory probe-port-timing PORT_TRACE_ROOT=$(PORT_BUILD)/registered_root PORT_TRACE_NAME=registered

# the survivor of the top's draw on the registered form (tests/list_busy_tready_stuck.patch): its port
# trace equals release 1.5's in every run, so no check at the ports can catch it in this bench
probe-registered-survivor:
	@$(call registered_rtl,$(PORT_BUILD)/survivor_root)
	@cd $(PORT_BUILD)/survivor_root && patch -s -p0 < $(abspath tests/list_busy_tready_stuck.patch)
	@$(MAKE) --no-print-directory probe-port-timing PORT_TRACE_ROOT=$(PORT_BUILD)/survivor_root PORT_TRACE_NAME=survivor

# the core's copy of CONTROL resets to ENABLE = 1, so both ports open after rst_n before the
# ring has sent the register's 0
checker-enable-reset:
	@$(call stream_checker_mutant,$@,tests/control_copy_set.patch,+test=workload,\
	  s_axis_(smp|path)_tready 1 while CONTROL.ENABLE is 0)

# a second checker that sees scan_mode at 1 takes the state as undefined, judges no cycle in
# which a port must be high, and must fail at the end although the run's transfers went through
checker-blind:
	@$(call bench_files,$(PROBE_BUILD)/$@,rtl)
	@printf '%s\n' tests/stream_checker_blind.sv >> $(PROBE_BUILD)/$@/files.f
	@$(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/$@/files.f,+test=workload $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/$@/run.log 2>&1; echo $$? > $(PROBE_BUILD)/$@/status
	@grep -A1 -E '^(ERROR: .*stream check|STREAM CHECK|BENCH)' $(PROBE_BUILD)/$@/run.log | cut -c1-200
	@test "$$(cat $(PROBE_BUILD)/$@/status)" -ne 0
	@test $$(grep -c '^STREAM CHECK: ' $(PROBE_BUILD)/$@/run.log) -eq 2
	@grep -q '^ERROR: .*stream check: [0-9]* samples accepted, but no cycle' $(PROBE_BUILD)/$@/run.log
	@grep -A1 '^ERROR: .*stream check: [0-9]* samples accepted, but no cycle' $(PROBE_BUILD)/$@/run.log | grep -q 'u_blind_checker'
	@echo "$@: the blind checker fails on having judged nothing"

# checkers that each see one port changed, on the stalls run: each must report the rule that its
# change breaks, found by the scope that the simulator prints on the line after the error
STREAM_FAULTS := u_fault_reset:s_axis_smp_tready.1.in.reset \
  u_fault_release:s_axis_smp_tready.1.in.cycle.[1-8].after.rst_n.rose \
  u_fault_window:s_axis_path_tready.1.outside.the.path-list.window \
  u_fault_tlast:m_axis_sym_tlast.1.on.symbol \
  u_fault_hold:symbol.beat.*changed.*while.stalled

checker-faults:
	@$(call bench_files,$(PROBE_BUILD)/$@,rtl)
	@printf '%s\n' tests/stream_checker_faults.sv >> $(PROBE_BUILD)/$@/files.f
	@$(call netlist_simulation,eq_top_tb,$(PROBE_BUILD)/$@/files.f,+test=stalls +seed=1 $(PROBE_PERIOD)) \
	  > $(PROBE_BUILD)/$@/run.log 2>&1; echo $$? > $(PROBE_BUILD)/$@/status
	@awk '/^ERROR: .*stream check: /{message = $$0; getline; if ($$0 ~ /Scope:/) print $$NF, message}' \
	  $(PROBE_BUILD)/$@/run.log > $(PROBE_BUILD)/$@/errors.txt
	@failed=0; \
	for fault in $(STREAM_FAULTS); do \
	  instance=$${fault%%:*}; rule=$${fault#*:}; \
	  if grep -q "^eq_top_tb\.$$instance\..* stream check: $$rule" $(PROBE_BUILD)/$@/errors.txt; then \
	    echo "$$instance: $$(grep -m1 "^eq_top_tb\.$$instance\..* stream check: $$rule" $(PROBE_BUILD)/$@/errors.txt | sed 's/.*stream check: //')"; \
	  else echo "$$instance: rule not reported"; failed=1; fi; \
	done; \
	grep -q '^BENCH PASS' $(PROBE_BUILD)/$@/run.log || { echo "$@: the bench itself failed"; failed=1; }; \
	! grep -q '^eq_top_tb\.u_stream_checker\.' $(PROBE_BUILD)/$@/errors.txt || { echo "$@: the bound checker failed"; failed=1; }; \
	test $$failed -eq 0 && echo "$@: each changed port is reported by its rule"
