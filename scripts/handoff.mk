# Hand-off to chip integration: abstracts of the finished top, checks of what goes out, and the folder
# of each revision

handoff_default_goal := $(.DEFAULT_GOAL)

TOP_REVB ?= $(BUILD)/iqe_top_revb
HANDOFF := $(BUILD)/handoff
HANDOFF_RUNS ?= $(BUILD)/signoff
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
OPENROAD ?= openroad

# Revision B takes part once its top is finished.
HANDOFF_REVB := $(if $(wildcard $(TOP_REVB)/finish/finish.odb),yes)

.PHONY: top-abstract top-revb-abstract handoff-1.0 handoff-lef handoff-sdc

# Abstract of a finished top: $(1) folder, $(2) design name of its layout settings. The views keep
# the top's name in both revisions, and are written one corner to a session as the partition's.
define top_abstract_rule
$(1)/abstract/stamp: $(1)/finish/stamp $(CHANNEL)/abstract/stamp FORCE
	@mkdir -p $$(@D)
	@DESIGN=$(2) STAGE=abstract BUILD_DIR=$(1) FLOW_SDC=$(SDC_iqe_top) \
	 $$(STAMP) $$@ --name $(2)-abstract \
	   --in flow/abstract.tcl $(sort flow/iqe_top.tcl flow/$(2).tcl) $$(FLOW_COMMON) $$(call constraint_files,iqe_top) \
	   $(1)/finish/finish.odb $(1)/finish/iqe_top.spef $$(CHANNEL_VIEWS) \
	   --out $(1)/abstract/iqe_top.lef $(foreach corner,ss tt ff,$(1)/abstract/iqe_top_$(corner).lib) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/abstract.tcl,$$(@D)/abstract_$$$$corner.log) || exit 1; done'
endef

$(eval $(call top_abstract_rule,$(TOP),iqe_top))
$(eval $(call top_abstract_rule,$(TOP_REVB),iqe_top_revb))

top-abstract: $(TOP)/abstract/stamp
top-revb-abstract: $(TOP_REVB)/abstract/stamp

# Every signal pin of each LEF must reach the outline on its own layer, past the obstructions, with
# the spacing that a wire keeps to them. The tops' outlines come from their final DEFs.
handoff-lef: top-abstract $(if $(HANDOFF_REVB),top-revb-abstract)
	@status=0; \
	$(PYTHON) scripts/check_lef_access.py $(CHANNEL)/abstract/iqe_channel.lef --macro iqe_channel --tech $(TECH_LEF) || status=1; \
	$(PYTHON) scripts/check_lef_access.py $(TOP)/abstract/iqe_top.lef --macro iqe_top --def $(TOP)/finish/finish.def \
	  --tech $(TECH_LEF) || status=1; \
	$(if $(HANDOFF_REVB),$(PYTHON) scripts/check_lef_access.py $(TOP_REVB)/abstract/iqe_top.lef --macro iqe_top \
	  --def $(TOP_REVB)/finish/finish.def --tech $(TECH_LEF) || status=1;) \
	[ $$status = 0 ]

# Sessions side by side; a top's session holds about 2 GB.
SDC_JOBS ?= 2
SDC_MODES := func shift
SDC_CORNERS := SS TT FF
lc = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))

# Constraints with the port delays as numbers, one file for each mode and corner, from the layout that
# a sign-off run judged: $(1) folder of the level, $(2) design, $(3) sign-off run, $(4) Liberty of the
# blocks inside with {corner}. Each session times the layout with the original and the resolved file.
# The step fails where a port group's worst slack differs by more than 0.1 ps, or where the original
# file is not the one that the sign-off read.

define resolved_sdc_rule
$(1)/sdc/stamp: FORCE
	@mkdir -p $(1)/sdc
	@$$(STAMP) $$@ --name $(notdir $(1))-sdc \
	   --in scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/gate_netlist.py $$(call constraint_files,$(2)) \
	   $(3)/layout/final.odb $(foreach corner,$(SDC_CORNERS),$(3)/parasitics/$(corner).spef $(subst {corner},$(call lc,$(corner)),$(4))) \
	   $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(3)/timing/$(mode)/$(corner)/sta.tsv)) \
	   --out $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(1)/sdc/$(2)_$(mode)_$(call lc,$(corner)).sdc)) \
	   -- $(PYTHON) scripts/handoff_sdc.py --design $(2) --signoff $(3) --out $(1)/sdc --modes $(SDC_MODES) \
	     --corners $(SDC_CORNERS) --timer '$(OPENROAD) -no_splash -exit {script}' --jobs $(SDC_JOBS) \
	     $(if $(4),--block-libs $(4))
endef

$(eval $(call resolved_sdc_rule,$(CHANNEL),iqe_channel,$(HANDOFF_RUNS)/iqe_channel,))
$(eval $(call resolved_sdc_rule,$(TOP),iqe_top,$(HANDOFF_RUNS)/iqe_top,$(CHANNEL)/abstract/iqe_channel_{corner}.lib))
$(eval $(call resolved_sdc_rule,$(TOP_REVB),iqe_top,$(HANDOFF_RUNS)/iqe_top_revb,$(CHANNEL)/abstract/iqe_channel_{corner}.lib))

handoff-sdc: $(CHANNEL)/sdc/stamp $(TOP)/sdc/stamp $(if $(HANDOFF_REVB),$(TOP_REVB)/sdc/stamp)

# The folder takes revision B once its top is finished. The script copies only, and refuses a
# revision whose files differ from those that its sign-off runs judged; each folder is then read
# back against its manifest.
handoff-1.0: top-abstract $(if $(HANDOFF_REVB),top-revb-abstract) handoff-lef handoff-sdc
	$(PYTHON) scripts/handoff.py --release 1.0 --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF)
	@for revision in A $(if $(HANDOFF_REVB),B); do \
	  (cd $(HANDOFF)/1.0/$$revision && grep -v '^#' MANIFEST | sha256sum -c --quiet) \
	    && echo "handoff 1.0 $$revision: every file matches MANIFEST" || exit 1; \
	done

.DEFAULT_GOAL := $(handoff_default_goal)
