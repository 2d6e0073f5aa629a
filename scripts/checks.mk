# Checks beside the signoff command: scan shift, reset from X and flat timing, and the whole sign-off

# The Makefile includes this file ahead of its first target, so the default goal is chosen afresh below.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS = $(BUILD)/checks
CHECK_LIBERTY = $(CELL_LIBS_SS) $(SLVT_LIBS_SS) $(DRIVER_LIB_SS)
CHECK_CELLS = --liberty $(CHECK_LIBERTY) --cells $(CHECKS)/cells

# Netlists of the layout under test: the finished one where it exists, else the placed one. The
# signoff target takes those that the sign-off runs wrote from the layouts they judged.
layout_netlist = $(firstword $(wildcard $(BUILD)/$(1)/finish/finish.v) $(BUILD)/$(1)/place/place.v)
CHECK_CHANNEL_NETLIST ?= $(call layout_netlist,iqe_channel)
CHECK_TOP_NETLIST ?= $(call layout_netlist,iqe_top)
CHECK_CHANNEL_CHAINS ?= $(BUILD)/iqe_channel/scan/chains.json
CHECK_TOP_CHAINS ?= $(BUILD)/iqe_top/scan/chains.json
CHECK_TOP_REVB_CHAINS ?= $(BUILD)/iqe_top_revb/scan/chains.json

SIGNOFF_RUNS = $(BUILD)/signoff

# Every check is a shell command list that runs all its parts and fails if any failed. The recipes
# call them directly and not through a second make, which even 'make -n' would start.

# $(call scan_check,CHANNEL_NETLIST,TOP_NETLIST[,TOP_CHAINS,NAME]): the partition's chains on its
# own, then every chain of the top end to end, its slice of top flops and the partition's chain behind
# it, with the partition's netlist linked into each of the eight copies
scan_check = status=0; \
	$(PYTHON) scripts/scan_shift.py --level iqe_channel --netlist $(1) --chains $(CHECK_CHANNEL_CHAINS) \
	  $(CHECK_CELLS) --out $(CHECKS)/scan/iqe_channel --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/scan_shift.py --level iqe_top --netlist $(2) --chains $(or $(3),$(CHECK_TOP_CHAINS)) \
	  --block iqe_channel --block-netlist $(1) \
	  $(CHECK_CELLS) --out $(CHECKS)/scan/$(or $(4),iqe_top) --simulator '$(GATE_SIMULATION)' || status=1; \
	[ $$status = 0 ]

# $(call reset_check,CHANNEL_NETLIST,TOP_NETLIST[,NAME]): the RTL, both levels' synthesized
# netlists, then both levels' layout netlists
reset_check = status=0; \
	$(PYTHON) scripts/reset_check.py --name rtl --rtl --out $(CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/reset_check.py --name synth --top-netlist $(TOP)/synth/synth.v --block-netlist $(CHANNEL)/synth/synth.v \
	  $(CHECK_CELLS) --out $(CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	$(PYTHON) scripts/reset_check.py --name $(or $(3),layout) --top-netlist $(2) --block-netlist $(1) \
	  $(CHECK_CELLS) --out $(CHECKS)/reset --simulator '$(GATE_SIMULATION)' || status=1; \
	[ $$status = 0 ]

# $(call flat_timing_check[,TOP_RUN]): needs the routed sign-off runs of both levels, their netlists
# and parasitics; TOP_RUN names the top's run, iqe_top or iqe_top_revb
flat_timing_check = $(PYTHON) scripts/flat_timing.py --top-netlist $(SIGNOFF_RUNS)/$(or $(1),iqe_top)/layout/final.v \
	  --block-netlist $(SIGNOFF_RUNS)/iqe_channel/layout/final.v \
	  --top-parasitics $(SIGNOFF_RUNS)/$(or $(1),iqe_top)/parasitics --block-parasitics $(SIGNOFF_RUNS)/iqe_channel/parasitics \
	  --corners SS FF --modes func shift --timer '$(FLAT_TIMER)' --out $(CHECKS)/flat_timing$(if $(1),_$(1))

# $(call top_floorplan_check,TOP_FOLDER,STRIP): the placed top against the floorplan and scan targets,
# its chains traced through the partitions and held to the balanced length
top_floorplan_check = $(PYTHON) scripts/check_floorplan.py --def $(1)/place/place.def --settings flow/iqe_top.tcl \
	  --level iqe_top --floorplan $(1)/floorplan/floorplan.json --chains $(1)/scan/chains.json \
	  --block-chains $(CHECK_CHANNEL_CHAINS) --lef $(CHANNEL)/abstract/iqe_channel.lef --strip $(2)

.PHONY: check-scan check-reset check-flat-timing check-revb signoff-1.0

check-scan:
	@$(call scan_check,$(CHECK_CHANNEL_NETLIST),$(CHECK_TOP_NETLIST))

check-reset:
	@$(call reset_check,$(CHECK_CHANNEL_NETLIST),$(CHECK_TOP_NETLIST))

check-flat-timing:
	@$(flat_timing_check)

# revision B's top with the same partition: scan, reset and flat timing
check-revb:
	@status=0; \
	{ $(call scan_check,$(SIGNOFF_RUNS)/iqe_channel/layout/final.v,$(SIGNOFF_RUNS)/iqe_top_revb/layout/final.v,$(CHECK_TOP_REVB_CHAINS),iqe_top_revb); } || status=1; \
	{ $(call reset_check,$(SIGNOFF_RUNS)/iqe_channel/layout/final.v,$(SIGNOFF_RUNS)/iqe_top_revb/layout/final.v,layout_revb); } || status=1; \
	{ $(call flat_timing_check,iqe_top_revb); } || status=1; \
	[ $$status = 0 ]

# Every level to GDS, then one sign-off after the other, since the tops' runs read the partition's
# verdict, then our own checks on the layouts just judged and the pin diff of the two revisions.
# Every step runs, and only SIGNOFF PASS counts for a level.
signoff-1.0: channel-gds top-gds top-revb-gds
	@mkdir -p $(CHECKS); failed=""; \
	for level in iqe_channel iqe_top iqe_top_revb; do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_RUNS)/$$level 2>&1 | tee $(CHECKS)/signoff_$$level.log; \
	  tail -n 1 $(CHECKS)/signoff_$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	{ $(call scan_check,$(SIGNOFF_RUNS)/iqe_channel/layout/final.v,$(SIGNOFF_RUNS)/iqe_top/layout/final.v); } \
	  || failed="$$failed check-scan"; \
	{ $(call reset_check,$(SIGNOFF_RUNS)/iqe_channel/layout/final.v,$(SIGNOFF_RUNS)/iqe_top/layout/final.v); } \
	  || failed="$$failed check-reset"; \
	{ $(flat_timing_check); } || failed="$$failed check-flat-timing"; \
	{ $(call scan_check,$(SIGNOFF_RUNS)/iqe_channel/layout/final.v,$(SIGNOFF_RUNS)/iqe_top_revb/layout/final.v,$(CHECK_TOP_REVB_CHAINS),iqe_top_revb); } \
	  || failed="$$failed check-scan-revb"; \
	{ $(call reset_check,$(SIGNOFF_RUNS)/iqe_channel/layout/final.v,$(SIGNOFF_RUNS)/iqe_top_revb/layout/final.v,layout_revb); } \
	  || failed="$$failed check-reset-revb"; \
	{ $(call flat_timing_check,iqe_top_revb); } || failed="$$failed check-flat-timing-revb"; \
	$(call top_floorplan_check,$(TOP),26) || failed="$$failed floorplan-top"; \
	$(call top_floorplan_check,$(TOP_REVB),6) || failed="$$failed floorplan-top-revb"; \
	$(PYTHON) scripts/pin_diff.py $(TOP)/finish/finish.def $(TOP_REVB)/finish/finish.def || failed="$$failed pin-diff"; \
	$(PYTHON) scripts/pin_diff.py --partition $(CHANNEL) --reports $(SIGNOFF_RUNS)/iqe_top/report.json \
	  $(SIGNOFF_RUNS)/iqe_top_revb/report.json $(SIGNOFF_RUNS)/iqe_channel/report.json || failed="$$failed partition-identity"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS, both levels and every own check"

.DEFAULT_GOAL := $(checks_default_goal)
