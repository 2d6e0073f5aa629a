# Release 2.2: FMT and REVISION, made in metal through release 2.1's spare cells. Each level's change is
# one stage on release 2.1's finished database, which writes the level's final views.

R22 := $(BUILD)/r22
R22_CHANNEL := $(R22)/iqe_channel
R22_TOP := $(R22)/iqe_top
R22_TOP_REVB := $(R22)/iqe_top_revb
R22_ECO := flow/r22/eco.tcl flow/r22/plan.tcl flow/r22/wires.tcl
SDC_r22_iqe_channel := constraints/r22/iqe_channel_flow.sdc
R22_SDC_FILES_iqe_channel := $(R2_SDC_FILES_iqe_channel) $(sort $(wildcard constraints/r22/iqe_channel_*.sdc))

.PHONY: r22-channel-gds r22-channel-abstract r22-top-gds r22-top-revb-gds r22-gds

# $(call r22_rules,FOLDER,SETTINGS,SDC,SDC_FILES,MORE_INPUTS): the change of one level in build/r22
define r22_rules
$(R22)/$(1)/finish/stamp: $(R21)/$(1)/finish/stamp FORCE
	@mkdir -p $(R22)/$(1)/finish
	@DESIGN=$(2) STAGE=finish BUILD_DIR=$(R22)/$(1) START_DB=$(R21)/$(1)/finish/finish.odb FLOW_SDC=$(3) \
	 $$(STAMP) $$@ --name r22-$(1)-eco \
	   --in $(R22_ECO) flow/$(2).tcl $$(R2_FLOW) $$(R2_LATE) $(4) $(R21)/$(1)/finish/finish.odb $(5) \
	   --out $(R22)/$(1)/finish/finish.odb $(R22)/$(1)/finish/finish.def $(R22)/$(1)/finish/used_spares.csv \
	   -- sh -c '$$(call layout,flow/r22/eco.tcl,$(R22)/$(1)/finish/eco.log)'
endef

# ---- partition

$(eval $(call r22_rules,iqe_channel,iqe_channel_r2,$(SDC_r22_iqe_channel),$(R22_SDC_FILES_iqe_channel),$(R2_CHANNEL_INPUTS)))
$(eval $(call eco_gds_rule,$(R22_CHANNEL),$(R22_CHANNEL)/finish/finish.def,,,2.2))
$(R22_CHANNEL)/final/stamp: $(R22_CHANNEL)/finish/stamp

# The tops keep their placement over the partition, so its LEF must come out as release 2.1's, byte
# for byte; only the timing views change.
R22_CHANNEL_VIEWS := $(R22_CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(R22_CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(R22_CHANNEL)/abstract/stamp: $(R22_CHANNEL)/finish/stamp $(R21_CHANNEL)/abstract/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel_r2 STAGE=abstract BUILD_DIR=$(R22_CHANNEL) FLOW_SDC=$(SDC_r22_iqe_channel) \
	 $(STAMP) $@ --name r22-iqe_channel-abstract \
	   --in flow/r2/abstract.tcl flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS) $(R2_FLOW) $(R22_SDC_FILES_iqe_channel) \
	   $(R22_CHANNEL)/finish/finish.odb $(R22_CHANNEL)/finish/iqe_channel.spef $(R21_CHANNEL)/abstract/iqe_channel.lef \
	   --out $(R22_CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/r2/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done; \
	     cmp $(R21_CHANNEL)/abstract/iqe_channel.lef $(@D)/iqe_channel.lef \
	       || { echo "release 2.2: the partition LEF differs from that of release 2.1"; exit 1; }'

r22-channel-gds: $(R22_CHANNEL)/final/stamp
r22-channel-abstract: $(R22_CHANNEL)/abstract/stamp

# ---- tops, both revisions, over release 2.2's partition views

R22_TOP_INPUTS := $(R2_TOP_SETTINGS) $(R22_CHANNEL_VIEWS)
$(eval $(call r22_rules,iqe_top,iqe_top_r2,$(SDC_r2_iqe_top),$(R2_SDC_FILES_iqe_top),$(R22_TOP_INPUTS)))
$(eval $(call r22_rules,iqe_top_revb,iqe_top_revb_r2,$(SDC_r2_iqe_top),$(R2_SDC_FILES_iqe_top),$(R22_TOP_INPUTS) flow/iqe_top_revb_r2.tcl))
$(R22_TOP)/finish/stamp $(R22_TOP_REVB)/finish/stamp: $(R22_CHANNEL)/abstract/stamp

define r22_top_gds
$(eval $(call eco_gds_rule,$(R22)/$(1),$(R22)/$(1)/finish/finish.def,$(R22_CHANNEL)/abstract/iqe_channel.lef,$(R22_CHANNEL)/final/final.gds,2.2))
$(R22)/$(1)/final/stamp: $(R22)/$(1)/finish/stamp $(R22_CHANNEL)/final/stamp $(R22_CHANNEL)/abstract/stamp
endef
$(eval $(call r22_top_gds,iqe_top))
$(eval $(call r22_top_gds,iqe_top_revb))

r22-top-gds: $(R22_TOP)/final/stamp
r22-top-revb-gds: $(R22_TOP_REVB)/final/stamp
r22-gds: $(R22_CHANNEL)/final/stamp $(R22_CHANNEL)/abstract/stamp $(R22_TOP)/final/stamp $(R22_TOP_REVB)/final/stamp

# ---- sources of release 2.2: release 1.1's patched copy with release 2.2's patches on top

R22_SOURCE := $(R22)/src
R22_PATCHES := $(ECO_PATCHES) eco/r22/rtl.patch eco/r22/model.patch eco/r22/bench.patch

$(R22_SOURCE)/stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name r22-source --in $(ECO_FOLDERS) $(R22_PATCHES) --out $(R22_SOURCE)/files.txt \
	   -- sh -c 'rm -rf $(addprefix $(R22_SOURCE)/,$(ECO_FOLDERS)) && cp -r $(ECO_FOLDERS) $(R22_SOURCE)/ && \
	     for patch in $(R22_PATCHES); do \
	       patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(R22_SOURCE) < $$patch || exit 1; \
	     done && \
	     cd $(R22_SOURCE) && find $(ECO_FOLDERS) -type f | sort | xargs sha256sum > files.txt'

r22-source: $(R22_SOURCE)/stamp

# Resynthesis of the patched sources gives the reference that the equivalence checks read. The spare
# register that holds FMT has no match in this netlist, so synthesis takes release 2.1's constraints.
R22_CHANNEL_RTL = $(patsubst rtl/%,$(R22_SOURCE)/rtl/%,$(CHANNEL_RTL))
R22_TOP_RTL = $(patsubst rtl/%,$(R22_SOURCE)/rtl/%,$(TOP_RTL))
$(eval $(call synthesis_rule,iqe_channel,$(R22)/synth/iqe_channel,$(R22_CHANNEL_RTL),$(SDC_iqe_channel),,))
$(eval $(call synthesis_rule,iqe_top,$(R22)/synth/iqe_top,$(R22_TOP_RTL),$(SDC_r2_iqe_top),iqe_channel,$(R22_CHANNEL)/abstract/iqe_channel_ss.lib $(SDC_r2_iqe_top)))
$(R22)/synth/iqe_channel/synth/stamp: $(R22_SOURCE)/stamp
$(R22)/synth/iqe_top/synth/stamp: $(R22_SOURCE)/stamp $(R22_CHANNEL)/abstract/stamp

.PHONY: r22-source r22-synth
r22-synth: $(R22)/synth/iqe_channel/synth/stamp $(R22)/synth/iqe_top/synth/stamp

# ---- sign-off of release 2.2 and our own checks on it

R22_CHECKS = $(CHECKS)/r22
R22_CHANNEL_FINAL = $(SIGNOFF_RUNS)/iqe_channel_r22/layout/final.v
R22_USED_iqe_channel := $(R22_CHANNEL)/finish/used_spares.csv

# Held register-to-cluster distance of each kind with the used spares taken out (specification,
# release 2.2), and release 2.1's held figures beside them for information
R22_SPARES_iqe_channel := --clusters 26 --max-distance 14 \
	--kind-distance reg=13 nand2=13 nor2=19 inv=13 buf=13 aoi21=19 oai21=13 xor2=19
R22_SPARES_iqe_top := --clusters 47 --max-distance 28 \
	--kind-distance reg=32 nand2=32 nor2=42 inv=42 buf=21 aoi21=42 oai21=32 xor2=21
R22_SPARES_iqe_top_revb := --clusters 44 --max-distance 28 --keep-out 233.5 95.58 283.5 119.61 \
	--kind-distance reg=31 nand2=31 nor2=42 inv=42 buf=28 aoi21=42 oai21=31 xor2=28

# $(call r22_top_checks,FOLDER,STRIP): release 2.1's checks of one top revision on release 2.2's
# layouts, each told of both levels' used spares
r22_top_checks = status=0; \
	$(PYTHON) scripts/scan_shift.py --level iqe_top --netlist $(SIGNOFF_RUNS)/$(1)_r22/layout/final.v \
	  --chains $(R2)/$(1)/scan/chains.json --block iqe_channel --block-netlist $(R22_CHANNEL_FINAL) \
	  --used-spares $(R22)/$(1)/finish/used_spares.csv --block-used-spares $(R22_USED_iqe_channel) \
	  $(CHECK_CELLS) --out $(R22_CHECKS)/scan/$(1) --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/reset_check.py --name layout_$(1) --top-netlist $(SIGNOFF_RUNS)/$(1)_r22/layout/final.v \
	  --block-netlist $(R22_CHANNEL_FINAL) $(CHECK_CELLS) --out $(R22_CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(SIGNOFF_RUNS)/$(1)_r22/layout/final.v --block-netlist $(R22_CHANNEL_FINAL) \
	  --top-parasitics $(SIGNOFF_RUNS)/$(1)_r22/parasitics --block-parasitics $(SIGNOFF_RUNS)/iqe_channel_r22/parasitics \
	  --corners SS FF --modes func shift --timer '$(FLAT_TIMER)' --balance $(R2_BALANCE_LIMIT) $(R21_ENDPOINTS_$(1)) \
	  --used-spares $(R22)/$(1)/finish/used_spares.csv --block-used-spares $(R22_USED_iqe_channel) \
	  --out $(R22_CHECKS)/flat_timing_$(1) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R22)/$(1)/finish/finish.def --settings flow/$(1)_r2.tcl \
	  --level iqe_top --floorplan $(R2)/$(1)/floorplan/floorplan.json --chains $(R2)/$(1)/scan/chains.json \
	  --block-chains $(R2)/iqe_channel/scan/chains.json --lef $(R22_CHANNEL)/abstract/iqe_channel.lef --strip $(2) \
	  --used-spares $(R22)/$(1)/finish/used_spares.csv || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(R22)/$(1)/finish/finish.def $(R22_SPARES_$(1)) \
	  --used $(R22)/$(1)/finish/used_spares.csv --out $(R22_CHECKS)/spares_$(1).txt || status=1; \
	[ $$status = 0 ]

# Our own checks on release 2.2, as a shell list that adds each failing part to $$failed
r22_own_checks = \
	$(PYTHON) scripts/scan_shift.py --level iqe_channel --netlist $(R22_CHANNEL_FINAL) --chains $(R2)/iqe_channel/scan/chains.json \
	  --used-spares $(R22_USED_iqe_channel) \
	  $(CHECK_CELLS) --out $(R22_CHECKS)/scan/iqe_channel --simulator '$(GATE_SIMULATION)' || failed="$$failed check-scan-partition"; \
	$(PYTHON) scripts/reset_check.py --name rtl --rtl --rtl-dir $(R22_SOURCE)/rtl --out $(R22_CHECKS)/reset \
	  --simulator '$(GATE_SIMULATION)' || failed="$$failed check-reset-rtl"; \
	{ $(call r22_top_checks,iqe_top,26); } || failed="$$failed checks-top"; \
	{ $(call r22_top_checks,iqe_top_revb,6); } || failed="$$failed checks-top-revb"; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R22_CHANNEL)/finish/finish.def --level iqe_channel \
	  --settings flow/iqe_channel_r2.tcl --floorplan $(R2_CHANNEL)/floorplan/floorplan.json \
	  --chains $(R2)/iqe_channel/scan/chains.json --used-spares $(R22_USED_iqe_channel) || failed="$$failed floorplan-partition"; \
	$(PYTHON) scripts/check_spares.py --def $(R22_CHANNEL)/finish/finish.def $(R22_SPARES_iqe_channel) \
	  --used $(R22_USED_iqe_channel) --out $(R22_CHECKS)/spares_iqe_channel.txt || failed="$$failed spares-partition"; \
	$(PYTHON) scripts/pin_diff.py $(R22_TOP)/finish/finish.def $(R22_TOP_REVB)/finish/finish.def || failed="$$failed pin-diff"; \
	$(PYTHON) scripts/pin_diff.py --partition $(R22_CHANNEL) --reports $(SIGNOFF_RUNS)/iqe_top_r22/report.json \
	  $(SIGNOFF_RUNS)/iqe_top_revb_r22/report.json $(SIGNOFF_RUNS)/iqe_channel_r22/report.json || failed="$$failed partition-identity"

.PHONY: signoff-2.2 checks-2.2

# own checks alone, on the sign-off runs that stand
checks-2.2:
	@mkdir -p $(R22_CHECKS); failed=""; \
	$(r22_own_checks); \
	if [ -n "$$failed" ]; then echo "checks-2.2: FAIL:$$failed"; exit 1; fi; \
	echo "checks-2.2: PASS"

# The partition's run comes first, since the tops' runs read its verdict. Every step runs, and only
# SIGNOFF PASS counts for a level.
signoff-2.2: r22-gds r22-synth
	@mkdir -p $(R22_CHECKS); failed=""; \
	for level in iqe_channel_r22 iqe_top_r22 iqe_top_revb_r22; do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_RUNS)/$$level 2>&1 | tee $(R22_CHECKS)/signoff_$$level.log; \
	  verdict=$$(tail -n 1 $(R22_CHECKS)/signoff_$$level.log | cut -d' ' -f1,2); \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$level($${verdict#SIGNOFF })"; \
	done; \
	$(r22_own_checks); \
	if [ -n "$$failed" ]; then echo "signoff-2.2: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-2.2: PASS, every level of release 2.2 and every own check"

# ---- hand-off of release 2.2

# $(call r22_top_abstract_rule,FOLDER,SETTINGS,RELEASE_21_FOLDER): the finished top's LEF and Liberty,
# one corner a session. The chip keeps its placement of the top, so the LEF must come out as release
# 2.1's of the same revision, byte for byte.
define r22_top_abstract_rule
$(1)/abstract/stamp: $(1)/finish/stamp $(R22_CHANNEL)/abstract/stamp $(3)/abstract/stamp FORCE
	@mkdir -p $$(@D)
	@DESIGN=$(2) STAGE=abstract BUILD_DIR=$(1) FLOW_SDC=$(SDC_r2_iqe_top) \
	 $$(STAMP) $$@ --name $(2)-abstract-2.2 \
	   --in flow/r2/abstract.tcl $(R2_TOP_SETTINGS) flow/$(2).tcl $$(R2_FLOW) $$(R2_SDC_FILES_iqe_top) \
	   $(1)/finish/finish.odb $(1)/finish/iqe_top.spef $$(R22_CHANNEL_VIEWS) $(3)/abstract/iqe_top.lef \
	   --out $(1)/abstract/iqe_top.lef $(foreach corner,ss tt ff,$(1)/abstract/iqe_top_$(corner).lib) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/r2/abstract.tcl,$$(@D)/abstract_$$$$corner.log) || exit 1; done; \
	     cmp $(3)/abstract/iqe_top.lef $$(@D)/iqe_top.lef \
	       || { echo "release 2.2: the LEF of $(notdir $(1)) differs from that of release 2.1"; exit 1; }'
endef

$(eval $(call r22_top_abstract_rule,$(R22_TOP),iqe_top_r2,$(R21_TOP)))
$(eval $(call r22_top_abstract_rule,$(R22_TOP_REVB),iqe_top_revb_r2,$(R21_TOP_REVB)))

# The partition's sign-off reads release 2.2's own mode files, which source release 2.1's and add
# FMT's crossing by the spare register's name, so the shared rule's default constraints do not apply.
R22_RUN_iqe_channel := $(HANDOFF_RUNS)/iqe_channel_r22

$(R22_CHANNEL)/sdc/stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name iqe_channel-sdc-2.2 \
	   --in scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/gate_netlist.py $(R22_SDC_FILES_iqe_channel) \
	   $(R22_RUN_iqe_channel)/layout/final.odb $(foreach corner,$(SDC_CORNERS),$(R22_RUN_iqe_channel)/parasitics/$(corner).spef) \
	   $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(R22_RUN_iqe_channel)/timing/$(mode)/$(corner)/sta.tsv)) \
	   --out $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(@D)/iqe_channel_$(mode)_$(call lc,$(corner)).sdc)) \
	   -- $(PYTHON) scripts/handoff_sdc.py --design iqe_channel --sdc 'constraints/r22/{design}_{mode}.sdc' \
	     --signoff $(R22_RUN_iqe_channel) --out $(@D) --modes $(SDC_MODES) --corners $(SDC_CORNERS) \
	     --timer '$(OPENROAD) -no_splash -exit {script}' --jobs $(SDC_JOBS)

$(eval $(call resolved_sdc_rule,$(R22_TOP),iqe_top,$(HANDOFF_RUNS)/iqe_top_r22,$(R22_CHANNEL)/abstract/iqe_channel_{corner}.lib))
$(eval $(call resolved_sdc_rule,$(R22_TOP_REVB),iqe_top,$(HANDOFF_RUNS)/iqe_top_revb_r22,$(R22_CHANNEL)/abstract/iqe_channel_{corner}.lib))

.PHONY: handoff-2.2

handoff-2.2: $(R22_CHANNEL)/abstract/stamp $(R22_TOP)/abstract/stamp $(R22_TOP_REVB)/abstract/stamp \
	$(R22_CHANNEL)/sdc/stamp $(R22_TOP)/sdc/stamp $(R22_TOP_REVB)/sdc/stamp
	@status=0; \
	$(PYTHON) scripts/check_lef_access.py $(R22_CHANNEL)/abstract/iqe_channel.lef --macro iqe_channel --tech $(TECH_LEF) || status=1; \
	for top in iqe_top iqe_top_revb; do \
	  $(PYTHON) scripts/check_lef_access.py $(R22)/$$top/abstract/iqe_top.lef --macro iqe_top \
	    --def $(R22)/$$top/finish/finish.def --tech $(TECH_LEF) || status=1; \
	done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/handoff.py --release 2.2 --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF) --revision A B
	@for revision in A B; do \
	  (cd $(HANDOFF)/2.2/$$revision && grep -v '^#' MANIFEST | sha256sum -c --quiet) \
	    && echo "handoff 2.2 $$revision: every file matches MANIFEST" || exit 1; \
	done

# ---- pictures of the metal change

.PHONY: r22-pictures

# The partition is drawn whole. Each top is drawn around the ring master and the two bit clusters,
# since its new nets run only some 60 um along the channel.
r22-pictures:
	@for level in iqe_channel iqe_top iqe_top_revb; do \
	  folder=$(R22)/$$level/finish; \
	  [ -f $$folder/finish.def ] || { echo "r22-pictures: no $$folder/finish.def, make r22-gds first"; exit 1; }; \
	  if [ $$level = iqe_channel ]; then width=700; margin=; blocks=; \
	  else width=900; margin=10; blocks=$(R22_CHANNEL)/abstract/iqe_channel.lef; fi; \
	  DEF=$$folder/finish.def USED=$$folder/used_spares.csv IMAGE=$$folder/eco.png WIDTH=$$width MARGIN=$$margin \
	    BLOCK_LEFS="$$blocks" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(THREADS) \
	    flow/r22/picture.tcl > $$folder/eco_picture.log 2>&1 || { tail -n 20 $$folder/eco_picture.log; exit 1; }; \
	  grep '^eco picture: [0-9]' $$folder/eco_picture.log || exit 1; \
	done
