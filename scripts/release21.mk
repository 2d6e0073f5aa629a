# Release 2.1: spare cells on release 2.0's routed layouts at every level, and revision A's hold
# padding at the sequencer inputs trimmed. Each ECO starts from the level's release 2.0 database before
# fill, and release 2.0's finish step, unchanged, fills the rows and extends the notch pins.

R21 := $(BUILD)/r21
R21_CHANNEL := $(R21)/iqe_channel
R21_TOP := $(R21)/iqe_top
R21_TOP_REVB := $(R21)/iqe_top_revb
R21_ECO := flow/r21/eco.tcl flow/r21/spares.tcl flow/r21/settings.tcl

.PHONY: r21-channel-gds r21-channel-abstract r21-top-gds r21-top-revb-gds r21-gds

# $(call r21_rules,FOLDER,SETTINGS,SDC,MORE_INPUTS): the ECO and the finish of one level in build/r21
define r21_rules
$(R21)/$(1)/eco/stamp: $(R2)/$(1)/eco/stamp FORCE
	@mkdir -p $(R21)/$(1)/eco
	@DESIGN=$(2) STAGE=eco BUILD_DIR=$(R21)/$(1) START_DB=$(R2)/$(1)/eco/eco.odb FLOW_SDC=$(3) \
	 $$(STAMP) $$@ --name r21-$(1)-eco \
	   --in $(R21_ECO) flow/$(2).tcl $$(R2_FLOW) $$(R2_LATE) $$(R2_SDC_FILES_$(1)) $(R2)/$(1)/eco/eco.odb $(4) \
	   --out $(R21)/$(1)/eco/eco.odb $(R21)/$(1)/eco/eco.def $(R21)/$(1)/eco/spares.txt \
	   -- sh -c '$$(call layout,flow/r21/eco.tcl,$(R21)/$(1)/eco/eco.log)'

$(R21)/$(1)/finish/stamp: $(R21)/$(1)/eco/stamp FORCE
	@mkdir -p $(R21)/$(1)/finish
	@DESIGN=$(2) STAGE=finish BUILD_DIR=$(R21)/$(1) FLOW_SDC=$(3) \
	 $$(STAMP) $$@ --name r21-$(1)-finish \
	   --in flow/r2/finish.tcl flow/$(2).tcl $$(R2_FLOW) $$(R2_LATE) $$(R2_SDC_FILES_$(1)) $(R21)/$(1)/eco/eco.odb $(4) \
	   --out $(R21)/$(1)/finish/finish.odb $(R21)/$(1)/finish/finish.def \
	   -- sh -c '$$(call layout,flow/r2/finish.tcl,$(R21)/$(1)/finish/finish.log)'
endef

# ---- partition

$(eval $(call r21_rules,iqe_channel,iqe_channel_r2,$(SDC_r2_iqe_channel),$(R2_CHANNEL_INPUTS)))
$(eval $(call eco_gds_rule,$(R21_CHANNEL),$(R21_CHANNEL)/finish/finish.def,,,2.1))
$(R21_CHANNEL)/final/stamp: $(R21_CHANNEL)/finish/stamp

# The tops keep their placement over the partition, so its LEF must come out as release 2.0's, byte
# for byte; only the timing views change.
R21_CHANNEL_VIEWS := $(R21_CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(R21_CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(R21_CHANNEL)/abstract/stamp: $(R21_CHANNEL)/finish/stamp $(R2_CHANNEL)/abstract/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel_r2 STAGE=abstract BUILD_DIR=$(R21_CHANNEL) FLOW_SDC=$(SDC_r2_iqe_channel) \
	 $(STAMP) $@ --name r21-iqe_channel-abstract \
	   --in flow/r2/abstract.tcl flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS) $(R2_FLOW) $(call constraint_files,iqe_channel) \
	   $(R21_CHANNEL)/finish/finish.odb $(R21_CHANNEL)/finish/iqe_channel.spef $(R2_CHANNEL)/abstract/iqe_channel.lef \
	   --out $(R21_CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/r2/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done; \
	     cmp $(R2_CHANNEL)/abstract/iqe_channel.lef $(@D)/iqe_channel.lef \
	       || { echo "release 2.1: the partition LEF differs from that of release 2.0"; exit 1; }'

r21-channel-gds: $(R21_CHANNEL)/final/stamp
r21-channel-abstract: $(R21_CHANNEL)/abstract/stamp

# ---- tops, both revisions, over release 2.1's partition views

R21_TOP_INPUTS := $(R2_TOP_SETTINGS) $(R21_CHANNEL_VIEWS)
$(eval $(call r21_rules,iqe_top,iqe_top_r2,$(SDC_r2_iqe_top),$(R21_TOP_INPUTS) flow/r21/hold.tcl))
$(eval $(call r21_rules,iqe_top_revb,iqe_top_revb_r2,$(SDC_r2_iqe_top),$(R21_TOP_INPUTS) flow/iqe_top_revb_r2.tcl))
$(R21_TOP)/eco/stamp $(R21_TOP_REVB)/eco/stamp: $(R21_CHANNEL)/abstract/stamp

define r21_top_gds
$(eval $(call eco_gds_rule,$(R21)/$(1),$(R21)/$(1)/finish/finish.def,$(R21_CHANNEL)/abstract/iqe_channel.lef,$(R21_CHANNEL)/final/final.gds,2.1))
$(R21)/$(1)/final/stamp: $(R21)/$(1)/finish/stamp $(R21_CHANNEL)/final/stamp $(R21_CHANNEL)/abstract/stamp
endef
$(eval $(call r21_top_gds,iqe_top))
$(eval $(call r21_top_gds,iqe_top_revb))

r21-top-gds: $(R21_TOP)/final/stamp
r21-top-revb-gds: $(R21_TOP_REVB)/final/stamp
r21-gds: $(R21_CHANNEL)/final/stamp $(R21_CHANNEL)/abstract/stamp $(R21_TOP)/final/stamp $(R21_TOP_REVB)/final/stamp

# ---- sign-off of release 2.1 and our own checks on it

R21_CHECKS = $(CHECKS)/r21
R21_CHANNEL_FINAL = $(SIGNOFF_RUNS)/iqe_channel_r21/layout/final.v

# The spare plan's held register-to-cluster distances and cluster counts (specification, release 2.1),
# and revision B's keep-out box in the spine at the notch's inner corner
R21_SPARES_iqe_channel := --clusters 26 --max-distance 14
R21_SPARES_iqe_top := --clusters 47 --max-distance 28
R21_SPARES_iqe_top_revb := --clusters 44 --max-distance 28 --keep-out 233.5 95.58 283.5 119.61

# Revision A's trimmed sequencer inputs, whose worst slacks flat timing reports on their own
R21_ENDPOINTS_iqe_top := --endpoints 'u_load_pipe_*.stage1_index*/D'

# $(call r21_top_checks,FOLDER,STRIP): release 2.0's checks of one top revision on release 2.1's
# layouts, and the spare check
r21_top_checks = status=0; \
	$(PYTHON) scripts/scan_shift.py --level iqe_top --netlist $(SIGNOFF_RUNS)/$(1)_r21/layout/final.v \
	  --chains $(R2)/$(1)/scan/chains.json --block iqe_channel --block-netlist $(R21_CHANNEL_FINAL) \
	  $(CHECK_CELLS) --out $(R21_CHECKS)/scan/$(1) --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/reset_check.py --name layout_$(1) --top-netlist $(SIGNOFF_RUNS)/$(1)_r21/layout/final.v \
	  --block-netlist $(R21_CHANNEL_FINAL) $(CHECK_CELLS) --out $(R21_CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(SIGNOFF_RUNS)/$(1)_r21/layout/final.v --block-netlist $(R21_CHANNEL_FINAL) \
	  --top-parasitics $(SIGNOFF_RUNS)/$(1)_r21/parasitics --block-parasitics $(SIGNOFF_RUNS)/iqe_channel_r21/parasitics \
	  --corners SS FF --modes func shift --timer '$(FLAT_TIMER)' --balance $(R2_BALANCE_LIMIT) $(R21_ENDPOINTS_$(1)) \
	  --out $(R21_CHECKS)/flat_timing_$(1) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R21)/$(1)/finish/finish.def --settings flow/$(1)_r2.tcl \
	  --level iqe_top --floorplan $(R2)/$(1)/floorplan/floorplan.json --chains $(R2)/$(1)/scan/chains.json \
	  --block-chains $(R2)/iqe_channel/scan/chains.json --lef $(R21_CHANNEL)/abstract/iqe_channel.lef --strip $(2) || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(R21)/$(1)/finish/finish.def $(R21_SPARES_$(1)) \
	  --out $(R21_CHECKS)/spares_$(1).txt || status=1; \
	[ $$status = 0 ]

# Our own checks on release 2.1, as a shell list that adds each failing part to $$failed
r21_own_checks = \
	$(PYTHON) scripts/scan_shift.py --level iqe_channel --netlist $(R21_CHANNEL_FINAL) --chains $(R2)/iqe_channel/scan/chains.json \
	  $(CHECK_CELLS) --out $(R21_CHECKS)/scan/iqe_channel --simulator '$(GATE_SIMULATION)' || failed="$$failed check-scan-partition"; \
	{ $(call r21_top_checks,iqe_top,26); } || failed="$$failed checks-top"; \
	{ $(call r21_top_checks,iqe_top_revb,6); } || failed="$$failed checks-top-revb"; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R21_CHANNEL)/finish/finish.def --level iqe_channel \
	  --settings flow/iqe_channel_r2.tcl --floorplan $(R2_CHANNEL)/floorplan/floorplan.json \
	  --chains $(R2)/iqe_channel/scan/chains.json || failed="$$failed floorplan-partition"; \
	$(PYTHON) scripts/check_spares.py --def $(R21_CHANNEL)/finish/finish.def $(R21_SPARES_iqe_channel) \
	  --out $(R21_CHECKS)/spares_iqe_channel.txt || failed="$$failed spares-partition"; \
	$(PYTHON) scripts/pin_diff.py $(R21_TOP)/finish/finish.def $(R21_TOP_REVB)/finish/finish.def || failed="$$failed pin-diff"; \
	$(PYTHON) scripts/pin_diff.py --partition $(R21_CHANNEL) --reports $(SIGNOFF_RUNS)/iqe_top_r21/report.json \
	  $(SIGNOFF_RUNS)/iqe_top_revb_r21/report.json $(SIGNOFF_RUNS)/iqe_channel_r21/report.json || failed="$$failed partition-identity"

.PHONY: signoff-2.1 checks-2.1

# own checks alone, on the sign-off runs that stand
checks-2.1:
	@mkdir -p $(R21_CHECKS); failed=""; \
	$(r21_own_checks); \
	if [ -n "$$failed" ]; then echo "checks-2.1: FAIL:$$failed"; exit 1; fi; \
	echo "checks-2.1: PASS"

# The partition's run comes first, since the tops' runs read its verdict. Every step runs, and only
# SIGNOFF PASS counts for a level.
signoff-2.1: r21-gds
	@mkdir -p $(R21_CHECKS); failed=""; \
	for level in iqe_channel_r21 iqe_top_r21 iqe_top_revb_r21; do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_RUNS)/$$level 2>&1 | tee $(R21_CHECKS)/signoff_$$level.log; \
	  verdict=$$(tail -n 1 $(R21_CHECKS)/signoff_$$level.log | cut -d' ' -f1,2); \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$level($${verdict#SIGNOFF })"; \
	done; \
	$(r21_own_checks); \
	if [ -n "$$failed" ]; then echo "signoff-2.1: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-2.1: PASS, every level of release 2.1 and every own check"

# ---- hand-off of release 2.1

# $(call r21_top_abstract_rule,FOLDER,SETTINGS): the finished top's LEF and Liberty, one corner a session
define r21_top_abstract_rule
$(1)/abstract/stamp: $(1)/finish/stamp $(R21_CHANNEL)/abstract/stamp FORCE
	@mkdir -p $$(@D)
	@DESIGN=$(2) STAGE=abstract BUILD_DIR=$(1) FLOW_SDC=$(SDC_r2_iqe_top) \
	 $$(STAMP) $$@ --name $(2)-abstract-2.1 \
	   --in flow/r2/abstract.tcl $(R2_TOP_SETTINGS) flow/$(2).tcl $$(R2_FLOW) $$(R2_SDC_FILES_iqe_top) \
	   $(1)/finish/finish.odb $(1)/finish/iqe_top.spef $$(R21_CHANNEL_VIEWS) \
	   --out $(1)/abstract/iqe_top.lef $(foreach corner,ss tt ff,$(1)/abstract/iqe_top_$(corner).lib) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/r2/abstract.tcl,$$(@D)/abstract_$$$$corner.log) || exit 1; done'
endef

$(eval $(call r21_top_abstract_rule,$(R21_TOP),iqe_top_r2))
$(eval $(call r21_top_abstract_rule,$(R21_TOP_REVB),iqe_top_revb_r2))

$(eval $(call resolved_sdc_rule,$(R21_CHANNEL),iqe_channel,$(HANDOFF_RUNS)/iqe_channel_r21,))
$(eval $(call resolved_sdc_rule,$(R21_TOP),iqe_top,$(HANDOFF_RUNS)/iqe_top_r21,$(R21_CHANNEL)/abstract/iqe_channel_{corner}.lib))
$(eval $(call resolved_sdc_rule,$(R21_TOP_REVB),iqe_top,$(HANDOFF_RUNS)/iqe_top_revb_r21,$(R21_CHANNEL)/abstract/iqe_channel_{corner}.lib))

.PHONY: handoff-2.1

handoff-2.1: $(R21_TOP)/abstract/stamp $(R21_TOP_REVB)/abstract/stamp $(R21_CHANNEL)/sdc/stamp $(R21_TOP)/sdc/stamp $(R21_TOP_REVB)/sdc/stamp
	@status=0; \
	$(PYTHON) scripts/check_lef_access.py $(R21_CHANNEL)/abstract/iqe_channel.lef --macro iqe_channel --tech $(TECH_LEF) || status=1; \
	for top in iqe_top iqe_top_revb; do \
	  $(PYTHON) scripts/check_lef_access.py $(R21)/$$top/abstract/iqe_top.lef --macro iqe_top \
	    --def $(R21)/$$top/finish/finish.def --tech $(TECH_LEF) || status=1; \
	done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/handoff.py --release 2.1 --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF) --revision A B
	@for revision in A B; do \
	  (cd $(HANDOFF)/2.1/$$revision && grep -v '^#' MANIFEST | sha256sum -c --quiet) \
	    && echo "handoff 2.1 $$revision: every file matches MANIFEST" || exit 1; \
	done


# ---- pictures of release 2.1's finished layouts, the spare clusters boxed and labelled

.PHONY: r21-pictures

# The partition's cells show at 800 pixels. The tops' cells are under a pixel at 1400, so their signal
# wires on M1 to M3 show where the logic lies.
r21-pictures:
	@for level in iqe_channel iqe_top iqe_top_revb; do \
	  folder=$(R21)/$$level/finish; \
	  [ -f $$folder/finish.def ] || { echo "r21-pictures: no $$folder/finish.def, make r21-gds first"; exit 1; }; \
	  if [ $$level = iqe_channel ]; then width=800; blocks=; layers=; \
	  else width=1400; blocks=$(R21_CHANNEL)/abstract/iqe_channel.lef; layers="M1 M2 M3"; fi; \
	  DEF=$$folder/finish.def IMAGE=$$folder/spares.png WIDTH=$$width BLOCK_LEFS="$$blocks" WIRE_LAYERS="$$layers" \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/r21/picture.tcl > $$folder/spares_picture.log 2>&1 \
	    || { tail -n 20 $$folder/spares_picture.log; exit 1; }; \
	  grep '^spares picture:' $$folder/spares_picture.log; \
	done
