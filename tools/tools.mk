GATESYN := gatesyn
LAYPNR  := laypnr -exit -no_splash -no_init
EQCHECK := eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(firstword $(LAYPNR)) --version; $(EQCHECK) --version)

SYNTH_VT  := LVT RVT
LAYOUT_VT := LVT RVT SLVT
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS
$(BUILD_DIR)/synth/inputs.sha: $(RTL) FORCE
	$(call hash_inputs,$(RTL) $(FUNC_SDC) tools/synth.tcl,$(TOOL_VERSIONS) $(THREADS) $(SYNTH_VT))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(GATESYN) tools/synth.tcl $(@D) $(THREADS) "$(SYNTH_VT)" $(FUNC_SDC) $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
$(BUILD_DIR)/floorplan/inputs.sha: $(SYNTH_NETLIST) $(FROZEN_PINS) FORCE
	$(call hash_inputs,$(SYNTH_NETLIST) flow/floorplan.tcl $(SETTINGS) $(FROZEN_PINS),$(TOOL_VERSIONS) $(THREADS))

$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(BUILD_DIR)/floorplan/inputs.sha
	$(if $(FROZEN_PINS),FLOORPLAN_PINS=$(FROZEN_PINS)) $(LAYPNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD_DIR)/scan/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call hash_inputs,$(FLOORPLAN_DB) flow/scan_swap.tcl $(SETTINGS),$(TOOL_VERSIONS) $(THREADS))

$(SCAN_DB): $(BUILD_DIR)/scan/inputs.sha
	$(LAYPNR) flow/scan_swap.tcl > $(@D)/scan_swap.log 2>&1 || { tail -20 $(@D)/scan_swap.log; exit 1; }

$(BUILD_DIR)/pdn/inputs.sha: $(SCAN_DB) FORCE
	$(call hash_inputs,$(SCAN_DB) flow/pdn.tcl $(SETTINGS),$(TOOL_VERSIONS) $(THREADS))

$(PDN_DB): $(BUILD_DIR)/pdn/inputs.sha
	$(LAYPNR) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD_DIR)/place/inputs.sha: $(PDN_DB) FORCE
	$(call hash_inputs,$(PDN_DB) flow/place.tcl flow/scan_stitch.tcl flow/place_checks.tcl $(FLOW_SDC) $(SETTINGS),$(TOOL_VERSIONS) $(THREADS))

$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(BUILD_DIR)/place/inputs.sha
	$(LAYPNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	$(LAYPNR) flow/place_checks.tcl > $(@D)/place_checks.log 2>&1 || { grep -A3 'FAULT\|ERROR' $(@D)/place_checks.log; exit 1; }
	cat $(@D)/reports/summary.txt

# CLOCK TREE, ROUTING AND FINAL VIEWS
# Not part of CI: these run by hand once the placement is current. A release
# made by ECO takes the routed database of the release before through the
# ECO stage in place of the tree and routing.
FINAL_INPUT := $(ROUTED_DB)

ifndef LAYOUT_ECO
$(BUILD_DIR)/cts/inputs.sha: $(PLACED_DB) FORCE
	$(call hash_inputs,$(PLACED_DB) flow/cts.tcl flow/clock_procs.tcl $(FLOW_SDC) $(SETTINGS),$(TOOL_VERSIONS) $(THREADS))

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sha
	$(LAYPNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	cat $(@D)/reports/latency.rpt $(@D)/reports/summary.txt

$(BUILD_DIR)/route/inputs.sha: $(CTS_DB) FORCE
	$(call hash_inputs,$(CTS_DB) flow/route.tcl flow/clock_procs.tcl $(FLOW_SDC) $(SETTINGS),$(TOOL_VERSIONS) $(THREADS))

$(ROUTED_DB): $(BUILD_DIR)/route/inputs.sha
	$(LAYPNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	cat $(@D)/reports/summary_global_route.txt $(@D)/reports/summary.txt

# A rebuilt release gets the spare clusters of release 1.2's plan on its
# routed layout, by the ECO stage with an empty edit list, and new clusters
# where a kind is still beyond the plan's cover.
ifdef CHANGE_DIR
REBUILT_SPARES := eco/release_1_2/spares.txt
FINAL_INPUT    := $(BUILD_DIR)/spares/$(DESIGN)_spares.odb

$(BUILD_DIR)/spares/inputs.sha: $(ROUTED_DB) FORCE
	$(call hash_inputs,$(ROUTED_DB) flow/eco.tcl flow/clock_procs.tcl $(FLOW_SDC) $(SETTINGS) $(REBUILT_SPARES),$(TOOL_VERSIONS) $(THREADS))

$(FINAL_INPUT): $(BUILD_DIR)/spares/inputs.sha
	rm -rf $(@D)/eco && mkdir -p $(@D)/eco && touch $(@D)/eco/edits.txt $(@D)/eco/spares_used.txt
	ECO_BASE=$(ROUTED_DB) ECO_DIR=$(@D)/eco ECO_OUT=$@ ECO_SPARES=$(REBUILT_SPARES) ECO_SPARE_PLAN=$(REBUILT_SPARES) \
	  ECO_SPARES_USED=$(@D)/eco/spares_used.txt ECO_REPAIR=failing $(LAYPNR) flow/eco.tcl > $(@D)/spares.log 2>&1 \
	  || { tail -20 $(@D)/spares.log; exit 1; }
	cat $(@D)/eco/reports/eco_summary.txt
endif
else ifdef ECO_METAL
$(BUILD_DIR)/route/inputs.sha: $(ECO_METAL) $(BASE_FINAL_DB) $(BASE_FINAL_DEF) FORCE
	$(call hash_inputs,$(ECO_METAL) $(BASE_FINAL_DB) $(BASE_FINAL_DEF) $(METAL_ECO_FLOW) $(FLOW_SDC) $(SETTINGS),$(TOOL_VERSIONS) $(THREADS))

$(ROUTED_DB): $(BUILD_DIR)/route/inputs.sha
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/reports
	ECO_BASE=$(BASE_FINAL_DB) ECO_EDITS=$(ECO_METAL) ECO_DIR=$(ECO_DIR) $(LAYPNR) flow/eco_rewire.tcl \
	  > $(ECO_DIR)/rewire.log 2>&1 || { tail -20 $(ECO_DIR)/rewire.log; exit 1; }
	ECO_DIR=$(ECO_DIR) $(LAYPNR) flow/eco_hold_route.tcl > $(ECO_DIR)/hold_route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/hold_route.log; exit 1; }
	grep '^ECO' $(ECO_DIR)/rewire.log $(ECO_DIR)/hold_route.log
	cd $(ECO_DIR) && python3 $(CURDIR)/scripts/splice_def.py --base $(CURDIR)/$(BASE_FINAL_DEF) --rewired rewired.def \
	  --routed routed.def --nets changed_nets.txt --edits $(CURDIR)/$(ECO_METAL) --out spliced.def --report reports/layers.txt
	ECO_DIR=$(ECO_DIR) ECO_OUT=$@ $(LAYPNR) flow/eco_load.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	rm $(ECO_DIR)/rewired.def $(ECO_DIR)/routed.def $(ECO_DIR)/spliced.def
	cat $(ECO_DIR)/reports/eco_summary.txt
else
$(BUILD_DIR)/route/inputs.sha: $(ECO_EDITS) FORCE
	$(call hash_inputs,$(ECO_EDITS) $(BASE_FINAL_DB) flow/eco.tcl flow/clock_procs.tcl $(FLOW_SDC) $(SETTINGS) $(ECO_SPARES) \
	  $(if $(SPARE_PLAN),$(SPARE_PLAN) $(SPARE_EDITS)),$(TOOL_VERSIONS) $(THREADS) $(ECO_REPAIR))

$(ROUTED_DB): $(BUILD_DIR)/route/inputs.sha
	$(if $(SPARE_PLAN),$(USED_SPARES) > $(dir $(ECO_EDITS))spares_used.txt)
	ECO_BASE=$(BASE_FINAL_DB) ECO_DIR=$(dir $(ECO_EDITS)) ECO_OUT=$@ ECO_SPARES=$(ECO_SPARES) ECO_REPAIR=$(ECO_REPAIR) \
	  $(if $(SPARE_PLAN),ECO_SPARE_PLAN=$(SPARE_PLAN) ECO_SPARES_USED=$(dir $(ECO_EDITS))spares_used.txt ECO_PREFIX=$(ECO_PREFIX)) \
	  $(LAYPNR) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	cat $(dir $(ECO_EDITS))reports/eco_summary.txt
endif

$(BUILD_DIR)/final/inputs.sha: $(FINAL_INPUT) FORCE
	$(call hash_inputs,$(FINAL_INPUT) flow/final.tcl flow/extract.tcl flow/clock_procs.tcl $(FUNC_SDC) $(SDC_HELPER) \
	  $(SETTINGS),$(TOOL_VERSIONS) $(OPENROAD_VERSION) $(THREADS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(BUILD_DIR)/final/inputs.sha
	FINAL_SOURCE=$(FINAL_INPUT) $(LAYPNR) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	cat $(@D)/reports/latency.rpt $(@D)/reports/summary.txt

# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its own
# folder, so the job runs in the real folder with its inputs one below.
EQCHECK_DIR := $(shell mkdir -p $(BUILD_DIR)/eqcheck && realpath $(BUILD_DIR)/eqcheck)

# A release made by ECO has no placement of its own, so its synthesis is
# proved against its RTL.
EQ_NETLIST := $(if $(LAYOUT_ECO),$(SYNTH_NETLIST),$(PLACED_NETLIST))

$(BUILD_DIR)/eqcheck/inputs.sha: $(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(EQ_NETLIST) $(RTL) $(BUILD_DIR)/synth/stages/ladder.txt tools/eqcheck_job.py,$(TOOL_VERSIONS) $(THREADS))

$(EQUIVALENCE): $(BUILD_DIR)/eqcheck/inputs.sha
	rm -rf $(EQCHECK_DIR)/in && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(call slow_libs,$(LAYOUT_VT))) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL) > $(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/eqcheck_job.py --top $(DESIGN) --netlist $(EQ_NETLIST) --stages $(BUILD_DIR)/synth/stages \
	  --findings $(EQCHECK_DIR)/in/ref.findings --job $(EQCHECK_DIR)/job.yaml --remove-port scan_out \
	  --constant scan_en=0 --clock clk $(addprefix --lib ,$(call slow_libs,$(LAYOUT_VT))) --threads $(THREADS)
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(EQCHECK_DIR)/run.log
	mkdir -p $(@D)
	touch $@

# FOUR-STATE RESET SIMULATION
XRESET_FILES := $(RTL) $(SIM_MODELS) $(TB_SOURCE)/ecs_xreset_tb.sv

$(BUILD_DIR)/xreset/passed: $(XRESET_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(XRESET_FILES)) > $(@D)/files.f
	poppy sim -f $(@D)/files.f --top ecs_xreset_tb --seed 1 > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	grep '^XRESET PASS' $(@D)/run.log
	touch $@

# Without any reset the check must report unknown control outputs.
reset-x-bad: $(XRESET_FILES)
	mkdir -p $(BUILD_DIR)/xreset
	printf '%s\n' $(abspath $(XRESET_FILES)) > $(BUILD_DIR)/xreset/files.f
	@if poppy sim -f $(BUILD_DIR)/xreset/files.f --top ecs_xreset_tb --seed 1 +reset_cycles=0 \
	    > $(BUILD_DIR)/xreset/bad.log 2>&1; then \
	  echo "the reset check passed a design that was never reset"; exit 1; \
	fi
	@grep -m1 'XRESET unknown control output' $(BUILD_DIR)/xreset/bad.log
	@echo "the reset check refused the unreset design, as it must"

# SCAN SHIFT SIMULATION
# $(1) is the folder with files.f and chains.hex, and takes the log.
simulate_scan = poppy sim -f $(1)/files.f --top ecs_scan_tb --seed 1 --threads $(THREADS) \
  +chains=$(abspath $(1)/chains.hex) > $(1)/run.log 2>&1

# HAND-OFF LEF
# The router's abstract blocks the whole outline. OpenROAD's, written from
# the DEF, stops its obstructions 2.1 um short of the die's top edge, so the
# LEF stays with the router while the Liberty models are written in
# OpenROAD.
$(HANDOFF_DIR)/ecs.lef: $(FINAL_DB) flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_DIR) $(BUILD_DIR)/views
	$(LAYPNR) flow/handoff_lef.tcl > $(BUILD_DIR)/views/handoff_lef.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/views/handoff_lef.log; exit 1; }

# The router's own extraction of the final layout, only for the capacitance
# figure of the hand-off correlation
ROUTER_SPEF := $(BUILD_DIR)/views/router/$(DESIGN)_router.spef

$(ROUTER_SPEF): $(FINAL_DB) tools/router_spef.tcl
	mkdir -p $(@D)
	ROUTER_SPEF=$@ $(LAYPNR) tools/router_spef.tcl > $(@D)/router_spef.log 2>&1 || { tail -20 $(@D)/router_spef.log; exit 1; }

# FOUR-STATE RESET SIMULATION OF A NETLIST
# $(1) is the folder with files.f; $(2) holds extra plusargs.
simulate_xreset = poppy sim -f $(1)/files.f --top ecs_xreset_tb --seed 1 --threads $(THREADS) $(2)

# ECO STOP ON A FAILING PATH
# Only the bad twin sets ECO_SDC. A stray one in the shell is dropped, so it
# can't change the constraints of a real build.
unexport ECO_SDC
.PHONY: eco-stop-bad eco-stop-hold-bad

ifeq ($(ECO_REPAIR)$(ECO_METAL)$(if $(LAYOUT_ECO),,rebuilt),failing)
ECO_STOP_DIR    := $(BUILD_DIR)/checks/bad/eco_stop
ECO_STOP_PERIOD := 900

# With the clock period cut by some 170 ps setup must fail after routing. The
# stage must then stop, delete its database and leave the failing paths in
# its reports. The flow SDC sources the functional one by path, so both are
# copied.
eco-stop-bad: $(ECO_EDITS) $(BASE_FINAL_DB)
	rm -rf $(ECO_STOP_DIR) && mkdir -p $(ECO_STOP_DIR)
	sed -E 's/^(set clock_period ).*/\1$(ECO_STOP_PERIOD)/' $(FUNC_SDC) > $(ECO_STOP_DIR)/ecs_func.sdc
	sed 's|$(FUNC_SDC)|$(ECO_STOP_DIR)/ecs_func.sdc|' constraints/ecs_flow.sdc > $(ECO_STOP_DIR)/ecs_flow.sdc
	@if cmp -s $(FUNC_SDC) $(ECO_STOP_DIR)/ecs_func.sdc; then echo "no clock period to cut in $(FUNC_SDC)"; exit 1; fi
	@if cmp -s constraints/ecs_flow.sdc $(ECO_STOP_DIR)/ecs_flow.sdc; then echo "the flow SDC does not source $(FUNC_SDC)"; exit 1; fi
	cp $(ECO_EDITS) $(ECO_STOP_DIR)/edits.txt
	@if ECO_BASE=$(BASE_FINAL_DB) ECO_DIR=$(ECO_STOP_DIR) ECO_OUT=$(ECO_STOP_DIR)/$(DESIGN)_route.odb ECO_SPARES=$(ECO_SPARES) \
	    ECO_REPAIR=$(ECO_REPAIR) ECO_SDC=$(ECO_STOP_DIR)/ecs_flow.sdc $(LAYPNR) flow/eco.tcl > $(ECO_STOP_DIR)/eco.log 2>&1; then \
	  echo "the ECO stage passed a clock of $(ECO_STOP_PERIOD) ps"; exit 1; \
	fi
	@grep '^ECO timing' $(ECO_STOP_DIR)/eco.log || true
	@grep 'fails after routing' $(ECO_STOP_DIR)/eco.log \
	  || { tail -20 $(ECO_STOP_DIR)/eco.log; echo "the ECO stage stopped before timing the routed layout"; exit 1; }
	@if [ -e $(ECO_STOP_DIR)/$(DESIGN)_route.odb ]; then echo "the ECO stage stopped but kept its database"; exit 1; fi
	@awk '/^Startpoint:/ { start = $$2 } /^Endpoint:/ { end = $$2 } \
	  / slack \(/ && (worst == "" || $$1 < worst) { worst = $$1; path = start " to " end } \
	  END { if (worst == "" || worst >= 0) exit 1; print "worst setup path " path ", slack " worst " ps" }' \
	  $(ECO_STOP_DIR)/reports/setup_slow.rpt || { echo "no failing path in the setup report"; exit 1; }
	@echo "the ECO stage stopped on the failing path, as it must"

# With 300 ps of hold uncertainty in place of 8 ps, hold must fail at the fast
# corner after routing while setup is unchanged. The stage must then stop for
# hold alone, delete its database and name the failing hold path.
ECO_HOLD_DIR         := $(BUILD_DIR)/checks/bad/eco_hold
ECO_HOLD_UNCERTAINTY := 300

eco-stop-hold-bad: $(ECO_EDITS) $(BASE_FINAL_DB)
	rm -rf $(ECO_HOLD_DIR) && mkdir -p $(ECO_HOLD_DIR)
	cp constraints/ecs_flow.sdc $(ECO_HOLD_DIR)/ecs_flow.sdc
	echo 'set_clock_uncertainty -hold $(ECO_HOLD_UNCERTAINTY) [get_clocks clk]' >> $(ECO_HOLD_DIR)/ecs_flow.sdc
	cp $(ECO_EDITS) $(ECO_HOLD_DIR)/edits.txt
	@if ECO_BASE=$(BASE_FINAL_DB) ECO_DIR=$(ECO_HOLD_DIR) ECO_OUT=$(ECO_HOLD_DIR)/$(DESIGN)_route.odb ECO_SPARES=$(ECO_SPARES) \
	    ECO_REPAIR=$(ECO_REPAIR) ECO_SDC=$(ECO_HOLD_DIR)/ecs_flow.sdc $(LAYPNR) flow/eco.tcl > $(ECO_HOLD_DIR)/eco.log 2>&1; then \
	  echo "the ECO stage passed a hold uncertainty of $(ECO_HOLD_UNCERTAINTY) ps"; exit 1; \
	fi
	@grep '^ECO timing' $(ECO_HOLD_DIR)/eco.log || true
	@grep -E 'ECO: hold at fast \([-0-9.]+ ps\) fails after routing' $(ECO_HOLD_DIR)/eco.log \
	  || { tail -20 $(ECO_HOLD_DIR)/eco.log; echo "the ECO stage did not stop for hold alone"; exit 1; }
	@if [ -e $(ECO_HOLD_DIR)/$(DESIGN)_route.odb ]; then echo "the ECO stage stopped but kept its database"; exit 1; fi
	@awk '/^Startpoint:/ { start = $$2 } /^Endpoint:/ { end = $$2 } \
	  / slack \(/ && (worst == "" || $$1 < worst) { worst = $$1; path = start " to " end } \
	  END { if (worst == "" || worst >= 0) exit 1; print "worst hold path " path ", slack " worst " ps" }' \
	  $(ECO_HOLD_DIR)/reports/hold_fast.rpt || { echo "no failing path in the hold report"; exit 1; }
	@echo "the ECO stage stopped on the failing hold path, as it must"
else
# Release 1.0 and 1.1 have no such stop, and the metal-only stage of 1.3
# reads a hand-written edit list, whose stop was met in its development.
eco-stop-bad:
	@echo "release $(RELEASE) has no cell-adding ECO stage that stops on a failing path"; exit 1

eco-stop-hold-bad:
	@echo "release $(RELEASE) has no cell-adding ECO stage that stops on a failing path"; exit 1
endif
