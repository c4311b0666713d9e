# idle power and layer RC correlation, reports in build/LEVEL/checks
POWER_WORK ?= build/checks/power
POWER_LANE_CHECKS ?= build/norm_lane/checks
POWER_TOP_CHECKS ?= build/norm_top/checks
POWER_SIM_JOBS ?= 4
POWER_STA_THREADS ?= 2

# inputs, each can be pointed elsewhere on the command line
POWER_LANE_ODB ?= build/norm_lane/6_final.odb
POWER_LANE_SPEF ?= build/norm_lane/6_final.spef
POWER_TOP_ODB ?= build/norm_top/6_final.odb
POWER_TOP_SPEF ?= build/norm_top/6_final.spef
POWER_LANE_VIEW ?= build/norm_lane/views/norm_lane_SS.lib
RC_ODB ?= build/norm_lane/6_final.odb
RC_SPEF ?= build/norm_lane/6_final.spef

# limits and run length
POWER_LIMIT_PCT ?= 15
POWER_LANES ?= 8
POWER_CYCLES ?= 4000
POWER_IDLE_DELAY ?= 1500
POWER_SEED ?= 1

POWER_SS_LIBS = $(filter-out %fakeram_256x64.lib,$(wildcard $(KIT)/lib/*_SS_*.lib))
POWER_BENCH_FILES = rtl/norm_pkg.sv $(wildcard rtl/lane/*.sv) model/fakeram_256x64.sv tb/norm_ref_model.sv tb/norm_tb.sv \
    tests/cases/power_window.sv
POWER_OPENROAD = openroad -exit -no_init -threads $(POWER_STA_THREADS)

.PHONY: power-rc idle-power rc-correlation

# Flow outputs are read, never made. Each input enters through a hash of its own, because naming a
# flow output as a prerequisite would let make rerun the flow's stages behind it.
$(POWER_WORK)/libs.hash: FORCE
	$(call hash,$@,$(POWER_SS_LIBS))

$(POWER_WORK)/lane_odb.hash: FORCE
	$(call hash,$@,$(POWER_LANE_ODB))

$(POWER_WORK)/top_odb.hash: FORCE
	$(call hash,$@,$(POWER_TOP_ODB) $(POWER_LANE_VIEW))

$(POWER_WORK)/lane_parasitics.hash: FORCE
	$(call hash,$@,$(POWER_LANE_ODB) $(POWER_LANE_SPEF))

$(POWER_WORK)/top_parasitics.hash: FORCE
	$(call hash,$@,$(POWER_TOP_ODB) $(POWER_TOP_SPEF) $(POWER_LANE_VIEW))

# both checks run, then the target fails if either did
power-rc:
	@failed=""; \
	for check in idle-power rc-correlation; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "power and RC checks failed:$$failed"; exit 1; fi; \
	echo "power and RC checks passed"

# gate-level netlists of both levels, with the lane netlist as lane 0 of the top and the other lanes in RTL
$(POWER_WORK)/cells.v: scripts/power_models.py $(POWER_WORK)/libs.hash
	python3 scripts/power_models.py $@ $(POWER_SS_LIBS)

$(POWER_WORK)/lane.v: $(POWER_WORK)/lane_odb.hash scripts/power_netlist.tcl
	POWER_ODB=$(POWER_LANE_ODB) POWER_NETLIST=$@ $(POWER_OPENROAD) scripts/power_netlist.tcl > $(POWER_WORK)/lane_netlist.log 2>&1 || { tail -20 $(POWER_WORK)/lane_netlist.log; exit 1; }
	sed -i 's/^module norm_lane (/module norm_lane_gates (/' $@
	grep -q '^module norm_lane_gates (' $@

$(POWER_WORK)/top.v: $(POWER_WORK)/top_odb.hash scripts/power_netlist.tcl
	POWER_ODB=$(POWER_TOP_ODB) POWER_BLOCK_LIBS=$(POWER_LANE_VIEW) POWER_NETLIST=$@ $(POWER_OPENROAD) scripts/power_netlist.tcl > $(POWER_WORK)/top_netlist.log 2>&1 || { tail -20 $(POWER_WORK)/top_netlist.log; exit 1; }
	sed -i 's/^ norm_lane u_lane0 (/ norm_lane_gates u_lane0 (/' $@
	grep -q '^ norm_lane_gates u_lane0 (' $@

# one build of the workload bench serves both cases
$(POWER_WORK)/obj/bench: $(POWER_WORK)/cells.v $(POWER_WORK)/lane.v $(POWER_WORK)/top.v $(POWER_BENCH_FILES) tests/cases/power_trace.vlt
	rm -rf $(POWER_WORK)/obj
	verilator --binary --timing --trace --trace-underscore -j $(POWER_SIM_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  --top-module norm_tb --Mdir $(POWER_WORK)/obj -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  tests/cases/power_trace.vlt $(abspath $(POWER_WORK)/cells.v $(POWER_WORK)/lane.v $(POWER_WORK)/top.v $(POWER_BENCH_FILES)) \
	  > $(POWER_WORK)/compile.log 2>&1 || { grep -m 20 %Error $(POWER_WORK)/compile.log; exit 1; }

# waveforms over the window, full load from the workload's traffic and idle with the inputs held quiet
$(POWER_WORK)/full.vcd: $(POWER_WORK)/obj/bench
	$< +verilator+seed+$(POWER_SEED) +test=workload +power_vcd=$@ +power_cycles=$(POWER_CYCLES) > $(POWER_WORK)/full.log 2>&1
	grep 'power_window: done' $(POWER_WORK)/full.log

$(POWER_WORK)/idle.vcd: $(POWER_WORK)/obj/bench
	$< +verilator+seed+$(POWER_SEED) +test=workload +power_idle +power_vcd=$@ +power_cycles=$(POWER_CYCLES) \
	  +power_delay=$(POWER_IDLE_DELAY) > $(POWER_WORK)/idle.log 2>&1
	grep 'power_window: done' $(POWER_WORK)/idle.log

.SECONDARY: $(foreach case,full idle,$(POWER_WORK)/$(case)_lane.tsv $(POWER_WORK)/$(case)_top.tsv)

$(POWER_WORK)/%_lane.tsv $(POWER_WORK)/%_top.tsv: $(POWER_WORK)/%.vcd scripts/power_activity.py
	python3 scripts/power_activity.py $< norm_tb.dut=$(POWER_WORK)/$*_top.tsv norm_tb.dut.u_lane0=$(POWER_WORK)/$*_lane.tsv

# power of each level and case
$(POWER_LANE_CHECKS)/power_lane_%.txt: $(POWER_WORK)/%_lane.tsv $(POWER_WORK)/lane_parasitics.hash scripts/power_report.tcl
	@mkdir -p $(POWER_LANE_CHECKS)
	POWER_ODB=$(POWER_LANE_ODB) POWER_SPEF=$(POWER_LANE_SPEF) POWER_ACTIVITY=$< POWER_SDC=constraints/norm_lane.func.sdc \
	  POWER_REPORT=$@ $(POWER_OPENROAD) scripts/power_report.tcl > $(POWER_WORK)/lane_$*_power.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/lane_$*_power.log; exit 1; }

$(POWER_TOP_CHECKS)/power_top_%.txt: $(POWER_WORK)/%_top.tsv $(POWER_WORK)/top_parasitics.hash scripts/power_report.tcl
	@mkdir -p $(POWER_TOP_CHECKS)
	POWER_ODB=$(POWER_TOP_ODB) POWER_SPEF=$(POWER_TOP_SPEF) POWER_BLOCK_LIBS=$(POWER_LANE_VIEW) POWER_ACTIVITY=$< \
	  POWER_SDC=constraints/norm_top.func.sdc POWER_REPORT=$@ $(POWER_OPENROAD) scripts/power_report.tcl \
	  > $(POWER_WORK)/top_$*_power.log 2>&1 || { tail -20 $(POWER_WORK)/top_$*_power.log; exit 1; }

POWER_REPORTS = $(foreach case,full idle,$(POWER_LANE_CHECKS)/power_lane_$(case).txt $(POWER_TOP_CHECKS)/power_top_$(case).txt)

idle-power: $(POWER_REPORTS)
	python3 scripts/power_check.py --lanes $(POWER_LANES) --limit-pct $(POWER_LIMIT_PCT) \
	  --lane-full $(POWER_LANE_CHECKS)/power_lane_full.txt --lane-idle $(POWER_LANE_CHECKS)/power_lane_idle.txt \
	  --top-full $(POWER_TOP_CHECKS)/power_top_full.txt --top-idle $(POWER_TOP_CHECKS)/power_top_idle.txt \
	  --full-log $(POWER_WORK)/full.log --idle-log $(POWER_WORK)/idle.log --output $(POWER_TOP_CHECKS)/idle_power.txt

# wire capacitance of the routed lane from the flow's layer RC against its extraction
rc-correlation:
	@mkdir -p $(POWER_LANE_CHECKS)
	openroad -python -exit scripts/rc_correlation.py $(RC_ODB) $(RC_SPEF) $(KIT)/rc.tcl \
	  $(POWER_LANE_CHECKS)/rc_correlation.txt $(POWER_SS_LIBS) $(KIT)/lib/fakeram_256x64.lib < /dev/null
