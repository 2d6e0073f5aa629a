# Release 2.3: STATUS.XFER no longer reads 1 in the first clk_ring cycle of a crossing's reset, made in
# metal through release 2.1's spare cells. Each level's change is one stage on release 2.2's finished
# database, which writes the level's final views.

R23 := $(BUILD)/r23
R23_CHANNEL := $(R23)/iqe_channel
R23_TOP := $(R23)/iqe_top
R23_TOP_REVB := $(R23)/iqe_top_revb
R23_ECO := flow/r22/eco.tcl flow/r23/plan.tcl flow/r22/wires.tcl

.PHONY: r23-channel-gds r23-channel-abstract r23-top-gds r23-top-revb-gds r23-gds

# $(call r23_rules,FOLDER,SETTINGS,SDC,SDC_FILES,MORE_INPUTS): the change of one level in build/r23.
# The level's list of used spares holds release 2.2's rows and then release 2.3's.
define r23_rules
$(R23)/$(1)/finish/stamp: $(R22)/$(1)/finish/stamp FORCE
	@mkdir -p $(R23)/$(1)/finish
	@DESIGN=$(2) STAGE=finish BUILD_DIR=$(R23)/$(1) START_DB=$(R22)/$(1)/finish/finish.odb FLOW_SDC=$(3) \
	 ECO_PLAN=flow/r23/plan.tcl \
	 $$(STAMP) $$@ --name r23-$(1)-eco \
	   --in $(R23_ECO) flow/$(2).tcl $$(R2_FLOW) $$(R2_LATE) $(4) $(R22)/$(1)/finish/finish.odb \
	   $(R22)/$(1)/finish/used_spares.csv $(5) \
	   --out $(R23)/$(1)/finish/finish.odb $(R23)/$(1)/finish/finish.def $(R23)/$(1)/finish/used_spares.csv \
	   $(R23)/$(1)/finish/used_spares_2.3.csv \
	   -- sh -c '$$(call layout,flow/r22/eco.tcl,$(R23)/$(1)/finish/eco.log) && \
	     mv $(R23)/$(1)/finish/used_spares.csv $(R23)/$(1)/finish/used_spares_2.3.csv && \
	     { cat $(R22)/$(1)/finish/used_spares.csv; tail -n +2 $(R23)/$(1)/finish/used_spares_2.3.csv; } \
	       > $(R23)/$(1)/finish/used_spares.csv'
endef

# ---- partition

$(eval $(call r23_rules,iqe_channel,iqe_channel_r2,$(SDC_r22_iqe_channel),$(R22_SDC_FILES_iqe_channel),$(R2_CHANNEL_INPUTS)))
$(eval $(call eco_gds_rule,$(R23_CHANNEL),$(R23_CHANNEL)/finish/finish.def,,,2.3))
$(R23_CHANNEL)/final/stamp: $(R23_CHANNEL)/finish/stamp

# The tops keep their placement over the partition, so its LEF must come out as release 2.2's, byte
# for byte; only the timing views change.
R23_CHANNEL_VIEWS := $(R23_CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(R23_CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(R23_CHANNEL)/abstract/stamp: $(R23_CHANNEL)/finish/stamp $(R22_CHANNEL)/abstract/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel_r2 STAGE=abstract BUILD_DIR=$(R23_CHANNEL) FLOW_SDC=$(SDC_r22_iqe_channel) \
	 $(STAMP) $@ --name r23-iqe_channel-abstract \
	   --in flow/r2/abstract.tcl flow/iqe_channel_r2.tcl $(R2_CHANNEL_INPUTS) $(R2_FLOW) $(R22_SDC_FILES_iqe_channel) \
	   $(R23_CHANNEL)/finish/finish.odb $(R23_CHANNEL)/finish/iqe_channel.spef $(R22_CHANNEL)/abstract/iqe_channel.lef \
	   --out $(R23_CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/r2/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done; \
	     cmp $(R22_CHANNEL)/abstract/iqe_channel.lef $(@D)/iqe_channel.lef \
	       || { echo "release 2.3: the partition LEF differs from that of release 2.2"; exit 1; }'

r23-channel-gds: $(R23_CHANNEL)/final/stamp
r23-channel-abstract: $(R23_CHANNEL)/abstract/stamp

# ---- tops, both revisions, over release 2.3's partition views

R23_TOP_INPUTS := $(R2_TOP_SETTINGS) $(R23_CHANNEL_VIEWS)
$(eval $(call r23_rules,iqe_top,iqe_top_r2,$(SDC_r2_iqe_top),$(R2_SDC_FILES_iqe_top),$(R23_TOP_INPUTS)))
$(eval $(call r23_rules,iqe_top_revb,iqe_top_revb_r2,$(SDC_r2_iqe_top),$(R2_SDC_FILES_iqe_top),$(R23_TOP_INPUTS) flow/iqe_top_revb_r2.tcl))
$(R23_TOP)/finish/stamp $(R23_TOP_REVB)/finish/stamp: $(R23_CHANNEL)/abstract/stamp

define r23_top_gds
$(eval $(call eco_gds_rule,$(R23)/$(1),$(R23)/$(1)/finish/finish.def,$(R23_CHANNEL)/abstract/iqe_channel.lef,$(R23_CHANNEL)/final/final.gds,2.3))
$(R23)/$(1)/final/stamp: $(R23)/$(1)/finish/stamp $(R23_CHANNEL)/final/stamp $(R23_CHANNEL)/abstract/stamp
endef
$(eval $(call r23_top_gds,iqe_top))
$(eval $(call r23_top_gds,iqe_top_revb))

r23-top-gds: $(R23_TOP)/final/stamp
r23-top-revb-gds: $(R23_TOP_REVB)/final/stamp
r23-gds: $(R23_CHANNEL)/final/stamp $(R23_CHANNEL)/abstract/stamp $(R23_TOP)/final/stamp $(R23_TOP_REVB)/final/stamp

# ---- sources of release 2.3: release 2.2's patched copy with release 2.3's patches on top

R23_SOURCE := $(R23)/src
R23_PATCHES := $(R22_PATCHES) eco/r23/rtl.patch eco/r23/model.patch eco/r23/bench.patch

$(R23_SOURCE)/stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name r23-source --in $(ECO_FOLDERS) $(R23_PATCHES) --out $(R23_SOURCE)/files.txt \
	   -- sh -c 'rm -rf $(addprefix $(R23_SOURCE)/,$(ECO_FOLDERS)) && cp -r $(ECO_FOLDERS) $(R23_SOURCE)/ && \
	     for patch in $(R23_PATCHES); do \
	       patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(R23_SOURCE) < $$patch || exit 1; \
	     done && \
	     cd $(R23_SOURCE) && find $(ECO_FOLDERS) -type f | sort | xargs sha256sum > files.txt'

r23-source: $(R23_SOURCE)/stamp

# Resynthesis of the patched sources gives the reference that the equivalence checks read.
R23_CHANNEL_RTL = $(patsubst rtl/%,$(R23_SOURCE)/rtl/%,$(CHANNEL_RTL))
R23_TOP_RTL = $(patsubst rtl/%,$(R23_SOURCE)/rtl/%,$(TOP_RTL))
$(eval $(call synthesis_rule,iqe_channel,$(R23)/synth/iqe_channel,$(R23_CHANNEL_RTL),$(SDC_iqe_channel),,))
$(eval $(call synthesis_rule,iqe_top,$(R23)/synth/iqe_top,$(R23_TOP_RTL),$(SDC_r2_iqe_top),iqe_channel,$(R23_CHANNEL)/abstract/iqe_channel_ss.lib $(SDC_r2_iqe_top)))
$(R23)/synth/iqe_channel/synth/stamp: $(R23_SOURCE)/stamp
$(R23)/synth/iqe_top/synth/stamp: $(R23_SOURCE)/stamp $(R23_CHANNEL)/abstract/stamp

.PHONY: r23-source r23-synth
r23-synth: $(R23)/synth/iqe_channel/synth/stamp $(R23)/synth/iqe_top/synth/stamp

# ---- sign-off of release 2.3 and our own checks on it

R23_CHECKS = $(CHECKS)/r23
R23_CHANNEL_FINAL = $(SIGNOFF_RUNS)/iqe_channel_r23/layout/final.v
R23_USED_iqe_channel := $(R23_CHANNEL)/finish/used_spares.csv

# Held register-to-cluster distance of each kind with every used spare taken out (specification,
# release 2.3): release 2.2's figures, but for the OAI21 that the tops' change takes from c17 (B:
# c12), beside node_out_data bit 1, and revision A's XOR2
R23_SPARES_iqe_channel := --clusters 26 --max-distance 14 \
	--kind-distance reg=13 nand2=13 nor2=19 inv=13 buf=13 aoi21=19 oai21=13 xor2=19
R23_SPARES_iqe_top := --clusters 47 --max-distance 28 \
	--kind-distance reg=32 nand2=32 nor2=42 inv=42 buf=21 aoi21=42 oai21=42 xor2=28
R23_SPARES_iqe_top_revb := --clusters 44 --max-distance 28 --keep-out 233.5 95.58 283.5 119.61 \
	--kind-distance reg=31 nand2=31 nor2=42 inv=42 buf=28 aoi21=42 oai21=42 xor2=28

# $(call r23_top_checks,FOLDER,STRIP): release 2.2's checks of one top revision on release 2.3's
# layouts, each told of both levels' used spares
r23_top_checks = status=0; \
	$(PYTHON) scripts/scan_shift.py --level iqe_top --netlist $(SIGNOFF_RUNS)/$(1)_r23/layout/final.v \
	  --chains $(R2)/$(1)/scan/chains.json --block iqe_channel --block-netlist $(R23_CHANNEL_FINAL) \
	  --used-spares $(R23)/$(1)/finish/used_spares.csv --block-used-spares $(R23_USED_iqe_channel) \
	  $(CHECK_CELLS) --out $(R23_CHECKS)/scan/$(1) --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/reset_check.py --name layout_$(1) --top-netlist $(SIGNOFF_RUNS)/$(1)_r23/layout/final.v \
	  --block-netlist $(R23_CHANNEL_FINAL) $(CHECK_CELLS) --out $(R23_CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(SIGNOFF_RUNS)/$(1)_r23/layout/final.v --block-netlist $(R23_CHANNEL_FINAL) \
	  --top-parasitics $(SIGNOFF_RUNS)/$(1)_r23/parasitics --block-parasitics $(SIGNOFF_RUNS)/iqe_channel_r23/parasitics \
	  --corners SS FF --modes func shift --timer '$(FLAT_TIMER)' --balance $(R2_BALANCE_LIMIT) $(R21_ENDPOINTS_$(1)) \
	  --used-spares $(R23)/$(1)/finish/used_spares.csv --block-used-spares $(R23_USED_iqe_channel) \
	  --out $(R23_CHECKS)/flat_timing_$(1) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R23)/$(1)/finish/finish.def --settings flow/$(1)_r2.tcl \
	  --level iqe_top --floorplan $(R2)/$(1)/floorplan/floorplan.json --chains $(R2)/$(1)/scan/chains.json \
	  --block-chains $(R2)/iqe_channel/scan/chains.json --lef $(R23_CHANNEL)/abstract/iqe_channel.lef --strip $(2) \
	  --used-spares $(R23)/$(1)/finish/used_spares.csv || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(R23)/$(1)/finish/finish.def $(R23_SPARES_$(1)) \
	  --used $(R23)/$(1)/finish/used_spares.csv --out $(R23_CHECKS)/spares_$(1).txt || status=1; \
	[ $$status = 0 ]

# Our own checks on release 2.3, as a shell list that adds each failing part to $$failed
r23_own_checks = \
	$(PYTHON) scripts/scan_shift.py --level iqe_channel --netlist $(R23_CHANNEL_FINAL) --chains $(R2)/iqe_channel/scan/chains.json \
	  --used-spares $(R23_USED_iqe_channel) \
	  $(CHECK_CELLS) --out $(R23_CHECKS)/scan/iqe_channel --simulator '$(GATE_SIMULATION)' || failed="$$failed check-scan-partition"; \
	$(PYTHON) scripts/reset_check.py --name rtl --rtl --rtl-dir $(R23_SOURCE)/rtl --out $(R23_CHECKS)/reset \
	  --simulator '$(GATE_SIMULATION)' || failed="$$failed check-reset-rtl"; \
	{ $(call r23_top_checks,iqe_top,26); } || failed="$$failed checks-top"; \
	{ $(call r23_top_checks,iqe_top_revb,6); } || failed="$$failed checks-top-revb"; \
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R23_CHANNEL)/finish/finish.def --level iqe_channel \
	  --settings flow/iqe_channel_r2.tcl --floorplan $(R2_CHANNEL)/floorplan/floorplan.json \
	  --chains $(R2)/iqe_channel/scan/chains.json --used-spares $(R23_USED_iqe_channel) || failed="$$failed floorplan-partition"; \
	$(PYTHON) scripts/check_spares.py --def $(R23_CHANNEL)/finish/finish.def $(R23_SPARES_iqe_channel) \
	  --used $(R23_USED_iqe_channel) --out $(R23_CHECKS)/spares_iqe_channel.txt || failed="$$failed spares-partition"; \
	$(PYTHON) scripts/pin_diff.py $(R23_TOP)/finish/finish.def $(R23_TOP_REVB)/finish/finish.def || failed="$$failed pin-diff"; \
	$(PYTHON) scripts/pin_diff.py --partition $(R23_CHANNEL) --reports $(SIGNOFF_RUNS)/iqe_top_r23/report.json \
	  $(SIGNOFF_RUNS)/iqe_top_revb_r23/report.json $(SIGNOFF_RUNS)/iqe_channel_r23/report.json || failed="$$failed partition-identity"

.PHONY: signoff-2.3 checks-2.3

# own checks alone, on the sign-off runs that stand
checks-2.3:
	@mkdir -p $(R23_CHECKS); failed=""; \
	$(r23_own_checks); \
	if [ -n "$$failed" ]; then echo "checks-2.3: FAIL:$$failed"; exit 1; fi; \
	echo "checks-2.3: PASS"

# The partition's run comes first, since the tops' runs read its verdict. Every step runs, and only
# SIGNOFF PASS counts for a level.
signoff-2.3: r23-gds r23-synth
	@mkdir -p $(R23_CHECKS); failed=""; \
	for level in iqe_channel_r23 iqe_top_r23 iqe_top_revb_r23; do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_RUNS)/$$level 2>&1 | tee $(R23_CHECKS)/signoff_$$level.log; \
	  verdict=$$(tail -n 1 $(R23_CHECKS)/signoff_$$level.log | cut -d' ' -f1,2); \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$level($${verdict#SIGNOFF })"; \
	done; \
	$(r23_own_checks); \
	if [ -n "$$failed" ]; then echo "signoff-2.3: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-2.3: PASS, every level of release 2.3 and every own check"

# every release, each to the end whatever the others gave
.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-2.0 || status=1; \
	$(MAKE) --no-print-directory signoff-2.1 || status=1; \
	$(MAKE) --no-print-directory signoff-2.2 || status=1; \
	$(MAKE) --no-print-directory signoff-2.3 || status=1; \
	if [ $$status != 0 ]; then echo "signoff: FAIL, see the lines above"; exit 1; fi; \
	echo "signoff: PASS, releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3"

# ---- hand-off of release 2.3

# $(call r23_top_abstract_rule,FOLDER,SETTINGS,RELEASE_22_FOLDER): the finished top's LEF and Liberty,
# one corner a session. The chip keeps its placement of the top, so the LEF must come out as release
# 2.2's of the same revision, byte for byte.
define r23_top_abstract_rule
$(1)/abstract/stamp: $(1)/finish/stamp $(R23_CHANNEL)/abstract/stamp $(3)/abstract/stamp FORCE
	@mkdir -p $$(@D)
	@DESIGN=$(2) STAGE=abstract BUILD_DIR=$(1) FLOW_SDC=$(SDC_r2_iqe_top) \
	 $$(STAMP) $$@ --name $(2)-abstract-2.3 \
	   --in flow/r2/abstract.tcl $(R2_TOP_SETTINGS) flow/$(2).tcl $$(R2_FLOW) $$(R2_SDC_FILES_iqe_top) \
	   $(1)/finish/finish.odb $(1)/finish/iqe_top.spef $$(R23_CHANNEL_VIEWS) $(3)/abstract/iqe_top.lef \
	   --out $(1)/abstract/iqe_top.lef $(foreach corner,ss tt ff,$(1)/abstract/iqe_top_$(corner).lib) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$$$corner; export CORNER; \
	     $$(call layout,flow/r2/abstract.tcl,$$(@D)/abstract_$$$$corner.log) || exit 1; done; \
	     cmp $(3)/abstract/iqe_top.lef $$(@D)/iqe_top.lef \
	       || { echo "release 2.3: the LEF of $(notdir $(1)) differs from that of release 2.2"; exit 1; }'
endef

$(eval $(call r23_top_abstract_rule,$(R23_TOP),iqe_top_r2,$(R22_TOP)))
$(eval $(call r23_top_abstract_rule,$(R23_TOP_REVB),iqe_top_revb_r2,$(R22_TOP_REVB)))

# The partition's sign-off reads release 2.2's mode files, as in release 2.2.
R23_RUN_iqe_channel := $(HANDOFF_RUNS)/iqe_channel_r23

$(R23_CHANNEL)/sdc/stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name iqe_channel-sdc-2.3 \
	   --in scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/gate_netlist.py $(R22_SDC_FILES_iqe_channel) \
	   $(R23_RUN_iqe_channel)/layout/final.odb $(foreach corner,$(SDC_CORNERS),$(R23_RUN_iqe_channel)/parasitics/$(corner).spef) \
	   $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(R23_RUN_iqe_channel)/timing/$(mode)/$(corner)/sta.tsv)) \
	   --out $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(@D)/iqe_channel_$(mode)_$(call lc,$(corner)).sdc)) \
	   -- $(PYTHON) scripts/handoff_sdc.py --design iqe_channel --sdc 'constraints/r22/{design}_{mode}.sdc' \
	     --signoff $(R23_RUN_iqe_channel) --out $(@D) --modes $(SDC_MODES) --corners $(SDC_CORNERS) \
	     --timer '$(OPENROAD) -no_splash -exit {script}' --jobs $(SDC_JOBS)

$(eval $(call resolved_sdc_rule,$(R23_TOP),iqe_top,$(HANDOFF_RUNS)/iqe_top_r23,$(R23_CHANNEL)/abstract/iqe_channel_{corner}.lib))
$(eval $(call resolved_sdc_rule,$(R23_TOP_REVB),iqe_top,$(HANDOFF_RUNS)/iqe_top_revb_r23,$(R23_CHANNEL)/abstract/iqe_channel_{corner}.lib))

.PHONY: handoff-2.3 handoff

handoff-2.3: $(R23_CHANNEL)/abstract/stamp $(R23_TOP)/abstract/stamp $(R23_TOP_REVB)/abstract/stamp \
	$(R23_CHANNEL)/sdc/stamp $(R23_TOP)/sdc/stamp $(R23_TOP_REVB)/sdc/stamp
	@status=0; \
	$(PYTHON) scripts/check_lef_access.py $(R23_CHANNEL)/abstract/iqe_channel.lef --macro iqe_channel --tech $(TECH_LEF) || status=1; \
	for top in iqe_top iqe_top_revb; do \
	  $(PYTHON) scripts/check_lef_access.py $(R23)/$$top/abstract/iqe_top.lef --macro iqe_top \
	    --def $(R23)/$$top/finish/finish.def --tech $(TECH_LEF) || status=1; \
	done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/handoff.py --release 2.3 --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF) --revision A B
	@for revision in A B; do \
	  (cd $(HANDOFF)/2.3/$$revision && grep -v '^#' MANIFEST | sha256sum -c --quiet) \
	    && echo "handoff 2.3 $$revision: every file matches MANIFEST" || exit 1; \
	done

handoff: handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-2.2 handoff-2.3

# ---- pictures of the metal change

.PHONY: r23-pictures

# Each level is drawn around the used spares of release 2.3, marked with release 2.2's.
r23-pictures:
	@for level in iqe_channel iqe_top iqe_top_revb; do \
	  folder=$(R23)/$$level/finish; \
	  [ -f $$folder/finish.def ] || { echo "r23-pictures: no $$folder/finish.def, make r23-gds first"; exit 1; }; \
	  if [ $$level = iqe_channel ]; then width=700; margin=; blocks=; \
	  else width=900; margin=10; blocks=$(R23_CHANNEL)/abstract/iqe_channel.lef; fi; \
	  DEF=$$folder/finish.def USED=$$folder/used_spares_2.3.csv NET_PREFIX=r23 IMAGE=$$folder/eco.png WIDTH=$$width MARGIN=$$margin \
	    BLOCK_LEFS="$$blocks" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(THREADS) \
	    flow/r22/picture.tcl > $$folder/eco_picture.log 2>&1 || { tail -n 20 $$folder/eco_picture.log; exit 1; }; \
	  grep '^eco picture: [0-9]' $$folder/eco_picture.log || exit 1; \
	done
