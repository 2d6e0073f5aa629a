# Hand-off to chip integration: abstracts of the finished top, and the folder of each revision

handoff_default_goal := $(.DEFAULT_GOAL)

TOP_REVB ?= $(BUILD)/iqe_top_revb
HANDOFF := $(BUILD)/handoff

.PHONY: top-abstract top-revb-abstract handoff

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

# The folder takes revision B once its top is finished. The script copies only, and refuses a
# revision whose files differ from those that its sign-off runs judged.
handoff: top-abstract $(if $(wildcard $(TOP_REVB)/finish/finish.odb),top-revb-abstract)
	$(PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF)

.DEFAULT_GOAL := $(handoff_default_goal)
