EQUIVALENCE_JOB := tools/equivalence_job.yaml
EQUIVALENCE_BUDGET ?= 1800

yaml_list = $(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))
yaml_map = $(subst @, ,$(subst $(space),$(comma)@,$(subst =,:@,$(strip $(1)))))
space := $(empty) $(empty)
comma := ,

# $(call equivalence_reference,FOLDER,TOP,LIBERTY,REMOVED_OUTPUTS,RTL)
# the reference lies in FOLDER/inputs, one folder below where the check runs
equivalence_reference = $(SYNTHESIS) ref --top $(2) $(addprefix --lib ,$(3)) \
  $(addprefix --remove-port ,$(4)) --findings $(1)/inputs/reference.findings \
  -o $(1)/inputs/reference.v $(5)

# $(call equivalence_job,FOLDER,TOP,LIBERTY,CLOCKS,CONSTANTS,HINTS)
equivalence_job = sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call yaml_list,$(3))|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(4))|" -e "s|@CONSTANTS@|$(call yaml_map,$(5))|" \
  -e "s|@HINTS@|$(call yaml_list,$(6))|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
  -e "s|@THREADS@|$(THREADS)|" $(EQUIVALENCE_JOB) > $(1)/job.yaml

# $(call equivalence_check,FOLDER): passes on exit 0 alone; 2 is no answer, not a pass
equivalence_check = folder=$(1); cd $$folder && $(check_equivalence) job.yaml > check.out 2>&1; status=$$?; \
  tail -3 check.out; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $$folder/check.out"; exit 1; fi

# revision B: the registers whose next state differs between the base's synthesized netlist and
# revision B's, which must be exactly those that the patch file changes; the check is to fail with
# that list, and the patched layout's own equivalence with revision B is the sign-off's
REVISION_DIFFERENCE = $(BUILD)/eq_top/revision_difference
REVISION_DIFFERENCE_LIBS = $(call slow_libs,L R) $(ASAP7_LIBS)/$(TOP_MEMORY).lib $(TOP_PARTITION_VIEWS)/eq_partition_slow.lib

.PHONY: revision-b-difference

revision-b-difference: synth-eq_top synth-revb-eq_top
	rm -rf $(REVISION_DIFFERENCE)
	mkdir -p $(REVISION_DIFFERENCE)/inputs
	cp $(TOP_BUILD)/synth/netlist.v $(REVISION_DIFFERENCE)/inputs/base.v
	cp $(TOP_REVISION_SYNTH)/netlist.v $(REVISION_DIFFERENCE)/inputs/revision.v
	cd $$(realpath $(REVISION_DIFFERENCE)) && { $(EQUIVALENCE) inputs/revision.v inputs/base.v --top eq_top --paired \
	  $(addprefix --lib ,$(abspath $(REVISION_DIFFERENCE_LIBS))) --clock clk --clock ring_clk --clock jtag_tck \
	  --report report.json --log check.log --threads $(THREADS) --wall $(EQUIVALENCE_BUDGET) > check.out 2>&1; \
	  echo $$? > exit; }
	$(PYTHON) tools/revision_difference.py --report $(REVISION_DIFFERENCE)/report.json \
	  --exit $$(cat $(REVISION_DIFFERENCE)/exit) --patch $(TOP_REVISION_PATCH)
