# Release 1.1: the patches of eco/ on a copy of the sources, the ECO on the partition's routed
# release 1.0 database, and the tops' GDS with the changed partition. Release 1.0's targets and
# databases stay as they are and are the start of every step here.

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_FOLDERS := rtl tb model tests
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-source eco-synth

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
