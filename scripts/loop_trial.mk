# Trial form of the phase-noise generator's shaping loop and phase accumulator for 1.25 GHz, beside
# release 2.2's form: standalone syntheses, the equivalence check and placements in a small die

LOOP := $(BUILD)/1250mhz/loop
LOOP_SOURCE := $(LOOP)/src
LOOP_PATCH := eco/1250mhz/loop_trial.patch
LOOP_SDC := constraints/1250mhz/pn_gen_trial.sdc
LOOP_FLOW := flow/1250mhz/loop/common.tcl scripts/stamp.py tools/tools.mk
PN_GEN_FILES := rtl/iqe_pkg.sv rtl/iqe_lfsr.sv rtl/iqe_pn_gen.sv
LOOP_R22_RTL := $(addprefix $(R22_SOURCE)/,$(PN_GEN_FILES))
LOOP_TRIAL_RTL := $(addprefix $(LOOP_SOURCE)/,$(PN_GEN_FILES))

# Both forms are also built for other clocks: 1.0 ns, at which release 2.2's sign-off of the top
# times the same loop, and shorter ones, which show how far each form reaches. Synthesis and repair
# shape every path to just meet the clock they are given, so at 800 ps both forms meet and their
# slack says little about their speed.
LOOP_PERIODS := 1000 700 650 600 575 550 500
LOOP_SWEEP := $(LOOP)/sweep

.PHONY: loop-source loop-synth loop-proof loop-place loop-trial

# ---- sources: release 2.2's three files, the trial patch on a copy

# Release 2.2's sources are read where make r22-source left them, and not made again from here.
$(LOOP_SOURCE)/stamp: FORCE
	@mkdir -p $(LOOP_SOURCE)/rtl
	@$(STAMP) $@ --name loop-source --in $(LOOP_R22_RTL) $(LOOP_PATCH) --out $(LOOP_TRIAL_RTL) \
	   -- sh -c 'cp $(LOOP_R22_RTL) $(LOOP_SOURCE)/rtl/ && \
	     patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(LOOP_SOURCE) < $(LOOP_PATCH)'

# A wrong copy for the check to catch: the carry into bit 20 of the loop's add is inverted.
LOOP_WRONG := $(LOOP)/wrong
LOOP_WRONG_RTL := $(addprefix $(LOOP_WRONG)/src/,$(PN_GEN_FILES))
LOOP_WRONG_EDIT := s/(assign carry = \{carry_out\[LEVELS\]\[WIDTH-2):0\](, 1.b0\};)/\1:20], ~carry_out[LEVELS][19], carry_out[LEVELS][18:0]\2/

$(LOOP_WRONG)/src/stamp: $(LOOP_SOURCE)/stamp FORCE
	@mkdir -p $(LOOP_WRONG)/src/rtl
	@$(STAMP) $@ --name loop-wrong-source --in $(LOOP_TRIAL_RTL) --key "$(LOOP_WRONG_EDIT)" --out $(LOOP_WRONG_RTL) \
	   -- sh -c 'cp $(LOOP_TRIAL_RTL) $(LOOP_WRONG)/src/rtl/ && \
	     sed -E -i "$(LOOP_WRONG_EDIT)" $(LOOP_WRONG)/src/rtl/iqe_pn_gen.sv && \
	     [ $$(grep -c "carry_out\[LEVELS\]\[19\]" $(LOOP_WRONG)/src/rtl/iqe_pn_gen.sv) = 1 ] \
	       || { echo "loop-wrong-source: the carry of bit 20 was not changed"; exit 1; }'

# $(call loop_sweep_sdc_rule,PERIOD): the constraints with another period
define loop_sweep_sdc_rule
$(LOOP_SWEEP)/pn_gen_$(1).stamp: FORCE
	@mkdir -p $(LOOP_SWEEP)
	@$$(STAMP) $$@ --name loop-sdc-$(1) --in $(LOOP_SDC) --out $(LOOP_SWEEP)/pn_gen_$(1).sdc \
	   -- sh -c 'sed -E "s/^set period 800\$$$$/set period $(1)/" $(LOOP_SDC) > $(LOOP_SWEEP)/pn_gen_$(1).sdc && \
	     grep -q "^set period $(1)\$$$$" $(LOOP_SWEEP)/pn_gen_$(1).sdc \
	       || { echo "loop-sdc-$(1): no period line in $(LOOP_SDC)"; exit 1; }'
endef

$(foreach period,$(LOOP_PERIODS),$(eval $(call loop_sweep_sdc_rule,$(period))))

loop-source: $(LOOP_SOURCE)/stamp

# ---- syntheses with the project's script and cells

$(eval $(call synthesis_rule,iqe_pn_gen,$(LOOP)/r22,$(LOOP_R22_RTL),$(LOOP_SDC),,$(LOOP_SDC)))
$(eval $(call synthesis_rule,iqe_pn_gen,$(LOOP)/trial,$(LOOP_TRIAL_RTL),$(LOOP_SDC),,$(LOOP_SDC)))
$(eval $(call synthesis_rule,iqe_pn_gen,$(LOOP_WRONG),$(LOOP_WRONG_RTL),$(LOOP_SDC),,$(LOOP_SDC)))
$(LOOP)/trial/synth/stamp: $(LOOP_SOURCE)/stamp
$(LOOP_WRONG)/synth/stamp: $(LOOP_WRONG)/src/stamp

# $(call loop_sweep_synthesis,PERIOD): both forms for another clock
define loop_sweep_synthesis
$(eval $(call synthesis_rule,iqe_pn_gen,$(LOOP_SWEEP)/r22_$(1),$(LOOP_R22_RTL),$(LOOP_SWEEP)/pn_gen_$(1).sdc,,$(LOOP_SWEEP)/pn_gen_$(1).sdc))
$(eval $(call synthesis_rule,iqe_pn_gen,$(LOOP_SWEEP)/trial_$(1),$(LOOP_TRIAL_RTL),$(LOOP_SWEEP)/pn_gen_$(1).sdc,,$(LOOP_SWEEP)/pn_gen_$(1).sdc))
$(LOOP_SWEEP)/r22_$(1)/synth/stamp $(LOOP_SWEEP)/trial_$(1)/synth/stamp: $(LOOP_SWEEP)/pn_gen_$(1).stamp
$(LOOP_SWEEP)/trial_$(1)/synth/stamp: $(LOOP_SOURCE)/stamp
endef

$(foreach period,$(LOOP_PERIODS),$(eval $(call loop_sweep_synthesis,$(period))))

loop-synth: $(LOOP)/r22/synth/stamp $(LOOP)/trial/synth/stamp \
	$(foreach period,$(LOOP_PERIODS),$(LOOP_SWEEP)/r22_$(period)/synth/stamp $(LOOP_SWEEP)/trial_$(period)/synth/stamp)

# ---- equivalence of the synthesized trial form with release 2.2's RTL, and of the wrong copy

$(LOOP)/proof/stamp: $(LOOP)/trial/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name loop-proof --in $(LOOP_R22_RTL) $(LOOP)/trial/synth/synth.v scripts/drop_ports.py \
	   tools/tools.mk tools/equivalence_job.sh tools/equivalence_result.sh --out $(@D)/check.log $(@D)/result.txt \
	   -- sh -c 'rm -f $(@D)/report.json $(@D)/result.txt && \
	     $(call equivalence_check,iqe_pn_gen,$(@D),$(LOOP_R22_RTL),$(LOOP)/trial/synth/synth.v,$(LOOP)/trial/synth,clk_dsp,,) && \
	     cd $(CURDIR) && result=$$(sh tools/equivalence_result.sh $(@D)) && echo "loop-proof: $$result" | tee $(@D)/result.txt && \
	     [ "$$result" = equal ]'

# The wrong copy passes only if the check finds the difference; a check that ends undecided fails.
$(LOOP_WRONG)/proof/stamp: $(LOOP_WRONG)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name loop-proof-wrong --in $(LOOP_R22_RTL) $(LOOP_WRONG)/synth/synth.v scripts/drop_ports.py \
	   tools/tools.mk tools/equivalence_job.sh tools/equivalence_result.sh --out $(@D)/check.log $(@D)/result.txt \
	   -- sh -c 'rm -f $(@D)/report.json $(@D)/result.txt; \
	     ( $(call equivalence_check,iqe_pn_gen,$(@D),$(LOOP_R22_RTL),$(LOOP_WRONG)/synth/synth.v,$(LOOP_WRONG)/synth,clk_dsp,,) ) \
	       > $(@D)/make.log 2>&1 && { echo "loop-proof-wrong: the wrong copy passed"; exit 1; }; \
	     result=$$(sh tools/equivalence_result.sh $(@D)); echo "loop-proof-wrong: $$result" | tee $(@D)/result.txt; \
	     [ "$$result" = different ]'

loop-proof: $(LOOP)/proof/stamp $(LOOP_WRONG)/proof/stamp

# ---- placement of each form in a small die, and the trial with SLVT on the loop

# $(call loop_place_rule,FORM,FOLDER,SDC)
define loop_place_rule
$(2)/place/stamp: $(2)/synth/stamp FORCE
	@mkdir -p $(2)/place
	@STAGE_DIR=$(2)/place FORM=$(1) NETLIST=$(2)/synth/synth.v FLOW_SDC=$(3) \
	 $$(STAMP) $$@ --name loop-$(1)-place --in flow/1250mhz/loop/place.tcl $(LOOP_FLOW) $(3) $(2)/synth/synth.v \
	   --key "$(1)" --out $(2)/place/place.odb $(2)/place/place.def $(2)/place/summary.txt \
	   -- sh -c '$$(call layout,flow/1250mhz/loop/place.tcl,$(2)/place/place.log)'
endef

$(eval $(call loop_place_rule,r22,$(LOOP)/r22,$(LOOP_SDC)))
$(eval $(call loop_place_rule,trial,$(LOOP)/trial,$(LOOP_SDC)))
$(foreach period,$(LOOP_PERIODS),\
  $(eval $(call loop_place_rule,r22-$(period),$(LOOP_SWEEP)/r22_$(period),$(LOOP_SWEEP)/pn_gen_$(period).sdc)) \
  $(eval $(call loop_place_rule,trial-$(period),$(LOOP_SWEEP)/trial_$(period),$(LOOP_SWEEP)/pn_gen_$(period).sdc)))

# $(call loop_slvt_rule,FOLDER,LIMIT): SLVT on the loop's cells, on those with less slack than
# LIMIT ps where one is given
define loop_slvt_rule
$(1)/stamp: $(LOOP)/trial/place/stamp FORCE
	@mkdir -p $(1)
	@STAGE_DIR=$(1) FORM=trial-$(notdir $(1)) START_DB=$(LOOP)/trial/place/place.odb FLOW_SDC=$(LOOP_SDC) SLVT_LIMIT=$(2) \
	 $$(STAMP) $$@ --name loop-trial-$(notdir $(1)) --in flow/1250mhz/loop/slvt.tcl $(LOOP_FLOW) $(LOOP_SDC) \
	   $(LOOP)/trial/place/place.odb --key "$(2)" --out $(1)/slvt.odb $(1)/slvt.def $(1)/summary.txt \
	   -- sh -c '$$(call layout,flow/1250mhz/loop/slvt.tcl,$(1)/slvt.log)'
endef

# the whole loop, and its cells with less than 150 ps of slack at LVT
$(eval $(call loop_slvt_rule,$(LOOP)/trial/slvt,))
$(eval $(call loop_slvt_rule,$(LOOP)/trial/slvt_near,150))

LOOP_SUMMARIES := $(LOOP)/r22/place/summary.txt $(LOOP)/trial/place/summary.txt $(LOOP)/trial/slvt/summary.txt \
	$(LOOP)/trial/slvt_near/summary.txt \
	$(foreach period,$(LOOP_PERIODS),$(LOOP_SWEEP)/r22_$(period)/place/summary.txt $(LOOP_SWEEP)/trial_$(period)/place/summary.txt)

loop-place: $(patsubst %/summary.txt,%/stamp,$(LOOP_SUMMARIES))

# ---- the whole trial, with its figures in one file

loop-trial: loop-proof loop-place
	@cat $(LOOP)/proof/result.txt $(LOOP_WRONG)/proof/result.txt $(LOOP_SUMMARIES) > $(LOOP)/results.txt
	@cat $(LOOP)/results.txt
