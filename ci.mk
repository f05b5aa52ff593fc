CI_OUT := $(BUILD)/ci
CI_LOGS := $(CI_OUT)/logs
PARTITION_REPORTS := $(PARTITION_BUILD)/reports/asap7/eq_partition/base
PARTITION_SETTINGS := $(addprefix $(PARTITION_FLOW)/,config.mk floorplan.mk place.mk cts.mk route.mk)

CI_STEPS := ci-model ci-probes ci-function-top ci-mutants-top ci-function-partition ci-mutants-partition \
  ci-place ci-floorplan ci-early-partition ci-equivalence ci-early-top

# lanes that run side by side, each one step after another
# The layout steps keep to one lane, since two makes must never build the same stage of the partition's flow at once.
CI_LANES := function top-mutants partition-mutants layout
CI_LANE_function := ci-model ci-probes ci-function-top ci-function-partition
CI_LANE_top-mutants := ci-mutants-top
CI_LANE_partition-mutants := ci-mutants-partition
CI_LANE_layout := ci-place ci-floorplan ci-early-partition ci-equivalence ci-early-top

# cores of each lane, the router taking THREADS in the layout lane
CI_FUNCTION_THREADS ?= 2
CI_TOP_MUTANT_THREADS ?= 6
CI_PARTITION_MUTANT_THREADS ?= 4
CI_LOG_TAIL ?= 30

ci_lane_steps := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Name the steps here and not through CI_STEPS, so that a step in CI_STEPS with no rule fails.
.PHONY: ci $(addprefix ci-lane-,$(CI_LANES)) ci-model ci-probes ci-function-top ci-mutants-top ci-function-partition \
  ci-mutants-partition ci-place ci-floorplan ci-early-partition ci-equivalence ci-early-top

# each step into its own log, the results read back in the order of CI_STEPS
# A step that left no result failed, as when its lane was killed.
ci:
	@if [ '$(sort $(CI_STEPS))' != '$(sort $(ci_lane_steps))' ] || [ $(words $(CI_STEPS)) -ne $(words $(ci_lane_steps)) ]; then \
	  echo "ci: the lanes must hold each step of CI_STEPS once"; exit 1; fi
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	for lane in $(CI_LANES); do $(MAKE) --no-print-directory ci-lane-$$lane < /dev/null & done; \
	wait; \
	seconds=$$(($$(date +%s) - start)); \
	passed=0; failed=0; summary=; \
	for step in $(CI_STEPS); do \
	  if [ -s $(CI_LOGS)/$$step.result ]; then read -r result taken < $(CI_LOGS)/$$step.result; line="$$result in $$taken s"; \
	  else result=FAILED; line="FAILED, no result"; fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== last $(CI_LOG_TAIL) lines of $(CI_LOGS)/$$step.log"; \
	    tail -n $(CI_LOG_TAIL) $(CI_LOGS)/$$step.log 2> /dev/null || echo "no log"; \
	  fi; \
	  summary="$$summary== $$step $$line\n"; \
	done; \
	printf "$$summary"; \
	echo "ci: $$seconds s in all, logs in $(CI_LOGS)"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run each step with -j 1, so that make -j N ci still builds the flow's stages one at a time.
$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@mkdir -p $(CI_LOGS)
	@for step in $(CI_LANE_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j 1 $$step > $(CI_LOGS)/$$step.log 2>&1 < /dev/null; then result=passed; else result=FAILED; fi; \
	  taken=$$(($$(date +%s) - start)); \
	  echo "$$result $$taken" > $(CI_LOGS)/$$step.result; \
	  echo "ci: $$step $$result in $$taken s"; \
	done

# model, tables and test cases
ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_accuracy.py
	$(PYTHON) model/schedule.py
	mkdir -p $(CI_OUT)/tables
	$(PYTHON) model/gen_tables.py $(CI_OUT)/tables
	cmp $(CI_OUT)/tables/eq_phasor_table.sv rtl/eq_phasor_table.sv
	cmp $(CI_OUT)/tables/eq_rsqrt_table.sv rtl/eq_rsqrt_table.sv
	rm -rf $(CI_OUT)/cases
	$(PYTHON) tests/gen_cases.py $(CI_OUT)/cases
	diff -rq $(CI_OUT)/cases tests/cases

# pivot loop, TAP power-up and partial Gram write-backs in the RTL, the proofs of the mutants shown equivalent,
# the stream-port checker on every run and on its broken copies,
# and the MBIST run that catches the address_delay mutant, on the RTL since no partition is routed yet
ci-probes: probes mutant-proofs bench-rtl-runs bench-lists-release-1.6 stream-checker-mutants
	$(MAKE) --no-print-directory mbist-address-mutant MBIST_MUTANT_VIEW=rtl

# sources, bench and coverage of each level; mutants apart, since they take longest
ci-function-top:
	signoff run -j $(CI_FUNCTION_THREADS) signoff/eq_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/eq_top-function

ci-mutants-top:
	signoff run -j $(CI_TOP_MUTANT_THREADS) signoff/eq_top.toml --only mutants --out $(CI_OUT)/eq_top-mutants

ci-function-partition:
	signoff run -j $(CI_FUNCTION_THREADS) signoff/eq_partition.toml --only lock,design,bench,coverage --out $(CI_OUT)/eq_partition-function

ci-mutants-partition:
	signoff run -j $(CI_PARTITION_MUTANT_THREADS) signoff/eq_partition.toml --only mutants --out $(CI_OUT)/eq_partition-mutants

# the partition through global placement, held to its constraints, macros and supplies
ci-place: place-eq_partition
	$(partition_orfs) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) CHECK_STAGE=3_place \
	  CHECK_SDC=$(abspath constraints/eq_partition/layout.sdc) RUN_LOG_NAME_STEM=check_placed \
	  > $(PARTITION_BUILD)/check_placed.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(PARTITION_BUILD)/check_placed.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(PARTITION_BUILD)/check_placed.log; exit 1; fi

# floorplan and scan targets of the routed partition: the specification's 54% counts the clock tree
# and repair, and the top's early check needs the routed partition's views anyway
ci-floorplan: finish-eq_partition
	$(PYTHON) flow/common/check_floorplan.py --level partition $(addprefix --config ,$(PARTITION_SETTINGS)) \
	  $(foreach vt,L R SL,--lef $(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,$(PARTITION_MACROS),--lef $(ASAP7_LEFS)/$(m).lef) \
	  --chains $(PARTITION_REPORTS)/scan_chains.txt $(PARTITION_RESULTS)/6_final.def

ci-early-partition: place-eq_partition
	signoff run -j $(THREADS) signoff/eq_partition.toml --early $(PARTITION_RESULTS)/3_place.def \
	  --out $(CI_OUT)/eq_partition-early

ci-equivalence: equivalence-eq_partition

# the top reads the partition by its views, so the partition goes through to them first; the top is
# placed, because its scan outputs are tied low until the chains are stitched
ci-early-top: views-eq_partition
	$(MAKE) --no-print-directory place-eq_top $(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib
	signoff run -j $(THREADS) signoff/eq_top.toml --early $(TOP_RESULTS)/3_place.def --out $(CI_OUT)/eq_top-early
