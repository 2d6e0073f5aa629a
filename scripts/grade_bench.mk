# 1.25 GHz grade: testbench, model and case sets for a 0.8 ns clk_dsp with release 2.2's function

GRADE := $(BUILD)/1250mhz
GRADE_SOURCE := $(GRADE)/src
GRADE_PATCHES := eco/1250mhz/bench.patch eco/1250mhz/model.patch
GRADE_CASES := tests/cases_1250mhz

# The grade's own set: release 2.2's pipeline and 18 cycles, which the trial at 0.8 ns keeps through
# routing (specification, Release 3.0), with REVISION at 0x30. The release22 set keeps 0x22.
GRADE_PERIOD := 0.8
GRADE_LATENCY := 18
GRADE_FILTER_STAGES := 0
GRADE_REVISION := 0x30

GRADE_RUNS := workload delays align disable profiles rst_dsp_fmt rst_ring_fmt rst_both rst_xfer shaping \
	ring_revision floor_fmt

.PHONY: grade-source grade-cases grade-bench

# ---- sources: release 2.2's patched copy with the grade's patches on top

$(GRADE_SOURCE)/stamp: $(R22_SOURCE)/stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --name grade-source --in $(addprefix $(R22_SOURCE)/,$(ECO_FOLDERS)) $(GRADE_PATCHES) \
	   --out $(GRADE_SOURCE)/files.txt \
	   -- sh -c 'rm -rf $(addprefix $(GRADE_SOURCE)/,$(ECO_FOLDERS)) && \
	     cp -r $(addprefix $(R22_SOURCE)/,$(ECO_FOLDERS)) $(GRADE_SOURCE)/ && \
	     find $(GRADE_SOURCE) -name __pycache__ -prune -exec rm -rf {} + && \
	     for patch in $(GRADE_PATCHES); do \
	       patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(GRADE_SOURCE) < $$patch || exit 1; \
	     done && \
	     cd $(GRADE_SOURCE) && find $(ECO_FOLDERS) -type f | sort | xargs sha256sum > files.txt'

grade-source: $(GRADE_SOURCE)/stamp

# ---- case sets

GRADE_MODEL := $(GRADE_SOURCE)/model/gen_cases.py $(GRADE_SOURCE)/model/iqe_model.py

# $(call grade_set_rule,SET,OPTIONS,RUNS): one set written by the grade's generator into build/1250mhz/cases
define grade_set_rule
$(GRADE)/cases/$(1).stamp: $(GRADE_SOURCE)/stamp FORCE
	@mkdir -p $(GRADE)/cases
	@$$(STAMP) $$@ --name grade-cases-$(1) --in $(GRADE_MODEL) --out $(GRADE)/cases/$(1).files \
	   -- sh -c 'rm -rf $(GRADE)/cases/$(1) && \
	     PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(GRADE_SOURCE)/model/gen_cases.py --out $(GRADE)/cases/$(1) $(2) $(3) \
	       > $(GRADE)/cases/$(1).log 2>&1 || { tail -n 20 $(GRADE)/cases/$(1).log; exit 1; }; \
	     cd $(GRADE)/cases/$(1) && find . -type f | sort | xargs sha256sum > ../$(1).files'
endef

$(eval $(call grade_set_rule,release22,--period $(GRADE_PERIOD) --latency 18 --revision 0x22,$(GRADE_RUNS)))
$(eval $(call grade_set_rule,grade,--period $(GRADE_PERIOD) --latency $(GRADE_LATENCY) \
	--filter-stages $(GRADE_FILTER_STAGES) --revision $(GRADE_REVISION),$(GRADE_RUNS)))
$(eval $(call grade_set_rule,1ns,,))

# Both committed sets must come out of the generator unchanged. At 1 ns with release 2.2's channel
# the generator must also give release 2.2's own cases: the same hex files, and the same info.txt
# but for the comment and the period_ns and latency lines that it adds.
grade-cases: $(GRADE)/cases/release22.stamp $(GRADE)/cases/grade.stamp $(GRADE)/cases/1ns.stamp
	@status=0; \
	for set in release22 grade; do \
	  if diff -rq $(GRADE)/cases/$$set $(GRADE_CASES)/$$set > $(GRADE)/cases/$$set.diff; then \
	    echo "grade-cases: $$set is what the generator writes"; \
	  else \
	    echo "grade-cases: $(GRADE_CASES)/$$set differs from the generator's output:"; head -n 20 $(GRADE)/cases/$$set.diff; status=1; \
	  fi; \
	done; \
	cases=$(R22_SOURCE)/tests/cases; ones=0; \
	for folder in $$cases/*/; do \
	  name=$$(basename $$folder); ones=$$((ones + 1)); \
	  for file in dsp.hex ring.hex dac.hex ring_out.hex; do \
	    cmp -s $$folder/$$file $(GRADE)/cases/1ns/$$name/$$file || { echo "grade-cases: 1 ns $$name/$$file differs from release 2.2's"; status=1; }; \
	  done; \
	  grep -v '^latency=' $$folder/info.txt > $(GRADE)/cases/1ns.info; \
	  grep -v '^#\|^period_ns=\|^latency=' $(GRADE)/cases/1ns/$$name/info.txt | cmp -s - $(GRADE)/cases/1ns.info \
	    || { echo "grade-cases: 1 ns $$name/info.txt differs from release 2.2's"; status=1; }; \
	done; \
	[ $$ones -gt 0 ] || { echo "grade-cases: no release 2.2 cases in $$cases"; status=1; }; \
	[ $$status = 0 ] && echo "grade-cases: at 1 ns the generator gives release 2.2's $$ones cases"; \
	[ $$status = 0 ]

# ---- bench runs in the simulator on release 2.2's RTL and synthesized netlists

GRADE_BENCH = $(PYTHON) scripts/grade_bench.py --bench $(GRADE_SOURCE)/tb/iqe_tb.sv --simulator '$(GATE_SIMULATION)' \
	--out $(GRADE)/bench
GRADE_RTL = --rtl-dir $(R22_SOURCE)/rtl
GRADE_NETLISTS = --top-netlist $(R22)/synth/iqe_top/synth/synth.v --block-netlist $(R22)/synth/iqe_channel/synth/synth.v \
	--liberty $(CHECK_LIBERTY) --cells $(GRADE)/bench/cells

# Release 2.2 passes its own set at 0.8 ns, and of the grade's set it fails only the run that reads
# REVISION. Runs at the wrong period, and cases whose latency is taken out, must fail for that
# reason alone, so each fault is put into cases that pass without it.
grade-bench: $(GRADE_SOURCE)/stamp
	@mkdir -p $(GRADE)/bench; failed=""; \
	$(GRADE_BENCH) --name release22_rtl $(GRADE_RTL) --cases $(GRADE_CASES)/release22 --period $(GRADE_PERIOD) \
	  --expect pass $(GRADE_RUNS) || failed="$$failed release22_rtl"; \
	$(GRADE_BENCH) --name release22_synth $(GRADE_NETLISTS) --cases $(GRADE_CASES)/release22 --period $(GRADE_PERIOD) \
	  --expect pass $(GRADE_RUNS) || failed="$$failed release22_synth"; \
	$(GRADE_BENCH) --name release22_at_1ns $(GRADE_RTL) --cases $(GRADE_CASES)/release22 --period 1.0 \
	  --expect fail --message "is timed for period_ns=0.8" workload align ring_revision || failed="$$failed release22_at_1ns"; \
	$(GRADE_BENCH) --name r22_cases_at_08 $(GRADE_RTL) --cases $(R22_SOURCE)/tests/cases --period $(GRADE_PERIOD) \
	  --expect fail --message "is timed for period_ns=1" workload align || failed="$$failed r22_cases_at_08"; \
	$(GRADE_BENCH) --name no_latency $(GRADE_RTL) --cases $(GRADE_CASES)/release22 --period $(GRADE_PERIOD) \
	  --drop-key latency --expect fail --message "no latency" workload align || failed="$$failed no_latency"; \
	$(GRADE_BENCH) --name grade_on_release22 $(GRADE_RTL) --cases $(GRADE_CASES)/grade --period $(GRADE_PERIOD) \
	  --expect fail --message "expected 1 30, observed 1 22" ring_revision || failed="$$failed grade_on_release22"; \
	$(GRADE_BENCH) --name grade_alike_release22 $(GRADE_RTL) --cases $(GRADE_CASES)/grade --period $(GRADE_PERIOD) \
	  --expect pass $(filter-out ring_revision,$(GRADE_RUNS)) || failed="$$failed grade_alike_release22"; \
	if [ -n "$$failed" ]; then echo "grade-bench: FAIL:$$failed"; exit 1; fi; \
	echo "grade-bench: PASS, every group of runs gave the verdict it must"
