# Build of Menai-IQE: synthesis, layout stages and checks of iqe_channel and iqe_top

include tools/tools.mk
-include scripts/checks.mk

THREADS ?= 4
PLATFORM ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3
SIGNOFF ?= signoff
export PLATFORM THREADS

# Every step runs through the stamp helper, which reruns it only when the content of its inputs
# has changed, so the targets below always run and their recipes decide.
BUILD := build
STAMP := $(PYTHON) scripts/stamp.py

# kit views: LVT cells at the slow corner, the RVT buffer that drives the ports, the memories last
LIB_DIR := $(PLATFORM)/lib/NLDM
CELL_LIBS_SS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))))
DRIVER_LIB_SS := $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SLVT_LIBS_SS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*))))
EQUIVALENCE_LIBS := $(CELL_LIBS_SS) $(SLVT_LIBS_SS) $(MACRO_LIBS)

# Weak cells are kept out for congestion, flops without a scan twin and latches for scan, and the
# RVT library is there only for the ports' driving cell.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

FLOW_COMMON := flow/common.tcl scripts/stamp.py tools/tools.mk
LATE_COMMON := flow/corners.tcl $(LAYOUT_HOOKS)

# Flow constraints of each level. A step counts every constraints file of its level among its
# inputs, since the flow file sources the shared one.
SDC_iqe_channel ?= constraints/iqe_channel_flow.sdc
SDC_iqe_top ?= constraints/iqe_top_flow.sdc
constraint_files = $(sort $(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc))

.PHONY: all ci pictures clean FORCE
.PHONY: channel-synth channel-floorplan channel-pdn channel-scan channel-place channel-abstract channel-equivalence channel-taps3
.PHONY: channel-cts channel-route channel-eco channel-finish channel-gds
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts top-route top-eco top-finish top-gds

all: channel-place top-place

FORCE:

# Synthesis of one level: $(1) design, $(2) folder, $(3) RTL files, $(4) SDC, $(5) black boxes, $(6) block views
define synthesis_rule
$(2)/synth/stamp: FORCE
	@mkdir -p $(2)/synth
	@SYNTH_TOP=$(1) SYNTH_DIR=$(2)/synth SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" \
	 SYNTH_LIBS="$(CELL_LIBS_SS) $(DRIVER_LIB_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(filter %.lib,$(6))" \
	 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	 $(STAMP) $$@ --name $(notdir $(2))-synth --in $(3) $(call constraint_files,$(1)) tools/synth.tcl tools/tools.mk scripts/stamp.py $(6) \
	   --key "$(SYNTH_DONT_USE) $(5) $(CELL_LIBS_SS)" --out $(2)/synth/synth.v \
	   -- sh -c '$$(call synthesize,$(2)/synth/synth.log)'
endef

# One layout stage: $(1) design, $(2) stage, $(3) stage before it, $(4) more inputs.
# Its inputs are the database or netlist of the stage before, scripts, settings and constraints.
define stage_rule
$(BUILD)/$(1)/$(2)/stamp: $(BUILD)/$(1)/$(3)/stamp FORCE
	@mkdir -p $(BUILD)/$(1)/$(2)
	@DESIGN=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/synth.v \
	 FLOW_SDC=$(SDC_$(1)) \
	 $(STAMP) $$@ --name $(1)-$(2) \
	   --in flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(call constraint_files,$(1)) \
	   $(BUILD)/$(1)/$(3)/$(if $(filter synth,$(3)),synth.v,$(3).odb) $(4) \
	   --out $(BUILD)/$(1)/$(2)/$(2).odb $(BUILD)/$(1)/$(2)/$(2).def \
	   -- sh -c '$$(call layout,flow/$(2).tcl,$(BUILD)/$(1)/$(2)/$(2).log)'
endef

# GDS of one level from its finished DEF: $(1) design, $(2) LEF and $(3) GDS of hardened blocks.
# The memories have no layout and stay empty cells.
KLAYOUT ?= klayout
KIT_LEFS := $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)
KIT_GDS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
GDS_BLACK_BOXES := fakeram_* fakeregfile_*

define gds_rule
$(BUILD)/$(1)/final/stamp: $(BUILD)/$(1)/finish/stamp FORCE
	@mkdir -p $(BUILD)/$(1)/final
	@$(STAMP) $$@ --name $(1)-gds --in $(BUILD)/$(1)/finish/finish.def scripts/gds_merge.py $(KIT_LEFS) $(KIT_GDS) $(2) $(3) \
	   --key "$(GDS_BLACK_BOXES)" --out $(BUILD)/$(1)/final/final.gds \
	   -- sh -c '$(KLAYOUT) -zz -r scripts/gds_merge.py -rd def=$(BUILD)/$(1)/finish/finish.def \
	     -rd out=$(BUILD)/$(1)/final/final.gds -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	     -rd lefs="$(KIT_LEFS) $(2)" -rd gds="$(KIT_GDS)" -rd blocks="$(3)" -rd black_boxes="$(GDS_BLACK_BOXES)" \
	     > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/gds.log; exit 1; }'
endef

# ---- partition

CHANNEL := $(BUILD)/iqe_channel
CHANNEL_RTL = $(shell $(PYTHON) scripts/rtl_files.py iqe_channel 2>/dev/null)

$(eval $(call synthesis_rule,iqe_channel,$(CHANNEL),$(CHANNEL_RTL),$(SDC_iqe_channel),,))
$(eval $(call stage_rule,iqe_channel,floorplan,synth,flow/floorplan_iqe_channel.tcl))
$(eval $(call stage_rule,iqe_channel,pdn,floorplan,))
$(eval $(call stage_rule,iqe_channel,scan,pdn,))
$(eval $(call stage_rule,iqe_channel,place,scan,))
$(eval $(call stage_rule,iqe_channel,cts,place,$(LATE_COMMON)))
$(eval $(call stage_rule,iqe_channel,route,cts,$(LATE_COMMON)))
$(eval $(call stage_rule,iqe_channel,eco,route,$(LATE_COMMON)))
$(eval $(call stage_rule,iqe_channel,finish,eco,$(LATE_COMMON)))

channel-synth: $(CHANNEL)/synth/stamp
channel-floorplan: $(CHANNEL)/floorplan/stamp
channel-pdn: $(CHANNEL)/pdn/stamp
channel-scan: $(CHANNEL)/scan/stamp
channel-place: $(CHANNEL)/place/stamp
channel-cts: $(CHANNEL)/cts/stamp
channel-route: $(CHANNEL)/route/stamp
channel-eco: $(CHANNEL)/eco/stamp
channel-finish: $(CHANNEL)/finish/stamp

$(eval $(call gds_rule,iqe_channel,,))
channel-gds: $(CHANNEL)/final/stamp

# Abstract of the routed partition for the top: LEF, and Liberty written one corner to a session
CHANNEL_VIEWS := $(CHANNEL)/abstract/iqe_channel.lef $(foreach corner,ss tt ff,$(CHANNEL)/abstract/iqe_channel_$(corner).lib)

$(CHANNEL)/abstract/stamp: $(CHANNEL)/finish/stamp FORCE
	@mkdir -p $(@D)
	@DESIGN=iqe_channel STAGE=abstract BUILD_DIR=$(CHANNEL) FLOW_SDC=$(SDC_iqe_channel) \
	 $(STAMP) $@ --name iqe_channel-abstract \
	   --in flow/abstract.tcl flow/iqe_channel.tcl $(FLOW_COMMON) $(call constraint_files,iqe_channel) \
	   $(CHANNEL)/finish/finish.odb $(CHANNEL)/finish/iqe_channel.spef \
	   --out $(CHANNEL_VIEWS) \
	   -- sh -c 'for corner in SS TT FF; do CORNER=$$corner; export CORNER; \
	     $(call layout,flow/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; done'

channel-abstract: $(CHANNEL)/abstract/stamp

# Cell count at TAPS = 3, from a copy of the package in the build folder
TAPS3 := $(BUILD)/iqe_channel_taps3
$(TAPS3)/iqe_pkg.sv: rtl/iqe_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\13;/' $< > $@
	grep -q 'TAPS = 3;' $@

$(eval $(call synthesis_rule,iqe_channel,$(TAPS3),$(shell $(PYTHON) scripts/rtl_files.py iqe_channel --package $(TAPS3)/iqe_pkg.sv),$(SDC_iqe_channel),,))
$(TAPS3)/synth/stamp: $(TAPS3)/iqe_pkg.sv

channel-taps3: $(TAPS3)/synth/stamp
	@grep -h '^cells\|^area' $(CHANNEL)/synth/results.txt $(TAPS3)/synth/results.txt 2>/dev/null || true

# Equivalence of the placed netlist with the RTL, with scan held off and the scan outputs left out
EQUIVALENCE_DIR := $(CHANNEL)/equivalence

$(EQUIVALENCE_DIR)/stamp: $(CHANNEL)/place/stamp $(CHANNEL)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name iqe_channel-equivalence --in $(CHANNEL_RTL) $(CHANNEL)/place/place.v $(CHANNEL)/synth/synth.v \
	   scripts/drop_ports.py tools/tools.mk tools/equivalence_job.sh --out $(@D)/check.log \
	   -- sh -c '$(call equivalence_check,iqe_channel,$(@D),$(CHANNEL_RTL),$(CHANNEL)/place/place.v,$(CHANNEL)/synth,clk_dsp clk_ring,scan_en,scan_out)'

channel-equivalence: $(EQUIVALENCE_DIR)/stamp

# ---- top

TOP := $(BUILD)/iqe_top
TOP_RTL = $(shell $(PYTHON) scripts/rtl_files.py iqe_top 2>/dev/null)

$(eval $(call synthesis_rule,iqe_top,$(TOP),$(TOP_RTL),$(SDC_iqe_top),iqe_channel,$(CHANNEL)/abstract/iqe_channel_ss.lib))
$(TOP)/synth/stamp: $(CHANNEL)/abstract/stamp
$(eval $(call stage_rule,iqe_top,floorplan,synth,flow/floorplan_iqe_top.tcl $(CHANNEL_VIEWS)))
$(eval $(call stage_rule,iqe_top,pdn,floorplan,))
# The scan stage fills the partitions' clk_dsp chains up to the balanced length from their chain table.
$(eval $(call stage_rule,iqe_top,scan,pdn,$(CHANNEL)/scan/chains.json))
$(eval $(call stage_rule,iqe_top,place,scan,))
$(eval $(call stage_rule,iqe_top,cts,place,$(LATE_COMMON)))
$(eval $(call stage_rule,iqe_top,route,cts,$(LATE_COMMON)))
$(eval $(call stage_rule,iqe_top,eco,route,$(LATE_COMMON)))
$(eval $(call stage_rule,iqe_top,finish,eco,$(LATE_COMMON)))
$(eval $(call gds_rule,iqe_top,$(CHANNEL)/abstract/iqe_channel.lef,$(CHANNEL)/final/final.gds))
$(TOP)/final/stamp: $(CHANNEL)/final/stamp $(CHANNEL)/abstract/stamp

top-synth: $(TOP)/synth/stamp
top-floorplan: $(TOP)/floorplan/stamp
top-pdn: $(TOP)/pdn/stamp
top-scan: $(TOP)/scan/stamp
top-place: $(TOP)/place/stamp
top-cts: $(TOP)/cts/stamp
top-route: $(TOP)/route/stamp
top-eco: $(TOP)/eco/stamp
top-finish: $(TOP)/finish/stamp
top-gds: $(TOP)/final/stamp

# ---- top, revision B

# The notch is 20 um wider. RTL and partitions are frozen, so revision B takes revision A's
# synthesized netlist and the same partition views and GDS, and lays out the top again.
TOP_REVB := $(BUILD)/iqe_top_revb
SDC_iqe_top_revb := $(SDC_iqe_top)
REVB_INPUTS := flow/iqe_top.tcl $(call constraint_files,iqe_top)

.PHONY: top-revb-synth top-revb-floorplan top-revb-pdn top-revb-scan top-revb-place top-revb-cts top-revb-route
.PHONY: top-revb-eco top-revb-finish top-revb-gds pin-diff

$(TOP_REVB)/synth/stamp: $(TOP)/synth/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name iqe_top_revb-synth --in $(TOP)/synth/synth.v --out $(@D)/synth.v \
	   -- cp $(TOP)/synth/synth.v $(@D)/synth.v

$(eval $(call stage_rule,iqe_top_revb,floorplan,synth,flow/floorplan_iqe_top.tcl $(REVB_INPUTS) $(CHANNEL_VIEWS)))
$(eval $(call stage_rule,iqe_top_revb,pdn,floorplan,$(REVB_INPUTS)))
$(eval $(call stage_rule,iqe_top_revb,scan,pdn,$(REVB_INPUTS) $(CHANNEL)/scan/chains.json))
$(eval $(call stage_rule,iqe_top_revb,place,scan,$(REVB_INPUTS)))
$(eval $(call stage_rule,iqe_top_revb,cts,place,$(REVB_INPUTS) $(LATE_COMMON)))
$(eval $(call stage_rule,iqe_top_revb,route,cts,$(REVB_INPUTS) $(LATE_COMMON)))
$(eval $(call stage_rule,iqe_top_revb,eco,route,$(REVB_INPUTS) $(LATE_COMMON)))
$(eval $(call stage_rule,iqe_top_revb,finish,eco,$(REVB_INPUTS) $(LATE_COMMON)))
$(eval $(call gds_rule,iqe_top_revb,$(CHANNEL)/abstract/iqe_channel.lef,$(CHANNEL)/final/final.gds))
$(TOP_REVB)/final/stamp: $(CHANNEL)/final/stamp $(CHANNEL)/abstract/stamp

top-revb-synth: $(TOP_REVB)/synth/stamp
top-revb-floorplan: $(TOP_REVB)/floorplan/stamp
top-revb-pdn: $(TOP_REVB)/pdn/stamp
top-revb-scan: $(TOP_REVB)/scan/stamp
top-revb-place: $(TOP_REVB)/place/stamp
top-revb-cts: $(TOP_REVB)/cts/stamp
top-revb-route: $(TOP_REVB)/route/stamp
top-revb-eco: $(TOP_REVB)/eco/stamp
top-revb-finish: $(TOP_REVB)/finish/stamp
top-revb-gds: $(TOP_REVB)/final/stamp

# Pins of the kept edges must not move between the revisions, and both must be built on the same
# partition files. The second part reads the sign-off reports of both revisions and of the partition.
pin-diff: $(TOP)/finish/stamp $(TOP_REVB)/finish/stamp
	$(PYTHON) scripts/pin_diff.py $(TOP)/finish/finish.def $(TOP_REVB)/finish/finish.def
	$(PYTHON) scripts/pin_diff.py --partition $(CHANNEL) --reports $(BUILD)/signoff/iqe_top/report.json \
	  $(BUILD)/signoff/iqe_top_revb/report.json $(BUILD)/signoff/iqe_channel/report.json

# ---- pictures of the floorplan, placement and finished layout of each level; the latest goes to
# build/pictures

PICTURES := $(BUILD)/pictures
PICTURE_WIDTH ?= 1200

pictures:
	@mkdir -p $(PICTURES)
	@for level in iqe_channel iqe_top iqe_top_revb; do \
	  for stage in floorplan place finish; do \
	    def=$(BUILD)/$$level/$$stage/$$stage.def; \
	    if [ -f $$def ]; then \
	      DEF=$$def IMAGE=$(BUILD)/$$level/$$stage/$$stage.png WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	        openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$$level/$$stage/picture.log 2>&1 \
	        && echo "wrote $(BUILD)/$$level/$$stage/$$stage.png" || { tail -n 20 $(BUILD)/$$level/$$stage/picture.log; exit 1; }; \
	      cp $(BUILD)/$$level/$$stage/$$stage.png $(PICTURES)/$$level.png; \
	    fi; \
	  done; \
	done
	@ls $(PICTURES)/*.png

# ---- what CI runs

ci:
	$(SIGNOFF) lock
	@for config in signoff/iqe_channel_r21.toml signoff/iqe_top_r21.toml signoff/iqe_top_revb_r21.toml \
	  signoff/iqe_channel_r22.toml signoff/iqe_top_r22.toml signoff/iqe_top_revb_r22.toml \
	  signoff/iqe_channel_r23.toml signoff/iqe_top_r23.toml signoff/iqe_top_revb_r23.toml \
	  signoff/iqe_top_gradebench_1ns.toml signoff/iqe_channel_1250mhz.toml signoff/iqe_top_1250mhz.toml \
	  signoff/iqe_top_revb_1250mhz.toml signoff/iqe_channel_1250mhz_routed.toml signoff/iqe_top_1250mhz_routed.toml \
	  signoff/iqe_top_revb_1250mhz_routed.toml; do \
	  $(SIGNOFF) validate $$config || exit 1; \
	done
	$(SIGNOFF) run signoff/iqe_channel.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_channel
	$(SIGNOFF) run signoff/iqe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	$(MAKE) channel-place channel-equivalence
	$(SIGNOFF) run signoff/iqe_channel.toml --early $(CHANNEL)/place/place.def --out $(BUILD)/signoff/ci_channel_early
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/iqe_top.toml --early $(TOP)/synth/synth.v --out $(BUILD)/signoff/ci_top_early
	$(PYTHON) scripts/check_floorplan.py --def $(CHANNEL)/place/place.def --level iqe_channel \
	  --settings flow/iqe_channel.tcl --floorplan $(CHANNEL)/floorplan/floorplan.json --chains $(CHANNEL)/scan/chains.json
	$(PYTHON) scripts/count_vt.py $(CHANNEL)/place/place.def
	$(MAKE) eco-source
	$(SIGNOFF) run signoff/iqe_channel_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_channel_eco
	$(MAKE) r22-source
	$(SIGNOFF) run signoff/iqe_channel_r22.toml --only lock,design,bench --out $(BUILD)/signoff/ci_channel_r22
	$(SIGNOFF) run signoff/iqe_top_r22.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top_r22
	$(MAKE) r23-source
	$(SIGNOFF) run signoff/iqe_channel_r23.toml --only lock,design,bench --out $(BUILD)/signoff/ci_channel_r23
	$(SIGNOFF) run signoff/iqe_top_r23.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top_r23
	$(MAKE) -j3 grade-cases
	$(SIGNOFF) run signoff/iqe_top_gradebench_1ns.toml --only lock,design,bench --out $(BUILD)/signoff/ci_grade_bench_1ns
	$(SIGNOFF) run signoff/iqe_top_1250mhz.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top_1250mhz
	$(SIGNOFF) run signoff/iqe_channel_1250mhz.toml --only lock,design,bench --out $(BUILD)/signoff/ci_channel_1250mhz
	$(MAKE) r2-channel-place r2-channel-equivalence
	$(SIGNOFF) run signoff/iqe_channel_r2.toml --early $(R2_CHANNEL)/place/place.def --out $(BUILD)/signoff/ci_channel_r2_early
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R2_CHANNEL)/place/place.def --level iqe_channel \
	  --settings flow/iqe_channel_r2.tcl --floorplan $(R2_CHANNEL)/floorplan/floorplan.json --chains $(R2_CHANNEL)/scan/chains.json
	$(MAKE) r2-top-place
	$(SIGNOFF) run signoff/iqe_top_r2.toml --early $(R2_TOP)/synth/synth.v --out $(BUILD)/signoff/ci_top_r2_early
	$(PYTHON) scripts/check_floorplan.py --release 2.0 --def $(R2_TOP)/place/place.def --level iqe_top --settings flow/iqe_top_r2.tcl \
	  --floorplan $(R2_TOP)/floorplan/floorplan.json --chains $(R2_TOP)/scan/chains.json \
	  --block-chains $(R2_CHANNEL)/scan/chains.json --lef $(R2_CHANNEL)/abstract/iqe_channel.lef

clean:
	rm -rf $(CHANNEL) $(TAPS3) $(TOP) $(TOP_REVB) $(BUILD)/eco $(BUILD)/r2 $(BUILD)/r21 $(BUILD)/r22 $(BUILD)/r23 $(BUILD)/1250mhz
-include scripts/handoff.mk
-include eco/eco.mk
-include scripts/release2.mk
-include scripts/release21.mk
-include scripts/release22.mk
-include scripts/release23.mk
-include scripts/grade_bench.mk
-include scripts/release30.mk
-include scripts/release30_units.mk
-include scripts/loop_trial.mk
