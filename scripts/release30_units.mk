# Setup paths of the placed 1.25 GHz trial by unit and stage, tabled in build/1250mhz/trial/iqe_top/units

UNITS_TABLE := $(R30_FLOW)/unit_table.py
UNITS_PATHS := $(R30_FLOW)/unit_paths.tcl
UNITS_TABLES := $(R30_TOP)/units
UNITS_RTL_iqe_channel = $(R22_CHANNEL_RTL)
UNITS_RTL_iqe_top = $(R22_TOP_RTL)
UNITS_RTL_iqe_top_revb = $(R22_TOP_RTL)

.PHONY: trial-units

# $(call r30_units_rule,FOLDER,MORE_INPUTS)
define r30_units_rule
$(R30_TRIAL)/$(1)/units/classes.stamp: $(R30_TRIAL)/$(1)/timing/stamp FORCE
	@mkdir -p $(R30_TRIAL)/$(1)/units
	@$$(STAMP) $$@ --name r30-units-$(1)-classes \
	   --in $(UNITS_TABLE) $(R30_TRIAL)/$(1)/timing/endpoints.csv $$(UNITS_RTL_$(1)) \
	   --out $(addprefix $(R30_TRIAL)/$(1)/units/,classes.csv left_out.csv requests.tsv) \
	   -- $(PYTHON) $(UNITS_TABLE) classify --level $(1) --endpoints $(R30_TRIAL)/$(1)/timing/endpoints.csv \
	     --rtl $$(UNITS_RTL_$(1)) --out $(R30_TRIAL)/$(1)/units

$(R30_TRIAL)/$(1)/units/stamp: $(R30_TRIAL)/$(1)/units/classes.stamp $(R30_TRIAL)/$(1)/place/stamp FORCE
	@DESIGN=$(R30_SETTINGS_$(1)) STAGE=units BUILD_DIR=$(R30_TRIAL)/$(1) \
	 FLOW_SDC=constraints/1250mhz/$(firstword $(subst _revb, ,$(1)))_func.sdc \
	 $$(STAMP) $$@ --name r30-units-$(1)-paths \
	   --in $(UNITS_PATHS) flow/$(R30_SETTINGS_$(1)).tcl $(R2_FLOW) $(R30_SDC_FILES_$(1)) \
	   $(R30_TRIAL)/$(1)/place/place.odb $(R30_TRIAL)/$(1)/units/requests.tsv $(2) \
	   --out $(R30_TRIAL)/$(1)/units/paths.csv $(R30_TRIAL)/$(1)/units/paths.rpt \
	   -- sh -c '$$(call layout,$(UNITS_PATHS),$(R30_TRIAL)/$(1)/units/paths.log)'
endef

$(eval $(call r30_units_rule,iqe_channel,))
$(eval $(call r30_units_rule,iqe_top,$(R2_TOP_SETTINGS) $(R30_CHANNEL_VIEWS)))
$(eval $(call r30_units_rule,iqe_top_revb,$(R2_TOP_SETTINGS) flow/iqe_top_revb_r2.tcl $(R30_CHANNEL_VIEWS)))

# The classification must refuse an endpoint that no class takes. The row added here ends at a
# register of the filter's TAPS = 3 adder tree, which the synthesized filter does not have.
UNITS_BAD := $(R30_CHANNEL)/units/unclassified
UNITS_BAD_ROW := u_filter.low_top[0][0][3]/D,u_filter.low_group[0][0][0][3],50.0,650.0,700.0,12,10,register,clk_dsp,clk_dsp,clk_dsp

$(UNITS_BAD)/stamp: $(R30_CHANNEL)/timing/stamp FORCE
	@mkdir -p $(UNITS_BAD)
	@$(STAMP) $@ --name r30-units-unclassified --in $(UNITS_TABLE) $(R30_CHANNEL)/timing/endpoints.csv $(UNITS_RTL_iqe_channel) \
	   --key '$(UNITS_BAD_ROW)' --out $(UNITS_BAD)/classify.txt \
	   -- sh -c '{ cat $(R30_CHANNEL)/timing/endpoints.csv; echo "$(UNITS_BAD_ROW)"; } > $(UNITS_BAD)/endpoints.csv && \
	     if $(PYTHON) $(UNITS_TABLE) classify --level iqe_channel --endpoints $(UNITS_BAD)/endpoints.csv \
	       --rtl $(UNITS_RTL_iqe_channel) --out $(UNITS_BAD)/out > $(UNITS_BAD)/classify.txt; then \
	       echo "r30-units-unclassified: the classification took an endpoint of no class"; exit 1; fi; \
	     cat $(UNITS_BAD)/classify.txt; grep -q "u_filter.low_top.*no class" $(UNITS_BAD)/classify.txt'

$(UNITS_TABLES)/tables.stamp: $(foreach level,iqe_channel iqe_top iqe_top_revb,$(R30_TRIAL)/$(level)/units/stamp) \
	$(UNITS_BAD)/stamp FORCE
	@$(STAMP) $@ --name r30-units-tables \
	   --in $(UNITS_TABLE) $(foreach level,iqe_channel iqe_top iqe_top_revb,$(addprefix $(R30_TRIAL)/$(level)/units/,classes.csv left_out.csv requests.tsv paths.csv)) \
	   --out $(UNITS_TABLES)/tables.rst $(UNITS_TABLES)/results.txt \
	   -- $(PYTHON) $(UNITS_TABLE) tables --trial $(R30_TRIAL) --out $(UNITS_TABLES)

trial-units: $(UNITS_TABLES)/tables.stamp
