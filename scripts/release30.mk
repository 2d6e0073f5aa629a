# 1.25 GHz grade: release 2.2's design synthesized and placed at 0.8 ns on release 2.0's outline and
# floorplan, in build/1250mhz/trial. The stages are release 2.0's, run from flow/r2 with its settings.

R30 := $(BUILD)/1250mhz
R30_TRIAL := $(R30)/trial
R30_CHANNEL := $(R30_TRIAL)/iqe_channel
R30_TOP := $(R30_TRIAL)/iqe_top
R30_TOP_REVB := $(R30_TRIAL)/iqe_top_revb
R30_FLOW := flow/1250mhz

SDC_r30_iqe_channel := constraints/1250mhz/iqe_channel_flow.sdc
SDC_r30_iqe_top := constraints/1250mhz/iqe_top_flow.sdc
SDC_r30_iqe_top_revb := $(SDC_r30_iqe_top)
R30_SDC_FILES_iqe_channel := $(sort $(wildcard constraints/1250mhz/iqe_channel_*.sdc))
R30_SDC_FILES_iqe_top := $(sort $(wildcard constraints/1250mhz/iqe_top_*.sdc))
R30_SDC_FILES_iqe_top_revb := $(R30_SDC_FILES_iqe_top)
R30_SETTINGS_iqe_channel := iqe_channel_r2
R30_SETTINGS_iqe_top := iqe_top_r2
R30_SETTINGS_iqe_top_revb := iqe_top_revb_r2

.PHONY: trial trial-channel-synth trial-channel-place trial-channel-abstract trial-channel-lef
.PHONY: trial-top-synth trial-top-place trial-top-revb-place trial-timing

# $(call r30_stage_rule,FOLDER,STAGE,STAGE_BEFORE,MORE_INPUTS): one layout stage of the trial in
# build/1250mhz/trial/FOLDER, with release 2.0's settings of that level
define r30_stage_rule
$(R30_TRIAL)/$(1)/$(2)/stamp: $(R30_TRIAL)/$(1)/$(3)/stamp FORCE
	@mkdir -p $(R30_TRIAL)/$(1)/$(2)
	@DESIGN=$(R30_SETTINGS_$(1)) STAGE=$(2) BUILD_DIR=$(R30_TRIAL)/$(1) NETLIST=$(R30_TRIAL)/$(1)/synth/synth.v \
	 FLOW_SDC=$(SDC_r30_$(1)) \
	 $$(STAMP) $$@ --name r30-trial-$(1)-$(2) \
	   --in flow/r2/$(2).tcl flow/$(R30_SETTINGS_$(1)).tcl $(R2_FLOW) $(R30_SDC_FILES_$(1)) \
	   $(R30_TRIAL)/$(1)/$(3)/$(if $(filter synth,$(3)),synth.v,$(3).odb) $(4) \
	   --out $(R30_TRIAL)/$(1)/$(2)/$(2).odb $(R30_TRIAL)/$(1)/$(2)/$(2).def \
	   -- sh -c '$$(call layout,flow/r2/$(2).tcl,$(R30_TRIAL)/$(1)/$(2)/$(2).log)'
endef

# ---- partition

# Release 2.2's patched sources, synthesized at 0.8 ns with release 2.2's RTL names (FMT in
# u_ring_node.format, not in a spare register)
$(eval $(call synthesis_rule,iqe_channel,$(R30_CHANNEL),$(R22_CHANNEL_RTL),$(SDC_r30_iqe_channel),,$(R30_SDC_FILES_iqe_channel)))
$(R30_CHANNEL)/synth/stamp: $(R22_SOURCE)/stamp

$(eval $(call r30_stage_rule,iqe_channel,floorplan,synth,$(R2_CHANNEL_INPUTS) flow/r2/floorplan_iqe_channel.tcl))
$(eval $(call r30_stage_rule,iqe_channel,pdn,floorplan,$(R2_CHANNEL_INPUTS)))
$(eval $(call r30_stage_rule,iqe_channel,scan,pdn,$(R2_CHANNEL_INPUTS)))
$(eval $(call r30_stage_rule,iqe_channel,place,scan,$(R2_CHANNEL_INPUTS)))

# Views for the top from the placed partition, on placement parasitics and ideal clocks, one
# corner to a session
R30_CHANNEL_VIEWS := $(R30_CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(R30_CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(R30_CHANNEL)/abstract/stamp: $(R30_CHANNEL)/place/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel_r2 STAGE=abstract BUILD_DIR=$(R30_CHANNEL) FLOW_SDC=$(SDC_r30_iqe_channel) \
	 $(STAMP) $@ --name r30-trial-iqe_channel-abstract \
	   --in $(R30_FLOW)/abstract.tcl flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS) $(R2_FLOW) $(R30_SDC_FILES_iqe_channel) \
	   $(R30_CHANNEL)/place/place.odb \
	   --out $(R30_CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,$(R30_FLOW)/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done'

# The trial keeps release 2.0's outline and pins, so its LEF must give release 2.0's pins and outline.
$(R30_CHANNEL)/abstract/lef.stamp: $(R30_CHANNEL)/abstract/stamp FORCE
	@$(STAMP) $@ --name r30-trial-iqe_channel-lef \
	   --in $(R30_FLOW)/compare_lef.py $(R30_CHANNEL)/abstract/iqe_channel.lef $(R2_CHANNEL)/abstract/iqe_channel.lef \
	   --out $(@D)/lef_compare.txt \
	   -- sh -c '$(PYTHON) $(R30_FLOW)/compare_lef.py $(R2_CHANNEL)/abstract/iqe_channel.lef \
	     $(R30_CHANNEL)/abstract/iqe_channel.lef > $(@D)/lef_compare.txt; status=$$?; cat $(@D)/lef_compare.txt; exit $$status'

trial-channel-synth: $(R30_CHANNEL)/synth/stamp
trial-channel-place: $(R30_CHANNEL)/place/stamp
trial-channel-abstract: $(R30_CHANNEL)/abstract/stamp
trial-channel-lef: $(R30_CHANNEL)/abstract/lef.stamp

# ---- top, both revisions

# Release 2.2's top sources over the trial partition's view at SS
$(eval $(call synthesis_rule,iqe_top,$(R30_TOP),$(R22_TOP_RTL),$(SDC_r30_iqe_top),iqe_channel,$(R30_CHANNEL)/abstract/iqe_channel_ss.lib $(R30_SDC_FILES_iqe_top)))
$(R30_TOP)/synth/stamp: $(R22_SOURCE)/stamp $(R30_CHANNEL)/abstract/stamp

$(R30_TOP_REVB)/synth/stamp: $(R30_TOP)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name r30-trial-iqe_top_revb-synth --in $(R30_TOP)/synth/synth.v --out $(@D)/synth.v \
	   -- cp $(R30_TOP)/synth/synth.v $(@D)/synth.v

# $(call r30_top_rules,FOLDER,MORE_SETTINGS)
define r30_top_rules
$(eval $(call r30_stage_rule,$(1),floorplan,synth,$(R2_TOP_SETTINGS) $(2) flow/r2/floorplan_iqe_top.tcl $(R30_CHANNEL_VIEWS)))
$(eval $(call r30_stage_rule,$(1),pdn,floorplan,$(R2_TOP_SETTINGS) $(2)))
$(eval $(call r30_stage_rule,$(1),scan,pdn,$(R2_TOP_SETTINGS) $(2) $(R30_CHANNEL)/scan/chains.json))
$(eval $(call r30_stage_rule,$(1),place,scan,$(R2_TOP_SETTINGS) $(2)))
endef

$(eval $(call r30_top_rules,iqe_top,))
$(eval $(call r30_top_rules,iqe_top_revb,flow/iqe_top_revb_r2.tcl))

trial-top-synth: $(R30_TOP)/synth/stamp
trial-top-place: $(R30_TOP)/place/stamp
trial-top-revb-place: $(R30_TOP_REVB)/place/stamp

# ---- setup timing of the placed trial at SS: func at 0.8 ns in full, shift at 10 ns as a check

# $(call r30_timing_rule,FOLDER,MORE_INPUTS)
define r30_timing_rule
$(R30_TRIAL)/$(1)/timing/stamp: $(R30_TRIAL)/$(1)/place/stamp FORCE
	@mkdir -p $(R30_TRIAL)/$(1)/timing
	@DESIGN=$(R30_SETTINGS_$(1)) STAGE=timing BUILD_DIR=$(R30_TRIAL)/$(1) \
	 $$(STAMP) $$@ --name r30-trial-$(1)-timing \
	   --in $(R30_FLOW)/timing.tcl flow/$(R30_SETTINGS_$(1)).tcl $(R2_FLOW) $(R30_SDC_FILES_$(1)) \
	   $(R30_TRIAL)/$(1)/place/place.odb $(R30_TRIAL)/$(1)/floorplan/floorplan.json $(2) \
	   --out $(foreach file,summary.txt paths.rpt endpoints.csv shift.txt,$(R30_TRIAL)/$(1)/timing/$(file)) \
	   -- sh -c 'for mode in func shift; do MODE=$$$$mode FLOW_SDC=constraints/1250mhz/$(firstword $(subst _revb, ,$(1)))_$$$$mode.sdc; \
	     export MODE FLOW_SDC; $$(call layout,$(R30_FLOW)/timing.tcl,$(R30_TRIAL)/$(1)/timing/$$$$mode.log) || exit 1; done'
endef

$(eval $(call r30_timing_rule,iqe_channel,))
$(eval $(call r30_timing_rule,iqe_top,$(R2_TOP_SETTINGS) $(R30_CHANNEL_VIEWS)))
$(eval $(call r30_timing_rule,iqe_top_revb,$(R2_TOP_SETTINGS) flow/iqe_top_revb_r2.tcl $(R30_CHANNEL_VIEWS)))

trial-timing: $(foreach level,iqe_channel iqe_top iqe_top_revb,$(R30_TRIAL)/$(level)/timing/stamp)

trial: trial-channel-place trial-channel-lef trial-top-place trial-top-revb-place trial-timing

# ---- clock tree, routing and finish of the trial

# A top's late stages read the partition's views and insertion figures from the folder beside the
# top's own. The trial's top was placed on the placed partition's views, which stay as they are, so
# the routed trial stands in a folder of its own and each level starts there from a copy of its
# placed database.
R30_ROUTED := $(R30_TRIAL)/routed
R30_ROUTED_CHANNEL := $(R30_ROUTED)/iqe_channel
R30_ROUTED_TOP := $(R30_ROUTED)/iqe_top
R30_ROUTED_TOP_REVB := $(R30_ROUTED)/iqe_top_revb

.PHONY: trial-channel-cts trial-channel-route trial-channel-eco trial-channel-finish trial-channel-views
.PHONY: trial-top-cts trial-top-route trial-top-eco trial-top-finish
.PHONY: trial-top-revb-cts trial-top-revb-route trial-top-revb-eco trial-top-revb-finish trial-route-timing trial-routed

r30_step_name = r30-$(subst /,-,$(patsubst $(R30)/%,%,$(1)))

# the partition beside a top's folder, and its views
r30_partition = $(patsubst %/,%,$(dir $(1)))/iqe_channel
r30_partition_views = $(1)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(1)/abstract/iqe_channel_$(corner).lib)
r30_partition_insertion = $(foreach corner,ss ff,$(1)/insertion/insertion_$(corner).txt)

# $(call r30_copy_rule,FOLDER,STAGE,FROM,FILES): files of one stage taken over from the folder FROM
define r30_copy_rule
$(1)/$(2)/stamp: $(3)/$(2)/stamp FORCE
	@mkdir -p $(1)/$(2)
	@$$(STAMP) $$@ --name $(call r30_step_name,$(1))-$(2) --in $(addprefix $(3)/$(2)/,$(4)) \
	   --out $(addprefix $(1)/$(2)/,$(4)) -- cp $(addprefix $(3)/$(2)/,$(4)) $(1)/$(2)/
endef

# $(call r30_late_rule,FOLDER,LEVEL,SETTINGS,STAGE,STAGE_BEFORE,MORE_INPUTS): one layout stage of a
# level (iqe_channel, iqe_top or iqe_top_revb) in FOLDER, with the settings file flow/SETTINGS.tcl
define r30_late_rule
$(1)/$(4)/stamp: $(1)/$(5)/stamp FORCE
	@mkdir -p $(1)/$(4)
	@DESIGN=$(3) STAGE=$(4) BUILD_DIR=$(1) NETLIST=$(1)/synth/synth.v FLOW_SDC=$(SDC_r30_$(2)) \
	 $$(STAMP) $$@ --name $(call r30_step_name,$(1))-$(4) \
	   --in flow/r2/$(4).tcl flow/$(3).tcl $(R2_FLOW) $(R30_SDC_FILES_$(2)) \
	   $(1)/$(5)/$(if $(filter synth,$(5)),synth.v,$(5).odb) $(6) \
	   --out $(1)/$(4)/$(4).odb $(1)/$(4)/$(4).def \
	   -- sh -c '$$(call layout,flow/r2/$(4).tcl,$(1)/$(4)/$(4).log)'
endef

# $(call r30_channel_late_rules,FOLDER,SETTINGS,MORE_SETTINGS): clock tree to finish of the
# partition in FOLDER, its routed views one corner to a session, and its insertion figures
define r30_channel_late_rules
$(eval $(call r30_late_rule,$(1),iqe_channel,$(2),cts,place,$(3) $(R2_LATE) flow/r2/tree.tcl))
$(eval $(call r30_late_rule,$(1),iqe_channel,$(2),route,cts,$(3) $(R2_LATE)))
$(eval $(call r30_late_rule,$(1),iqe_channel,$(2),eco,route,$(3) $(R2_LATE)))
$(eval $(call r30_late_rule,$(1),iqe_channel,$(2),finish,eco,$(3) $(R2_LATE)))

$(1)/abstract/stamp: $(1)/finish/stamp FORCE
	@mkdir -p $(1)/abstract
	@DESIGN=$(2) STAGE=abstract BUILD_DIR=$(1) FLOW_SDC=$(SDC_r30_iqe_channel) \
	 $$(STAMP) $$@ --name $(call r30_step_name,$(1))-abstract \
	   --in flow/r2/abstract.tcl flow/$(2).tcl $(3) $(R2_FLOW) $(R30_SDC_FILES_iqe_channel) \
	   $(1)/finish/finish.odb $(1)/finish/iqe_channel.spef \
	   --out $(call r30_partition_views,$(1)) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/r2/abstract.tcl,$(1)/abstract/abstract_$$$$corner.log) || exit 1; done'

$(1)/insertion/stamp: $(1)/finish/stamp FORCE
	@mkdir -p $(1)/insertion
	@DESIGN=$(2) STAGE=insertion BUILD_DIR=$(1) FLOW_SDC=$(SDC_r30_iqe_channel) \
	 $$(STAMP) $$@ --name $(call r30_step_name,$(1))-insertion \
	   --in flow/r2/insertion.tcl scripts/register_arrival.tcl flow/$(2).tcl $(3) $(R2_FLOW) \
	   $(R30_SDC_FILES_iqe_channel) $(1)/finish/finish.odb $(1)/finish/iqe_channel.spef \
	   --out $(call r30_partition_insertion,$(1)) \
	   -- sh -c 'for corner in SS FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/r2/insertion.tcl,$(1)/insertion/insertion_$$$$corner.log) || exit 1; done'
endef

R30_BALANCE_SCRIPTS := flow/r2/balance.tcl scripts/register_arrival.tcl

# $(call r30_top_late_rules,FOLDER,LEVEL,SETTINGS,MORE_SETTINGS): clock tree to finish of a top in
# FOLDER over the partition beside it; the tree and the ECO balance the partitions' clocks on its
# insertion figures
define r30_top_late_rules
$(eval $(call r30_late_rule,$(1),$(2),$(3),cts,place,$(R2_TOP_SETTINGS) $(4) $(R2_LATE) flow/r2/tree.tcl \
  $(R30_BALANCE_SCRIPTS) $(call r30_partition_views,$(call r30_partition,$(1))) $(call r30_partition_insertion,$(call r30_partition,$(1)))))
$(eval $(call r30_late_rule,$(1),$(2),$(3),route,cts,$(R2_TOP_SETTINGS) $(4) $(R2_LATE) \
  $(call r30_partition_views,$(call r30_partition,$(1)))))
$(eval $(call r30_late_rule,$(1),$(2),$(3),eco,route,$(R2_TOP_SETTINGS) $(4) $(R2_LATE) \
  $(R30_BALANCE_SCRIPTS) $(call r30_partition_views,$(call r30_partition,$(1))) $(call r30_partition_insertion,$(call r30_partition,$(1)))))
$(eval $(call r30_late_rule,$(1),$(2),$(3),finish,eco,$(R2_TOP_SETTINGS) $(4) $(R2_LATE) \
  $(call r30_partition_views,$(call r30_partition,$(1)))))
$(1)/cts/stamp $(1)/eco/stamp: $(call r30_partition,$(1))/abstract/stamp $(call r30_partition,$(1))/insertion/stamp
$(1)/route/stamp $(1)/finish/stamp: $(call r30_partition,$(1))/abstract/stamp
endef

# ---- partition

$(eval $(call r30_copy_rule,$(R30_ROUTED_CHANNEL),floorplan,$(R30_CHANNEL),floorplan.json))
$(eval $(call r30_copy_rule,$(R30_ROUTED_CHANNEL),place,$(R30_CHANNEL),place.odb))
$(eval $(call r30_channel_late_rules,$(R30_ROUTED_CHANNEL),iqe_channel_r2,$(R2_CHANNEL_INPUTS)))

# The tops keep the placed partition's LEF in their databases, so the routed one must equal it.
$(R30_ROUTED_CHANNEL)/abstract/lef.stamp: $(R30_ROUTED_CHANNEL)/abstract/stamp $(R30_CHANNEL)/abstract/stamp FORCE
	@$(STAMP) $@ --name r30-trial-routed-iqe_channel-lef \
	   --in $(R30_FLOW)/compare_lef.py $(R30_CHANNEL)/abstract/iqe_channel.lef $(R30_ROUTED_CHANNEL)/abstract/iqe_channel.lef \
	   --out $(@D)/lef_compare.txt \
	   -- sh -c '$(PYTHON) $(R30_FLOW)/compare_lef.py $(R30_CHANNEL)/abstract/iqe_channel.lef \
	     $(R30_ROUTED_CHANNEL)/abstract/iqe_channel.lef > $(@D)/lef_compare.txt; status=$$?; cat $(@D)/lef_compare.txt; exit $$status'

# GDS of the routed partition, which ties a top's run to the partition's own through its digest
$(eval $(call eco_gds_rule,$(R30_ROUTED_CHANNEL),$(R30_ROUTED_CHANNEL)/finish/finish.def,,,trial))
$(R30_ROUTED_CHANNEL)/final/stamp: $(R30_ROUTED_CHANNEL)/finish/stamp

trial-channel-cts: $(R30_ROUTED_CHANNEL)/cts/stamp
trial-channel-route: $(R30_ROUTED_CHANNEL)/route/stamp
trial-channel-eco: $(R30_ROUTED_CHANNEL)/eco/stamp
trial-channel-finish: $(R30_ROUTED_CHANNEL)/finish/stamp
trial-channel-views: $(R30_ROUTED_CHANNEL)/abstract/lef.stamp $(R30_ROUTED_CHANNEL)/insertion/stamp \
  $(R30_ROUTED_CHANNEL)/final/stamp

# ---- top, both revisions

$(foreach level,iqe_top iqe_top_revb,\
  $(eval $(call r30_copy_rule,$(R30_ROUTED)/$(level),floorplan,$(R30_TRIAL)/$(level),floorplan.json)) \
  $(eval $(call r30_copy_rule,$(R30_ROUTED)/$(level),place,$(R30_TRIAL)/$(level),place.odb)))
$(eval $(call r30_top_late_rules,$(R30_ROUTED_TOP),iqe_top,iqe_top_r2,))
$(eval $(call r30_top_late_rules,$(R30_ROUTED_TOP_REVB),iqe_top_revb,iqe_top_revb_r2,flow/iqe_top_revb_r2.tcl))
$(R30_ROUTED_TOP)/cts/stamp $(R30_ROUTED_TOP_REVB)/cts/stamp: $(R30_ROUTED_CHANNEL)/abstract/lef.stamp

trial-top-cts: $(R30_ROUTED_TOP)/cts/stamp
trial-top-route: $(R30_ROUTED_TOP)/route/stamp
trial-top-eco: $(R30_ROUTED_TOP)/eco/stamp
trial-top-finish: $(R30_ROUTED_TOP)/finish/stamp
trial-top-revb-cts: $(R30_ROUTED_TOP_REVB)/cts/stamp
trial-top-revb-route: $(R30_ROUTED_TOP_REVB)/route/stamp
trial-top-revb-eco: $(R30_ROUTED_TOP_REVB)/eco/stamp
trial-top-revb-finish: $(R30_ROUTED_TOP_REVB)/finish/stamp

# ---- timing of the finished trial on the flow's own extraction: setup at SS in both modes, then
# hold at FF in both, one corner and mode to a session

R30_ROUTE_TIMING := summary.txt paths.rpt endpoints.csv units.txt sequencer_setup.csv shift.txt \
	hold_func.txt hold_paths_func.rpt hold_endpoints_func.csv sequencer_hold.csv \
	hold_shift.txt hold_paths_shift.rpt hold_endpoints_shift.csv

# $(call r30_route_timing_rule,FOLDER,LEVEL,SETTINGS,MORE_INPUTS)
define r30_route_timing_rule
$(1)/timing_route/stamp: $(1)/finish/stamp $(1)/floorplan/stamp FORCE
	@mkdir -p $(1)/timing_route
	@DESIGN=$(3) STAGE=timing_route BUILD_DIR=$(1) TIMING_STAGE=finish \
	 $$(STAMP) $$@ --name $(call r30_step_name,$(1))-timing \
	   --in $(R30_FLOW)/timing.tcl flow/$(3).tcl $(R2_FLOW) $(R30_SDC_FILES_$(2)) \
	   $(1)/finish/finish.odb $(1)/finish/$(firstword $(subst _revb, ,$(2))).spef $(1)/floorplan/floorplan.json $(4) \
	   --out $(addprefix $(1)/timing_route/,$(R30_ROUTE_TIMING)) \
	   -- sh -c 'for run in SS/func SS/shift FF/func FF/shift; do CORNER=$$$${run%/*} MODE=$$$${run#*/}; \
	     FLOW_SDC=constraints/1250mhz/$(firstword $(subst _revb, ,$(2)))_$$$$MODE.sdc; export CORNER MODE FLOW_SDC; \
	     $$(call layout,$(R30_FLOW)/timing.tcl,$(1)/timing_route/$$$${CORNER}_$$$$MODE.log) || exit 1; done'
endef

$(eval $(call r30_route_timing_rule,$(R30_ROUTED_CHANNEL),iqe_channel,iqe_channel_r2,$(R2_CHANNEL_INPUTS)))
$(eval $(call r30_route_timing_rule,$(R30_ROUTED_TOP),iqe_top,iqe_top_r2,$(R2_TOP_SETTINGS) \
  $(call r30_partition_views,$(R30_ROUTED_CHANNEL))))
$(eval $(call r30_route_timing_rule,$(R30_ROUTED_TOP_REVB),iqe_top_revb,iqe_top_revb_r2,$(R2_TOP_SETTINGS) \
  flow/iqe_top_revb_r2.tcl $(call r30_partition_views,$(R30_ROUTED_CHANNEL))))

trial-route-timing: $(foreach level,iqe_channel iqe_top iqe_top_revb,$(R30_ROUTED)/$(level)/timing_route/stamp)

trial-routed: trial-channel-views trial-route-timing

# ---- grid variants of the routed trial, each a layout of its own in build/1250mhz/grid

# $(call r30_top_rules,FOLDER,LEVEL,SETTINGS,MORE_SETTINGS): a top laid out anew in FOLDER from the
# trial's netlist, over the partition beside it
define r30_top_rules
$(eval $(call r30_copy_rule,$(1),synth,$(R30_TRIAL)/$(2),synth.v))
$(eval $(call r30_late_rule,$(1),$(2),$(3),floorplan,synth,$(R2_TOP_SETTINGS) $(4) flow/r2/floorplan_iqe_top.tcl \
  $(call r30_partition_views,$(call r30_partition,$(1)))))
$(eval $(call r30_late_rule,$(1),$(2),$(3),pdn,floorplan,$(R2_TOP_SETTINGS) $(4)))
$(eval $(call r30_late_rule,$(1),$(2),$(3),scan,pdn,$(R2_TOP_SETTINGS) $(4) $(call r30_partition,$(1))/scan/chains.json))
$(eval $(call r30_late_rule,$(1),$(2),$(3),place,scan,$(R2_TOP_SETTINGS) $(4)))
$(1)/floorplan/stamp: $(call r30_partition,$(1))/abstract/stamp
$(1)/scan/stamp: $(call r30_partition,$(1))/scan/stamp
$(call r30_top_late_rules,$(1),$(2),$(3),$(4))
$(eval $(call r30_route_timing_rule,$(1),$(2),$(3),$(R2_TOP_SETTINGS) $(4) $(call r30_partition_views,$(call r30_partition,$(1)))))
endef

# $(call r30_partition_copy_rules,FOLDER,FROM,SCAN_FROM): what a top reads of a partition, taken
# over from the routed partition in FROM and its scan stage in SCAN_FROM
define r30_partition_copy_rules
$(eval $(call r30_copy_rule,$(1),abstract,$(2),iqe_channel.lef $(foreach corner,ss tt ff,iqe_channel_$(corner).lib)))
$(eval $(call r30_copy_rule,$(1),insertion,$(2),$(foreach corner,ss ff,insertion_$(corner).txt)))
$(eval $(call r30_copy_rule,$(1),scan,$(3),chains.json))
endef

R30_GRID := $(R30)/grid
R30_M5_WIDE := $(R30_GRID)/m5_wide
R30_M6_FINE := $(R30_GRID)/m6_fine
R30_BOTH := $(R30_GRID)/both
R30_M5_WIDE_SETTINGS := flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS)

.PHONY: trial-grid-m5-wide trial-grid-m6-fine trial-grid-m6-fine-revb trial-grid-both

# (a) the partition's M5 straps nearly twice as wide, laid out from its floorplan on, since the pins
# keep clear of the straps, and the top laid out anew over it
$(eval $(call r30_copy_rule,$(R30_M5_WIDE)/iqe_channel,synth,$(R30_CHANNEL),synth.v))
$(eval $(call r30_late_rule,$(R30_M5_WIDE)/iqe_channel,iqe_channel,1250mhz/iqe_channel_m5_wide,floorplan,synth,\
  $(R30_M5_WIDE_SETTINGS) flow/r2/floorplan_iqe_channel.tcl))
$(eval $(call r30_late_rule,$(R30_M5_WIDE)/iqe_channel,iqe_channel,1250mhz/iqe_channel_m5_wide,pdn,floorplan,$(R30_M5_WIDE_SETTINGS)))
$(eval $(call r30_late_rule,$(R30_M5_WIDE)/iqe_channel,iqe_channel,1250mhz/iqe_channel_m5_wide,scan,pdn,$(R30_M5_WIDE_SETTINGS)))
$(eval $(call r30_late_rule,$(R30_M5_WIDE)/iqe_channel,iqe_channel,1250mhz/iqe_channel_m5_wide,place,scan,$(R30_M5_WIDE_SETTINGS)))
$(eval $(call r30_channel_late_rules,$(R30_M5_WIDE)/iqe_channel,1250mhz/iqe_channel_m5_wide,$(R30_M5_WIDE_SETTINGS)))
$(eval $(call r30_route_timing_rule,$(R30_M5_WIDE)/iqe_channel,iqe_channel,1250mhz/iqe_channel_m5_wide,$(R30_M5_WIDE_SETTINGS)))
$(eval $(call eco_gds_rule,$(R30_M5_WIDE)/iqe_channel,$(R30_M5_WIDE)/iqe_channel/finish/finish.def,,,m5_wide))
$(R30_M5_WIDE)/iqe_channel/final/stamp: $(R30_M5_WIDE)/iqe_channel/finish/stamp
$(eval $(call r30_top_rules,$(R30_M5_WIDE)/iqe_top,iqe_top,iqe_top_r2,))

# (b) the top's M6 pairs every 1.35 um, over the routed trial's partition
$(eval $(call r30_partition_copy_rules,$(R30_M6_FINE)/iqe_channel,$(R30_ROUTED_CHANNEL),$(R30_CHANNEL)))
$(eval $(call r30_top_rules,$(R30_M6_FINE)/iqe_top,iqe_top,1250mhz/iqe_top_m6_fine,))
$(eval $(call r30_top_rules,$(R30_M6_FINE)/iqe_top_revb,iqe_top_revb,1250mhz/iqe_top_revb_m6_fine,flow/iqe_top_revb_r2.tcl))

# (c) the top's fine M6 pairs over the partition of (a)
$(eval $(call r30_partition_copy_rules,$(R30_BOTH)/iqe_channel,$(R30_M5_WIDE)/iqe_channel,$(R30_M5_WIDE)/iqe_channel))
$(eval $(call r30_top_rules,$(R30_BOTH)/iqe_top,iqe_top,1250mhz/iqe_top_m6_fine,))

trial-grid-m5-wide: $(R30_M5_WIDE)/iqe_channel/timing_route/stamp $(R30_M5_WIDE)/iqe_channel/final/stamp \
  $(R30_M5_WIDE)/iqe_top/timing_route/stamp
trial-grid-m6-fine: $(R30_M6_FINE)/iqe_top/timing_route/stamp
trial-grid-m6-fine-revb: $(R30_M6_FINE)/iqe_top_revb/timing_route/stamp
trial-grid-both: $(R30_BOTH)/iqe_top/timing_route/stamp

# ---- the sign-off's timing, power and IR on the routed trial and its grid variants

# Each run has its own folder. A top counts each partition with the power of the partition's own
# run, which it finds by the run's report and GDS, so the partition's runs come first. Each entry
# gives the verdict that the run must end in: partial, or ir where today's grid gives the tops
# more drop than their share (the finding that the grade's grid answers), so that run must fail on
# ir alone. Every run runs, and the rule fails at the end if any ended otherwise.
R30_SO := $(SIGNOFF_RUNS)
R30_GRID_RUNS := \
	"iqe_channel_1250mhz_slack partial slack,clocks signoff/iqe_channel_1250mhz_routed.toml" \
	"iqe_channel_1250mhz_route partial power,ir,routing,lvs signoff/iqe_channel_1250mhz_routed.toml" \
	"iqe_top_1250mhz_route ir power,ir signoff/iqe_top_1250mhz_routed.toml" \
	"iqe_top_revb_1250mhz_route ir power,ir signoff/iqe_top_revb_1250mhz_routed.toml" \
	"iqe_top_1250mhz_slack partial slack,clocks signoff/iqe_top_1250mhz_routed.toml" \
	"iqe_top_revb_1250mhz_slack partial slack,clocks signoff/iqe_top_revb_1250mhz_routed.toml" \
	"iqe_channel_1250mhz_grid_m5_wide partial power,ir,routing,lvs signoff/iqe_channel_1250mhz_routed.toml \
	  -D folder=$(R30_M5_WIDE)/iqe_channel" \
	"iqe_top_1250mhz_grid_m5_wide partial power,ir signoff/iqe_top_1250mhz_routed.toml -D folder=$(R30_M5_WIDE)/iqe_top \
	  -D partition=$(R30_M5_WIDE)/iqe_channel -D partition_report=$(R30_SO)/iqe_channel_1250mhz_grid_m5_wide/report.json" \
	"iqe_top_1250mhz_grid_m6_fine partial power,ir,routing signoff/iqe_top_1250mhz_routed.toml -D folder=$(R30_M6_FINE)/iqe_top" \
	"iqe_top_revb_1250mhz_grid_m6_fine partial power,ir,routing signoff/iqe_top_revb_1250mhz_routed.toml \
	  -D folder=$(R30_M6_FINE)/iqe_top_revb" \
	"iqe_top_1250mhz_grid_both partial power,ir signoff/iqe_top_1250mhz_routed.toml -D folder=$(R30_GRID)/both/iqe_top \
	  -D partition=$(R30_M5_WIDE)/iqe_channel -D partition_report=$(R30_SO)/iqe_channel_1250mhz_grid_m5_wide/report.json"

.PHONY: trial-signoff

trial-signoff: trial-routed trial-grid-m5-wide trial-grid-m6-fine trial-grid-m6-fine-revb trial-grid-both grade-source
	@failed=""; \
	for run in $(R30_GRID_RUNS); do \
	  set -- $$run; name=$$1; expect=$$2; checks=$$3; shift 3; \
	  $(SIGNOFF) run "$$@" --only $$checks --out $(R30_SO)/$$name > $(R30_SO)/$$name.log 2>&1; \
	  verdict=$$(tail -n 1 $(R30_SO)/$$name.log); \
	  echo "$$name: $$(grep -h '^figures:' $(R30_SO)/$$name.log)"; echo "$$verdict"; \
	  case $$expect in \
	    partial) echo "$$verdict" | grep -q '^SIGNOFF PARTIAL ' || failed="$$failed $$name" ;; \
	    ir) echo "$$verdict" | grep -q '^SIGNOFF FAIL .*: 1 passed; failed: ir; ' || failed="$$failed $$name" ;; \
	    *) failed="$$failed $$name(no verdict expected)" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "trial-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "trial-signoff: PASS, every run ended as it must"
