# Release 2.0: release 1.1's sources laid out again on a smaller partition and L, in build/r2. The
# stages are the shared scripts, run from flow/r2 with release 2.0's settings and constraints, so
# that no input of a release 1.x step changes.

R2 := $(BUILD)/r2
R2_CHANNEL := $(R2)/iqe_channel
R2_TOP := $(R2)/iqe_top
R2_TOP_REVB := $(R2)/iqe_top_revb
R2_FLOW := flow/r2/common.tcl $(FLOW_COMMON)
# The stages from the clock tree on read the corners from flow/r2, a copy of release 1.x's file.
R2_LATE := $(LATE_COMMON) flow/r2/corners.tcl
SDC_r2_iqe_channel := $(SDC_iqe_channel)
SDC_r2_iqe_top := constraints/r2/iqe_top_flow.sdc
R2_TOP_SETTINGS := flow/iqe_top.tcl flow/iqe_top_r2.tcl

# every constraints file that a level's flow file sources
R2_SDC_FILES_iqe_channel := $(call constraint_files,iqe_channel)
R2_SDC_FILES_iqe_top := $(sort $(SDC_r2_iqe_top) $(wildcard constraints/iqe_top_*.sdc))
R2_SDC_FILES_iqe_top_revb := $(R2_SDC_FILES_iqe_top)

.PHONY: r2-channel-synth r2-channel-place r2-channel-route r2-channel-gds r2-channel-abstract r2-channel-equivalence
.PHONY: r2-top-synth r2-top-place r2-top-route r2-top-gds r2-top-revb-place r2-top-revb-route r2-top-revb-gds

# $(call r2_stage_rule,FOLDER,SETTINGS,STAGE,STAGE_BEFORE,SDC,MORE_INPUTS): one layout stage of
# release 2.0 in build/r2/FOLDER, with the settings file flow/SETTINGS.tcl
define r2_stage_rule
$(R2)/$(1)/$(3)/stamp: $(R2)/$(1)/$(4)/stamp FORCE
	@mkdir -p $(R2)/$(1)/$(3)
	@DESIGN=$(2) STAGE=$(3) BUILD_DIR=$(R2)/$(1) NETLIST=$(R2)/$(1)/synth/synth.v FLOW_SDC=$(5) \
	 $(STAMP) $$@ --name r2-$(1)-$(3) \
	   --in flow/r2/$(3).tcl flow/$(2).tcl $(R2_FLOW) $(R2_SDC_FILES_$(1)) \
	   $(R2)/$(1)/$(4)/$(if $(filter synth,$(4)),synth.v,$(4).odb) $(6) \
	   --out $(R2)/$(1)/$(3)/$(3).odb $(R2)/$(1)/$(3)/$(3).def \
	   -- sh -c '$$(call layout,flow/r2/$(3).tcl,$(R2)/$(1)/$(3)/$(3).log)'
endef

# ---- partition

# The sources are release 1.1's, so the netlist is release 1.1's resynthesis.
$(R2_CHANNEL)/synth/stamp: $(ECO_CHANNEL)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name r2-iqe_channel-synth --in $(ECO_CHANNEL)/synth/synth.v --out $(@D)/synth.v \
	   -- cp $(ECO_CHANNEL)/synth/synth.v $(@D)/synth.v

R2_CHANNEL_INPUTS := flow/iqe_channel.tcl
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,floorplan,synth,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS) flow/r2/floorplan_iqe_channel.tcl))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,pdn,floorplan,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS)))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,scan,pdn,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS)))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,place,scan,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS)))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,cts,place,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS) $(R2_LATE) flow/r2/tree.tcl))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,route,cts,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS) $(R2_LATE)))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,eco,route,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS) $(R2_LATE)))
$(eval $(call r2_stage_rule,iqe_channel,iqe_channel_r2,finish,eco,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS) $(R2_LATE)))

$(eval $(call eco_gds_rule,$(R2_CHANNEL),$(R2_CHANNEL)/finish/finish.def,,,2.0))
$(R2_CHANNEL)/final/stamp: $(R2_CHANNEL)/finish/stamp

R2_CHANNEL_VIEWS := $(R2_CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(R2_CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(R2_CHANNEL)/abstract/stamp: $(R2_CHANNEL)/finish/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel_r2 STAGE=abstract BUILD_DIR=$(R2_CHANNEL) FLOW_SDC=$(SDC_r2_iqe_channel) \
	 $(STAMP) $@ --name r2-iqe_channel-abstract \
	   --in flow/r2/abstract.tcl flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS) $(R2_FLOW) $(call constraint_files,iqe_channel) \
	   $(R2_CHANNEL)/finish/finish.odb $(R2_CHANNEL)/finish/iqe_channel.spef \
	   --out $(R2_CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/r2/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done'

# placed netlist against release 1.1's RTL
$(R2_CHANNEL)/equivalence/stamp: $(R2_CHANNEL)/place/stamp $(ECO_CHANNEL)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name r2-iqe_channel-equivalence --in $(ECO_CHANNEL_RTL) $(R2_CHANNEL)/place/place.v $(ECO_CHANNEL)/synth/synth.v \
	   scripts/drop_ports.py tools/tools.mk tools/equivalence_job.sh --out $(@D)/check.log \
	   -- sh -c '$(call equivalence_check,iqe_channel,$(@D),$(ECO_CHANNEL_RTL),$(R2_CHANNEL)/place/place.v,$(ECO_CHANNEL)/synth,clk_dsp clk_ring,scan_en,scan_out)'

r2-channel-synth: $(R2_CHANNEL)/synth/stamp
r2-channel-place: $(R2_CHANNEL)/place/stamp
r2-channel-route: $(R2_CHANNEL)/route/stamp
r2-channel-gds: $(R2_CHANNEL)/final/stamp
r2-channel-abstract: $(R2_CHANNEL)/abstract/stamp
r2-channel-equivalence: $(R2_CHANNEL)/equivalence/stamp

# ---- top, both revisions

# The top is synthesized again over release 2.0's partition views, from release 1.1's sources.
$(eval $(call synthesis_rule,iqe_top,$(R2_TOP),$(ECO_TOP_RTL),$(SDC_r2_iqe_top),iqe_channel,$(R2_CHANNEL)/abstract/iqe_channel_ss.lib $(SDC_r2_iqe_top)))
$(R2_TOP)/synth/stamp: $(ECO_SOURCE)/stamp $(R2_CHANNEL)/abstract/stamp

$(R2_TOP_REVB)/synth/stamp: $(R2_TOP)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name r2-iqe_top_revb-synth --in $(R2_TOP)/synth/synth.v --out $(@D)/synth.v \
	   -- cp $(R2_TOP)/synth/synth.v $(@D)/synth.v

# The tops' trees and ECO balance the partitions' clocks on the partition's own insertion figures.
R2_BALANCE := flow/r2/balance.tcl scripts/register_arrival.tcl $(R2_CHANNEL)/insertion/insertion_ss.txt $(R2_CHANNEL)/insertion/insertion_ff.txt

# $(call r2_top_rules,FOLDER,SETTINGS,MORE_SETTINGS)
define r2_top_rules
$(eval $(call r2_stage_rule,$(1),$(2),floorplan,synth,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3) flow/r2/floorplan_iqe_top.tcl $(R2_CHANNEL_VIEWS)))
$(eval $(call r2_stage_rule,$(1),$(2),pdn,floorplan,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3)))
$(eval $(call r2_stage_rule,$(1),$(2),scan,pdn,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3) $(R2_CHANNEL)/scan/chains.json))
$(eval $(call r2_stage_rule,$(1),$(2),place,scan,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3)))
$(eval $(call r2_stage_rule,$(1),$(2),cts,place,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3) $(R2_LATE) flow/r2/tree.tcl $(R2_BALANCE)))
$(eval $(call r2_stage_rule,$(1),$(2),route,cts,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3) $(R2_LATE)))
$(eval $(call r2_stage_rule,$(1),$(2),eco,route,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3) $(R2_LATE) $(R2_BALANCE)))
$(eval $(call r2_stage_rule,$(1),$(2),finish,eco,$(SDC_r2_iqe_top),$(R2_TOP_SETTINGS) $(3) $(R2_LATE)))
$(eval $(call eco_gds_rule,$(R2)/$(1),$(R2)/$(1)/finish/finish.def,$(R2_CHANNEL)/abstract/iqe_channel.lef,$(R2_CHANNEL)/final/final.gds,2.0))
$(R2)/$(1)/final/stamp: $(R2)/$(1)/finish/stamp $(R2_CHANNEL)/final/stamp $(R2_CHANNEL)/abstract/stamp
endef

$(eval $(call r2_top_rules,iqe_top,iqe_top_r2,))
$(eval $(call r2_top_rules,iqe_top_revb,iqe_top_revb_r2,flow/iqe_top_revb_r2.tcl))

r2-top-synth: $(R2_TOP)/synth/stamp
r2-top-place: $(R2_TOP)/place/stamp
r2-top-route: $(R2_TOP)/route/stamp
r2-top-gds: $(R2_TOP)/final/stamp
r2-top-revb-place: $(R2_TOP_REVB)/place/stamp
r2-top-revb-route: $(R2_TOP_REVB)/route/stamp
r2-top-revb-gds: $(R2_TOP_REVB)/final/stamp

# mean clock arrival at the partition's registers from its ports, at each corner, for the top's tree
$(R2_CHANNEL)/insertion/stamp: $(R2_CHANNEL)/finish/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel_r2 STAGE=insertion BUILD_DIR=$(R2_CHANNEL) FLOW_SDC=$(SDC_r2_iqe_channel) \
	 $(STAMP) $@ --name r2-iqe_channel-insertion \
	   --in flow/r2/insertion.tcl scripts/register_arrival.tcl flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS) $(R2_FLOW) \
	   $(call constraint_files,iqe_channel) $(R2_CHANNEL)/finish/finish.odb $(R2_CHANNEL)/finish/iqe_channel.spef \
	   --out $(foreach corner,ss ff,$(@D)/insertion_$(corner).txt) \
	   -- sh -c 'for corner in SS FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/r2/insertion.tcl,$(@D)/insertion_$$corner.log) || exit 1; done'

r2-channel-insertion: $(R2_CHANNEL)/insertion/stamp
$(R2_TOP)/cts/stamp $(R2_TOP_REVB)/cts/stamp: $(R2_CHANNEL)/insertion/stamp
$(R2_TOP)/eco/stamp $(R2_TOP_REVB)/eco/stamp: $(R2_CHANNEL)/insertion/stamp

# ---- sign-off of release 2.0 and our own checks on it

R2_CHECKS = $(CHECKS)/r2
R2_RUNS = $(SIGNOFF_RUNS)
R2_CHANNEL_FINAL = $(R2_RUNS)/iqe_channel_r2/layout/final.v

# $(call r2_top_checks,FOLDER,STRIP): scan shift through every chain, the reset check on the routed
# netlists, flat timing in both modes with the clock-balance figure, and the floorplan checks at
# release 2.0's figures, for one revision of the top
r2_top_checks = status=0; \
	$(PYTHON) scripts/scan_shift.py --level iqe_top --netlist $(R2_RUNS)/$(1)_r2/layout/final.v \
	  --chains $(R2)/$(1)/scan/chains.json --block iqe_channel --block-netlist $(R2_CHANNEL_FINAL) \
	  $(CHECK_CELLS) --out $(R2_CHECKS)/scan/$(1) --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/reset_check.py --name layout_$(1) --top-netlist $(R2_RUNS)/$(1)_r2/layout/final.v \
	  --block-netlist $(R2_CHANNEL_FINAL) $(CHECK_CELLS) --out $(R2_CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(R2_RUNS)/$(1)_r2/layout/final.v --block-netlist $(R2_CHANNEL_FINAL) \
	  --top-parasitics $(R2_RUNS)/$(1)_r2/parasitics --block-parasitics $(R2_RUNS)/iqe_channel_r2/parasitics \
	  --corners SS FF --modes func shift --timer '$(FLAT_TIMER)' --balance $(R2_BALANCE_LIMIT) \
	  --out $(R2_CHECKS)/flat_timing_$(1) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R2)/$(1)/place/place.def --settings flow/$(1)_r2.tcl \
	  --level iqe_top --floorplan $(R2)/$(1)/floorplan/floorplan.json --chains $(R2)/$(1)/scan/chains.json \
	  --block-chains $(R2)/iqe_channel/scan/chains.json --lef $(R2_CHANNEL)/abstract/iqe_channel.lef --strip $(2) || status=1; \
	[ $$status = 0 ]

# Clock balance across the levels: the mean arrival at each partition's registers within this many
# ps of the mean at the top's own, at SS and FF, both clocks and both modes
R2_BALANCE_LIMIT := 10

# Our own checks on release 2.0, as a shell list that adds each failing part to $$failed
r2_own_checks = \
	$(PYTHON) scripts/scan_shift.py --level iqe_channel --netlist $(R2_CHANNEL_FINAL) --chains $(R2)/iqe_channel/scan/chains.json \
	  $(CHECK_CELLS) --out $(R2_CHECKS)/scan/iqe_channel --simulator '$(GATE_SIMULATION)' || failed="$$failed check-scan-partition"; \
	$(PYTHON) scripts/reset_check.py --name rtl --rtl --rtl-dir $(ECO_SOURCE)/rtl --out $(R2_CHECKS)/reset \
	  --simulator '$(GATE_SIMULATION)' || failed="$$failed check-reset-rtl"; \
	$(PYTHON) scripts/reset_check.py --name synth --top-netlist $(R2_TOP)/synth/synth.v --block-netlist $(R2_CHANNEL)/synth/synth.v \
	  $(CHECK_CELLS) --out $(R2_CHECKS)/reset --simulator '$(GATE_SIMULATION)' || failed="$$failed check-reset-synth"; \
	{ $(call r2_top_checks,iqe_top,26); } || failed="$$failed checks-top"; \
	{ $(call r2_top_checks,iqe_top_revb,6); } || failed="$$failed checks-top-revb"; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R2_CHANNEL)/place/place.def --level iqe_channel \
	  --settings flow/iqe_channel_r2.tcl --floorplan $(R2_CHANNEL)/floorplan/floorplan.json \
	  --chains $(R2)/iqe_channel/scan/chains.json || failed="$$failed floorplan-partition"; \
	$(PYTHON) scripts/pin_diff.py $(R2_TOP)/finish/finish.def $(R2_TOP_REVB)/finish/finish.def || failed="$$failed pin-diff"; \
	$(PYTHON) scripts/pin_diff.py --partition $(R2_CHANNEL) --reports $(R2_RUNS)/iqe_top_r2/report.json \
	  $(R2_RUNS)/iqe_top_revb_r2/report.json $(R2_RUNS)/iqe_channel_r2/report.json || failed="$$failed partition-identity"

.PHONY: signoff-2.0 checks-2.0 r2-gds

r2-gds: $(R2_CHANNEL)/final/stamp $(R2_TOP)/final/stamp $(R2_TOP_REVB)/final/stamp $(R2_TOP)/synth/stamp

# own checks alone, on the sign-off runs that stand
checks-2.0:
	@mkdir -p $(R2_CHECKS); failed=""; \
	$(r2_own_checks); \
	if [ -n "$$failed" ]; then echo "checks-2.0: FAIL:$$failed"; exit 1; fi; \
	echo "checks-2.0: PASS"

# The partition's run comes first, since the tops' runs read its verdict. Every step runs, and only
# SIGNOFF PASS counts for a level.
signoff-2.0: r2-gds r2-channel-abstract
	@mkdir -p $(R2_CHECKS); failed=""; \
	for level in iqe_channel_r2 iqe_top_r2 iqe_top_revb_r2; do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(R2_RUNS)/$$level 2>&1 | tee $(R2_CHECKS)/signoff_$$level.log; \
	  verdict=$$(tail -n 1 $(R2_CHECKS)/signoff_$$level.log | cut -d' ' -f1,2); \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$level($${verdict#SIGNOFF })"; \
	done; \
	$(r2_own_checks); \
	if [ -n "$$failed" ]; then echo "signoff-2.0: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-2.0: PASS, every level of release 2.0 and every own check"

# ---- hand-off of release 2.0

# $(call r2_top_abstract_rule,FOLDER,SETTINGS): the finished top's LEF and Liberty, one corner a session
define r2_top_abstract_rule
$(1)/abstract/stamp: $(1)/finish/stamp $(R2_CHANNEL)/abstract/stamp FORCE
	@mkdir -p $$(@D)
	@DESIGN=$(2) STAGE=abstract BUILD_DIR=$(1) FLOW_SDC=$(SDC_r2_iqe_top) \
	 $$(STAMP) $$@ --name $(2)-abstract \
	   --in flow/r2/abstract.tcl $(R2_TOP_SETTINGS) flow/$(2).tcl $$(R2_FLOW) $$(R2_SDC_FILES_iqe_top) \
	   $(1)/finish/finish.odb $(1)/finish/iqe_top.spef $$(R2_CHANNEL_VIEWS) \
	   --out $(1)/abstract/iqe_top.lef $(foreach corner,ss tt ff,$(1)/abstract/iqe_top_$(corner).lib) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/r2/abstract.tcl,$$(@D)/abstract_$$$$corner.log) || exit 1; done'
endef

$(eval $(call r2_top_abstract_rule,$(R2_TOP),iqe_top_r2))
$(eval $(call r2_top_abstract_rule,$(R2_TOP_REVB),iqe_top_revb_r2))

$(eval $(call resolved_sdc_rule,$(R2_CHANNEL),iqe_channel,$(HANDOFF_RUNS)/iqe_channel_r2,))
$(eval $(call resolved_sdc_rule,$(R2_TOP),iqe_top,$(HANDOFF_RUNS)/iqe_top_r2,$(R2_CHANNEL)/abstract/iqe_channel_{corner}.lib))
$(eval $(call resolved_sdc_rule,$(R2_TOP_REVB),iqe_top,$(HANDOFF_RUNS)/iqe_top_revb_r2,$(R2_CHANNEL)/abstract/iqe_channel_{corner}.lib))

.PHONY: handoff-2.0 handoff

handoff-2.0: $(R2_TOP)/abstract/stamp $(R2_TOP_REVB)/abstract/stamp $(R2_CHANNEL)/sdc/stamp $(R2_TOP)/sdc/stamp $(R2_TOP_REVB)/sdc/stamp
	@status=0; \
	$(PYTHON) scripts/check_lef_access.py $(R2_CHANNEL)/abstract/iqe_channel.lef --macro iqe_channel --tech $(TECH_LEF) || status=1; \
	for top in iqe_top iqe_top_revb; do \
	  $(PYTHON) scripts/check_lef_access.py $(R2)/$$top/abstract/iqe_top.lef --macro iqe_top \
	    --def $(R2)/$$top/finish/finish.def --tech $(TECH_LEF) || status=1; \
	done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/handoff.py --release 2.0 --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF) --revision A B
	@for revision in A B; do \
	  (cd $(HANDOFF)/2.0/$$revision && grep -v '^#' MANIFEST | sha256sum -c --quiet) \
	    && echo "handoff 2.0 $$revision: every file matches MANIFEST" || exit 1; \
	done


# ---- release 2.0: congestion and density maps of the partition, and pictures of the finished layouts

.PHONY: r2-maps r2-pictures

# Congestion and density maps from the partition's routed DEF. The router routes it afresh on the
# partition's layers, so the maps show what the flow judged at global route.
r2-maps: $(R2_CHANNEL)/route/stamp
	@DEF=$(R2_CHANNEL)/route/route.def LAYERS=M2-M5 ADJUSTMENTS="M2 0.3 M3-M5 0.2" \
	  CONGESTION_IMAGE=$(R2_CHANNEL)/route/congestion.png DENSITY_IMAGE=$(R2_CHANNEL)/route/density.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/congestion.tcl > $(R2_CHANNEL)/route/maps.log 2>&1 \
	  || { tail -n 20 $(R2_CHANNEL)/route/maps.log; exit 1; }
	@grep '^congestion:' $(R2_CHANNEL)/route/maps.log
	@echo "wrote $(R2_CHANNEL)/route/congestion.png $(R2_CHANNEL)/route/density.png"

# finished layouts; the tops show the release 2.0 partition from its abstract
r2-pictures:
	@for folder in $(R2_CHANNEL) $(R2_TOP) $(R2_TOP_REVB); do \
	  def=$$folder/finish/finish.def; \
	  [ -f $$def ] || continue; \
	  blocks=; [ $$folder = $(R2_CHANNEL) ] || blocks=$(R2_CHANNEL)/abstract/iqe_channel.lef; \
	  DEF=$$def IMAGE=$$folder/finish/finish.png WIDTH=$(PICTURE_WIDTH) BLOCK_LEFS="$$blocks" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/r2/picture.tcl > $$folder/finish/picture.log 2>&1 \
	    && echo "wrote $$folder/finish/finish.png" || { tail -n 20 $$folder/finish/picture.log; exit 1; }; \
	done
