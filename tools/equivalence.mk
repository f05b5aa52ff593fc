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

