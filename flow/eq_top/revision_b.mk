# Revision B: the current RTL synthesized as the reference, and the metal-only change on the routed
# base top that brings the base's logic to it with spare cells alone
TOP_REVISION := 2
TOP_REVISION_SYNTH := $(TOP_BUILD)/synth_revb
TOP_REVISION_PATCH := $(TOP_FLOW)/revision_b.patch
TOP_REVISION_DB := $(TOP_FINAL_RESULTS)/6_final.odb

# the layers that the change may use; every other layer of the base stays as it is
REVISION_B_LAYERS := M2-M3

TOP_REVISION_SYNTH_ENV := $(subst SYNTH_OUT=$(TOP_BUILD)/synth ,SYNTH_OUT=$(TOP_REVISION_SYNTH) ,$(subst \
  SYNTH_PARAMETERS=REVISION=$(TOP_BASE_REVISION),SYNTH_PARAMETERS=REVISION=$(TOP_REVISION),$(TOP_SYNTH_ENV)))

$(TOP_STAMPS)/synth_revb: $(TOP_RTL) constraints/eq_top/flow.sdc constraints/eq_top/eq_top.sdc \
  $(TOP_PARTITION_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$^,$(TOP_REVISION_SYNTH_ENV))

$(TOP_REVISION_SYNTH)/netlist.v: $(TOP_STAMPS)/synth_revb
	env $(TOP_REVISION_SYNTH_ENV) $(synthesize) > $(TOP_BUILD)/synth_revb.log 2>&1
	tail -4 $(TOP_BUILD)/synth_revb.log
	touch $@

synth-revb-eq_top: $(TOP_REVISION_SYNTH)/netlist.v

# The change starts from the base's final layout, after its timing ECO. Its own finish writes the
# netlist, parasitics, DEF and GDS of revision B.
$(TOP_STAMPS)/revision_b: $(TOP_RESULTS)/6_final.def $(TOP_FLOW)/revision_b.tcl $(TOP_REVISION_PATCH) \
  $(TOP_FLOW)/revision_b.mk $(TOP_FLOW)/config.mk $(REVISION_ROUTE_FILES) FORCE
	$(call stamp,$^,$(TOP_THREADS) $(ROUTER_FLOW_VARS) $(REVISION_ROUTE_VARS) $(REVISION_B_LAYERS))

$(TOP_RESULTS)/6_final.def: | $(TOP_ECO)

$(TOP_REVISION_DB): $(TOP_STAMPS)/revision_b | $(TOP_REVISION_SYNTH)/netlist.v
	rm -rf $(TOP_FINAL_RESULTS)
	mkdir -p $(TOP_FINAL_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL_RESULTS)/6_base.sdc
	$(top_orfs) FLOW_VARIANT=revb run RUN_SCRIPT=$(abspath $(TOP_FLOW)/revision_b.tcl) \
	  PATCH_FILE=$(abspath $(TOP_REVISION_PATCH)) REVISION_B_LAYERS=$(REVISION_B_LAYERS) \
	  REVISION_B_DB=$(abspath $(TOP_FINAL_RESULTS))/6_1_fill.odb $(REVISION_ROUTE_VARS) \
	  RUN_LOG_NAME_STEM=6_revision_b > $(TOP_BUILD)/revision_b.log 2>&1 || { grep '^revision b: ' $(TOP_BUILD)/revision_b.log | tail -4; exit 1; }
	grep '^revision b: ' $(TOP_BUILD)/revision_b.log
	cp $(TOP_FINAL_RESULTS)/6_base.sdc $(TOP_FINAL_RESULTS)/6_1_fill.sdc
	$(top_orfs) FLOW_VARIANT=revb do-6_report do-gds > $(TOP_BUILD)/revision_b_finish.log 2>&1 || { tail $(TOP_BUILD)/revision_b_finish.log; exit 1; }
	echo 'read_db $(abspath $@); write_def $(abspath $(TOP_FINAL_RESULTS))/6_final.def' > $(TOP_BUILD)/write_def_revb.tcl
	$(router) $(TOP_BUILD)/write_def_revb.tcl > $(TOP_BUILD)/write_def_revb.log 2>&1

revision-b-eq_top: $(TOP_REVISION_DB)

finish-eq_top signoff-eq_top: $(TOP_REVISION_DB)

# the patch as it stands in the final DEF, for the integration notes
PATCH_INCLUDE ?= doc/integration_patch.inc

patch-table:
	$(PYTHON) $(TOP_FLOW)/patch_table.py --base-def $(TOP_RESULTS)/6_final.def --final-def $(TOP_FINAL_RESULTS)/6_final.def \
	  --patch-report $(TOP_BUILD)/reports/asap7/eq_top/revb/revision_b_patch.txt --run '$(LAYOUT_RUN)' --output $(PATCH_INCLUDE)

# pictures of the changed nets alone over the cells, the whole die and the part around the change
PATCH_PICTURE ?= runs/eq_top_revision_b

picture-revision-b-eq_top:
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(TOP_FINAL_RESULTS))/6_final.def LAYOUT_LEFS='$(TOP_LEFS)' \
	  PATCH_NETS=$(abspath $(TOP_BUILD))/reports/asap7/eq_top/revb/revision_b_nets.txt \
	  PICTURE=$(abspath $(PATCH_PICTURE)).png PICTURE_DETAIL=$(abspath $(PATCH_PICTURE))_detail.png \
	  $(OPENROAD) -no_splash -exit $(TOP_FLOW)/patch_picture.tcl
