# Release 1.1: the patches of eco/ on a copy of the sources, the ECO on the partition's routed
# release 1.0 database, and the tops' GDS with the changed partition. Release 1.0's targets and
# databases stay as they are and are the start of every step here.

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_FOLDERS := rtl tb model tests
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-source eco-synth eco-layout eco-finish eco-gds eco-abstract eco-top-gds eco-top-synth

$(ECO_SOURCE)/stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name eco-source --in $(ECO_FOLDERS) $(ECO_PATCHES) --out $(ECO_SOURCE)/files.txt \
	   -- sh -c 'rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_FOLDERS)) && cp -r $(ECO_FOLDERS) $(ECO_SOURCE)/ && \
	     for patch in $(ECO_PATCHES); do \
	       patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SOURCE) < $$patch || exit 1; \
	     done && \
	     cd $(ECO_SOURCE) && find $(ECO_FOLDERS) -type f | sort | xargs sha256sum > files.txt'

eco-source: $(ECO_SOURCE)/stamp

# The patched copy has the same files as rtl/, so the list is taken from there.
ECO_CHANNEL := $(ECO)/iqe_channel
ECO_CHANNEL_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(CHANNEL_RTL))

$(eval $(call synthesis_rule,iqe_channel,$(ECO_CHANNEL),$(ECO_CHANNEL_RTL),$(SDC_iqe_channel),,))
$(ECO_CHANNEL)/synth/stamp: $(ECO_SOURCE)/stamp

eco-synth: $(ECO_CHANNEL)/synth/stamp

# the change itself, on the routed database that release 1.0 finished from
$(ECO_CHANNEL)/eco/stamp: $(CHANNEL)/eco/stamp $(ECO_CHANNEL)/synth/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel STAGE=eco BUILD_DIR=$(ECO_CHANNEL) FLOW_SDC=$(SDC_iqe_channel) START_DB=$(CHANNEL)/eco/eco.odb \
	 $(STAMP) $@ --name iqe_channel-eco-1.1 \
	   --in eco/layout.tcl flow/iqe_channel.tcl $(FLOW_COMMON) $(LATE_COMMON) $(call constraint_files,iqe_channel) \
	   $(CHANNEL)/eco/eco.odb \
	   --out $(ECO_CHANNEL)/eco/eco.odb $(ECO_CHANNEL)/eco/eco.def \
	   -- sh -c '$(call layout,eco/layout.tcl,$(ECO_CHANNEL)/eco/eco.log)'

eco-layout: $(ECO_CHANNEL)/eco/stamp

# finish, GDS and views exactly as for release 1.0
$(ECO_CHANNEL)/finish/stamp: $(ECO_CHANNEL)/eco/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel STAGE=finish BUILD_DIR=$(ECO_CHANNEL) FLOW_SDC=$(SDC_iqe_channel) \
	 $(STAMP) $@ --name iqe_channel-finish-1.1 \
	   --in flow/finish.tcl flow/iqe_channel.tcl $(FLOW_COMMON) $(LATE_COMMON) $(call constraint_files,iqe_channel) \
	   $(ECO_CHANNEL)/eco/eco.odb \
	   --out $(ECO_CHANNEL)/finish/finish.odb $(ECO_CHANNEL)/finish/finish.def \
	   -- sh -c '$(call layout,flow/finish.tcl,$(ECO_CHANNEL)/finish/finish.log)'

eco-finish: $(ECO_CHANNEL)/finish/stamp

ECO_CHANNEL_VIEWS := $(ECO_CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(ECO_CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(ECO_CHANNEL)/abstract/stamp: $(ECO_CHANNEL)/finish/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel STAGE=abstract BUILD_DIR=$(ECO_CHANNEL) FLOW_SDC=$(SDC_iqe_channel) \
	 $(STAMP) $@ --name iqe_channel-abstract-1.1 \
	   --in flow/abstract.tcl flow/iqe_channel.tcl $(FLOW_COMMON) $(call constraint_files,iqe_channel) \
	   $(ECO_CHANNEL)/finish/finish.odb $(ECO_CHANNEL)/finish/iqe_channel.spef \
	   --out $(ECO_CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done'

eco-abstract: $(ECO_CHANNEL)/abstract/stamp

# $(call eco_gds_rule,FOLDER,DEF,LEF,BLOCK_GDS): GDS of one level from a finished DEF
define eco_gds_rule
$(1)/final/stamp: FORCE
	@mkdir -p $(1)/final
	@$(STAMP) $$@ --name $(notdir $(1))-gds-1.1 --in $(2) scripts/gds_merge.py $(KIT_LEFS) $(KIT_GDS) $(3) $(4) \
	   --key "$(GDS_BLACK_BOXES)" --out $(1)/final/final.gds \
	   -- sh -c '$(KLAYOUT) -zz -r scripts/gds_merge.py -rd def=$(2) \
	     -rd out=$(1)/final/final.gds -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	     -rd lefs="$(KIT_LEFS) $(3)" -rd gds="$(KIT_GDS)" -rd blocks="$(4)" -rd black_boxes="$(GDS_BLACK_BOXES)" \
	     > $(1)/final/gds.log 2>&1 || { tail -n 20 $(1)/final/gds.log; exit 1; }'
endef

$(eval $(call eco_gds_rule,$(ECO_CHANNEL),$(ECO_CHANNEL)/finish/finish.def,,))
$(ECO_CHANNEL)/final/stamp: $(ECO_CHANNEL)/finish/stamp

eco-gds: $(ECO_CHANNEL)/final/stamp

# The tops keep their release 1.0 layouts, and only the partition's abstract and GDS change under them.
ECO_TOP := $(ECO)/iqe_top
ECO_TOP_REVB := $(ECO)/iqe_top_revb
$(eval $(call eco_gds_rule,$(ECO_TOP),$(TOP)/finish/finish.def,$(ECO_CHANNEL)/abstract/iqe_channel.lef,$(ECO_CHANNEL)/final/final.gds))
$(eval $(call eco_gds_rule,$(ECO_TOP_REVB),$(TOP_REVB)/finish/finish.def,$(ECO_CHANNEL)/abstract/iqe_channel.lef,$(ECO_CHANNEL)/final/final.gds))
$(ECO_TOP)/final/stamp: $(TOP)/finish/stamp $(ECO_CHANNEL)/final/stamp $(ECO_CHANNEL)/abstract/stamp
$(ECO_TOP_REVB)/final/stamp: $(TOP_REVB)/finish/stamp $(ECO_CHANNEL)/final/stamp $(ECO_CHANNEL)/abstract/stamp

eco-top-gds: $(ECO_TOP)/final/stamp $(ECO_TOP_REVB)/final/stamp

# The tops' RTL is unchanged, and the partition is a black box there, so resynthesis of the patched
# sources gives the reference that the tops' equivalence checks read.
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))
$(eval $(call synthesis_rule,iqe_top,$(ECO_TOP),$(ECO_TOP_RTL),$(SDC_iqe_top),iqe_channel,$(ECO_CHANNEL)/abstract/iqe_channel_ss.lib))
$(ECO_TOP)/synth/stamp: $(ECO_SOURCE)/stamp $(ECO_CHANNEL)/abstract/stamp

eco-top-synth: $(ECO_TOP)/synth/stamp
