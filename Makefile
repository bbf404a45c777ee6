DESIGN    := ecs
THREADS   := 4

# RELEASES
# rtl/, sim/, tb/, model/ and design.json hold the newest release. Release
# 1.0 is built by the whole flow, and releases 1.1 to 1.3 are ECOs on the
# routed database of the one before. Release 1.4 is built by the whole flow
# again, on the frozen outline, pins and floorplan, because its change was
# too large for an ECO. Release 1.5 is the 1.0 GHz grade of release 1.4,
# built by the same flow on the same outline, pins and power mesh. Release
# 1.6 changes the bench, the model and the hand-off views, and signs off
# the layouts of releases 1.4 and 1.5 again, so it builds no layout of its
# own. Release 1.7 gates the SRAM clocks and is built by the whole flow in
# both grades, on the outline, pins and power mesh of release 1.6, which it
# reads from the committed views in signoff/frozen/. Release 1.8 holds the
# class pick from the second cycle after a stop's report, and is built as
# 1.7 was, on the same views. A change's folder
# under eco/ holds the reverse patch that takes the sources back to the
# release before it, where the sources changed.
RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8
REBUILT  := 1.4 1.5 1.7 1.8
LATEST   := $(lastword $(RELEASES))
RELEASE  ?= $(LATEST)
LAYOUTS  := $(if $(filter 1.6,$(RELEASE)),1.4 1.5)

# SPEED GRADES
# A grade has its own limits and sign-off configuration, and sets the clock
# period of the functional SDC and the grade's flow settings. The period is
# always exported, so that a stray one in the shell can't change a build.
# Releases 1.7 and 1.8 build both grades: GRADE=g1000 on make's command line
# names the 1.0 GHz one. Every other release has one grade, which a GRADE passed
# down from a parent make can't change.
BOTH_GRADES := 1.7 1.8
ifeq ($(filter $(BOTH_GRADES),$(RELEASE)),)
override GRADE := $(if $(filter 1.5,$(RELEASE)),g1000)
else
GRADE :=
endif
ifneq ($(filter-out g1000,$(GRADE)),)
$(error no speed grade $(GRADE); the grades are the default one and g1000)
endif
CLOCK_PERIOD := $(if $(GRADE),1000,1066.667)
export GRADE CLOCK_PERIOD

# Releases after $(1), newest first, and the one before $(1)
newer  = $(if $(filter-out $(1),$(lastword $(2))),$(lastword $(2)) $(call newer,$(1),$(filter-out $(lastword $(2)),$(2))))
before = $(lastword $(filter-out $(1) $(call newer,$(1),$(RELEASES)),$(RELEASES)))
change_dir = eco/release_$(subst .,_,$(1))
build_dir  = build/$(DESIGN)$(if $(filter-out 1.0,$(1)),-$(1))

BUILD_DIR       := $(if $(and $(GRADE),$(filter $(BOTH_GRADES),$(RELEASE))),build/$(DESIGN)_$(GRADE)-$(RELEASE),$(call build_dir,$(RELEASE)))
BASE_RELEASE    := $(call before,$(RELEASE))
REVERSE_PATCHES := $(wildcard $(foreach newer_release,$(call newer,$(RELEASE),$(RELEASES)),$(call change_dir,$(newer_release))/reverse.patch))
ifneq ($(BASE_RELEASE),)
CHANGE_DIR := $(call change_dir,$(RELEASE))
BASE_DIR   := $(call build_dir,$(BASE_RELEASE))
endif
ifneq ($(REVERSE_PATCHES),)
SOURCE_DIR := $(BUILD_DIR)/source
endif
LAYOUT_ECO := $(if $(filter $(RELEASE),$(REBUILT)),,$(CHANGE_DIR))
FROZEN_PINS := $(if $(filter $(RELEASE),$(REBUILT)),$(BUILD_DIR)/floorplan/frozen_pins.def)
ifeq ($(filter $(RELEASE),$(RELEASES)),)
$(error no release $(RELEASE); the releases are $(RELEASES))
endif
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(GRADE),_$(GRADE))$(if $(and $(CHANGE_DIR),$(filter-out 1.5,$(RELEASE))),-$(RELEASE)).toml
export BUILD_DIR THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# SOURCES
# An older release's sources are a copy of rtl/, sim/, tb/, model/ and
# design.json with the reverse patches applied, newest first. The file lists
# follow the files that each patch adds or deletes.
ALL_SOURCES := $(wildcard rtl/* sim/* tb/* model/*)
ifdef SOURCE_DIR
SOURCE_STAMP  := $(SOURCE_DIR)/applied
patch_added    = $(shell awk '/^--- / { old = $$2 } /^\+\+\+ / && old == "/dev/null" { print substr($$2, 3) }' $(1))
patch_deleted  = $(shell awk '/^--- / { old = $$2 } /^\+\+\+ \/dev\/null/ { print substr(old, 3) }' $(1))
after_patches  = $(if $(2),$(call after_patches,$(filter-out $(call patch_deleted,$(firstword $(2))),$(1) \
  $(call patch_added,$(firstword $(2)))),$(wordlist 2,$(words $(2)),$(2))),$(1))
SOURCE_FILES  := $(call after_patches,$(ALL_SOURCES),$(REVERSE_PATCHES))
in_source      = $(addprefix $(SOURCE_DIR)/,$(sort $(filter $(1),$(SOURCE_FILES))))
else
in_source      = $(sort $(filter $(1),$(ALL_SOURCES)))
endif
RTL        := $(call in_source,rtl/%.sv)
SIM_MODELS := $(call in_source,sim/%.v)
TB_SOURCE  := $(if $(SOURCE_DIR),$(SOURCE_DIR)/)tb

SETTINGS  := flow/settings.tcl
FUNC_SDC  := constraints/ecs_func.sdc
FLOW_SDC  := constraints/ecs_flow.sdc $(FUNC_SDC)

SYNTH_NETLIST  := $(BUILD_DIR)/synth/$(DESIGN)_synth.v
FLOORPLAN_DB   := $(BUILD_DIR)/floorplan/$(DESIGN)_floorplan.odb
FLOORPLAN_DEF  := $(BUILD_DIR)/floorplan/$(DESIGN)_floorplan.def
SCAN_DB        := $(BUILD_DIR)/scan/$(DESIGN)_scan.odb
PDN_DB         := $(BUILD_DIR)/pdn/$(DESIGN)_pdn.odb
PLACED_DB      := $(BUILD_DIR)/place/$(DESIGN)_place.odb
PLACED_DEF     := $(BUILD_DIR)/place/$(DESIGN)_placed.def
PLACED_NETLIST := $(BUILD_DIR)/place/$(DESIGN)_placed.v
CTS_DB         := $(BUILD_DIR)/cts/$(DESIGN)_cts.odb
ROUTED_DB      := $(BUILD_DIR)/route/$(DESIGN)_route.odb
FINAL_DB       := $(BUILD_DIR)/final/$(DESIGN)_final.odb
FINAL_DEF      := $(BUILD_DIR)/final/$(DESIGN)_final.def
FINAL_NETLIST  := $(BUILD_DIR)/final/$(DESIGN)_final.v
FINAL_SPEF     := $(BUILD_DIR)/final/$(DESIGN)_final.spef
FINAL_GDS      := $(BUILD_DIR)/final/$(DESIGN)_final.gds
FINAL_TIMING   := $(BUILD_DIR)/final/reports/timing.txt
EQUIVALENCE    := $(BUILD_DIR)/equivalence/passed
HANDOFF_DIR    := $(BUILD_DIR)/handoff
HANDOFF_SDC    := $(BUILD_DIR)/handoff/ecs_func.sdc $(BUILD_DIR)/handoff/ecs_shift.sdc
GATE_LIB_DIR   := $(BUILD_DIR)/views/liberty
GATE_LIBS      := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: handoff signoff all synth floorplan place cts route final gds early check-floorplan check-floorplan-bad picture picture-routed picture-congestion \
  clean FORCE equivalence reset-x reset-x-bad ci function

all: place check-floorplan

reset-x: $(BUILD_DIR)/xreset/passed

synth: $(SYNTH_NETLIST)
floorplan: $(PDN_DB)
place: $(PLACED_DEF)
cts: $(CTS_DB)
route: $(ROUTED_DB)
final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_TIMING)
gds: $(FINAL_GDS)
equivalence: $(EQUIVALENCE)

# CONTENT STAMPS
# A stage's stamp holds one hash over its inputs and settings. It is only
# rewritten when that hash changes, so a stage reruns on content, not dates.
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2) $(GRADE) $(CLOCK_PERIOD)'; } | sha256sum > $@.$$$$.new; \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

FORCE:

# OLDER SOURCES
ifdef SOURCE_DIR
.PHONY: source
source: $(SOURCE_STAMP)

$(SOURCE_STAMP): $(REVERSE_PATCHES) $(sort $(ALL_SOURCES)) design.json scripts/source_design.py
	rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR)
	cp -r rtl sim tb model design.json $(SOURCE_DIR)/
	for file in $(REVERSE_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(SOURCE_DIR) < $$file; done
	python3 scripts/source_design.py $(SOURCE_DIR)
	touch $@

$(RTL) $(SIM_MODELS) $(SOURCE_DIR)/design.json: $(SOURCE_STAMP) ;
endif

# ECO
# The edit list comes from the netlist of the base layout and the synthesis
# of the changed RTL. The base is the release before, as its own build
# makes it. Release 1.1 was made with repair on global-route parasitics
# before the stage learnt to repair only failing paths, and its rebuild
# keeps that so that it gives the released layout.
ifdef CHANGE_DIR
.PHONY: base
BASE_FINAL_DB      := $(BASE_DIR)/final/$(DESIGN)_final.odb
BASE_FINAL_DEF     := $(BASE_DIR)/final/$(DESIGN)_final.def
BASE_FINAL_NETLIST := $(BASE_DIR)/final/$(DESIGN)_final.v
BASE_SYNTH         := $(BASE_DIR)/synth/$(DESIGN)_synth.v
ECO_EDITS          := $(BUILD_DIR)/eco/edits.txt
ECO_SPARES         := $(wildcard $(CHANGE_DIR)/spares.txt)
ECO_REPAIR         := $(if $(filter 1.1,$(RELEASE)),global-route,failing)

# From release 1.4 the patch holds only the logic that differs, under names
# of its own. A rebuilt release writes it only to size its change against
# the layout of the release before (make patch-size).
ECO_PATCH_MODE := $(if $(filter-out 1.1 1.2,$(RELEASE)),--minimal --prefix eco$(subst .,,$(RELEASE)))

# A metal-only change brings its edit list, written by hand, and is routed
# with every other net held (eco/README.rst).
ECO_METAL      := $(wildcard $(CHANGE_DIR)/edits.txt)
ECO_DIR        := $(BUILD_DIR)/eco
METAL_ECO_FLOW := flow/eco_rewire.tcl flow/eco_hold_route.tcl flow/eco_load.tcl flow/clock_procs.tcl scripts/splice_def.py

base:
	$(MAKE) --no-print-directory RELEASE=$(BASE_RELEASE) final

$(BASE_FINAL_DB) $(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST) $(BASE_SYNTH): base ;

$(BUILD_DIR)/eco/inputs.sha: $(BASE_FINAL_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(BASE_FINAL_NETLIST) $(SYNTH_NETLIST) $(BASE_SYNTH) scripts/eco_patch.py $(CHANGE_DIR)/registers.txt \
	  $(wildcard $(CHANGE_DIR)/fixes.txt),$(THREADS))

$(ECO_EDITS): $(BUILD_DIR)/eco/inputs.sha
	python3 scripts/eco_patch.py --layout $(BASE_FINAL_NETLIST) --new $(SYNTH_NETLIST) \
	  --registers $(CHANGE_DIR)/registers.txt --base-synth $(BASE_SYNTH) --inserted 'scan_out[*]' --lef $(STREAM_LEFS) \
	  --liberty $(call slow_libs,$(LAYOUT_VT)) $(ECO_PATCH_MODE) --out $@ > $(@D)/eco_patch.log 2>&1 || { tail -20 $(@D)/eco_patch.log; exit 1; }
	cat $(@D)/eco_patch.log
	if [ -f $(CHANGE_DIR)/fixes.txt ]; then grep -v '^#' $(CHANGE_DIR)/fixes.txt >> $@; fi

.PHONY: patch-size
patch-size: $(ECO_EDITS)
endif

# FROZEN PINS
# A rebuilt release places its pins as release 1.0 did, from the pin
# section of that release's floorplan. Releases 1.7 and 1.8 take them from
# the committed view of their grade's layout in release 1.6, which holds the
# same.
FROZEN_VIEW := signoff/frozen/$(DESIGN)$(if $(GRADE),_$(GRADE))-1.6.def
ifdef FROZEN_PINS
ifneq ($(filter $(BOTH_GRADES),$(RELEASE)),)
FROZEN_PINS_SOURCE := $(FROZEN_VIEW)
else
FROZEN_PINS_SOURCE := $(call build_dir,1.0)/floorplan/$(DESIGN)_floorplan.def

$(FROZEN_PINS_SOURCE): FORCE
	$(MAKE) --no-print-directory RELEASE=1.0 $@
endif

$(FROZEN_PINS): $(FROZEN_PINS_SOURCE)
	mkdir -p $(@D)
	awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) / { print; next } /^PINS / { pins = 1 } pins { print } \
	  /^END PINS/ { pins = 0 } END { print "END DESIGN" }' $< > $@
	@grep -q '^END PINS' $@ || { echo "no pin section in $<"; exit 1; }
endif

# GRADE DESIGN DESCRIPTION
# Sign-off reads a grade's design description, which is design.json with the
# grade's clock period.
ifdef GRADE
GRADE_DESIGN := $(BUILD_DIR)/design.json

GRADE_SOURCE := $(if $(SOURCE_DIR),$(SOURCE_DIR)/design.json,design.json)

$(GRADE_DESIGN): $(GRADE_SOURCE) $(SOURCE_STAMP) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $(GRADE_SOURCE) $(CLOCK_PERIOD) > $@
endif

# Release 1.6 signs off both grades with its own bench and model.
ifdef LAYOUTS
GRADE_CONFIG := signoff/$(DESIGN)_g1000-$(RELEASE).toml
GRADE_DESIGN := $(BUILD_DIR)/design_g1000.json
GRADE_SOURCE := $(if $(SOURCE_DIR),$(SOURCE_DIR)/design.json,design.json)

$(GRADE_DESIGN): $(GRADE_SOURCE) $(SOURCE_STAMP) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $(GRADE_SOURCE) 1000 > $@
endif

include tools/tools.mk

# CHECKS
# A release made by ECO is placed by no stage of its own, so its early check
# reads its synthesis.
early: $(if $(LAYOUT_ECO),$(SYNTH_NETLIST),$(PLACED_DEF)) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $<

CHECK_FLOORPLAN = openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN)

# The check must refuse a placement whose pin sits on the wrong edge.
check-floorplan-bad: $(FLOORPLAN_DEF) $(PLACED_DEF)
	@if FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) CHECK_CASE=tests/cases/pin_wrong_side.def \
	    $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong side"; exit 1; \
	fi
	@grep '^FAULT' $(BUILD_DIR)/check_bad.log
	@echo "check_floorplan refused the bad case, as it must"

# GDS
# The cells' layouts come from the kit. The memories have none, so they stay
# empty boxes, which the deck checks take as black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_VT    := L R SL
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(STREAM_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS   := $(foreach vt,$(STREAM_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_MASTERS := fakeram_256x64 fakeregfile_128x64

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(FINAL_DEF) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd allow_empty='fake.*' -rd target=$@ \
	  -r flow/merge_gds.py > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	tail -3 $(@D)/merge_gds.log

# PICTURES
# Cells under a pixel are not drawn, so the layout is drawn large and then
# scaled down. Spare cells are highlighted, and so are the cells that a
# later release's ECO added over the base layout. The legend runs in
# klayout -z, because -zz crashes on drawing text, and without a
# configuration file, which -z would rewrite on exit.
PICTURE_BASE_DEF ?= $(if $(LAYOUT_ECO),$(call build_dir,1.0)/final/$(DESIGN)_final.def)
PICTURE_TCL    := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/layout_picture.tcl
PICTURE_NAME   := layout$(if $(GRADE),_$(GRADE))
PICTURE_LEGEND := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx

picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(BUILD_DIR)/place/layout_large.png PICTURE_WIDTH=2400 \
	  PICTURE_MARKS_WIDTH=640 $(PICTURE_TCL)
	klayout -zz -rd source=$(BUILD_DIR)/place/layout_large.png -rd target=doc/layout_placed.png -rd width=640 \
	  -r scripts/shrink_png.py
	$(PICTURE_LEGEND) -rd legend=$(BUILD_DIR)/place/layout_large.legend -rd marks_file=$(BUILD_DIR)/place/layout_large_marks.png \
	  -rd target=doc/layout_placed.png -r scripts/picture_legend.py

picture-routed: $(FINAL_DEF)
	$(USED_SPARES) > $(BUILD_DIR)/final/spares_used.txt
	PICTURE_DEF=$(FINAL_DEF) PICTURE_BASE_DEF=$(PICTURE_BASE_DEF) PICTURE_USED=$(BUILD_DIR)/final/spares_used.txt \
	  PICTURE_FILE=$(BUILD_DIR)/final/layout_large.png \
	  PICTURE_WIDTH=2400 PICTURE_MARKS_WIDTH=640 $(PICTURE_TCL)
	klayout -zz -rd source=$(BUILD_DIR)/final/layout_large.png -rd target=doc/$(PICTURE_NAME)_routed.png -rd width=640 \
	  -r scripts/shrink_png.py
	$(PICTURE_LEGEND) -rd legend=$(BUILD_DIR)/final/layout_large.legend -rd marks_file=$(BUILD_DIR)/final/layout_large_marks.png \
	  -rd target=doc/$(PICTURE_NAME)_routed.png -r scripts/picture_legend.py

# The wire density map of the routed layout, beside its picture
picture-congestion: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(BUILD_DIR)/final/congestion_large.png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/congestion_picture.tcl
	klayout -zz -rd source=$(BUILD_DIR)/final/congestion_large.png -rd target=doc/$(PICTURE_NAME)_congestion.png \
	  -rd width=640 -r scripts/shrink_png.py

clean:
	rm -rf $(BUILD_DIR)

# PROJECT CHECKS
# Figures that sign-off does not judge, on the final layout by default. Each
# check has a -bad twin that plants a fault in a scratch copy and must fail.
.PHONY: project-checks clock-report clock-report-bad clock-slew clock-slew-bad cell-report cell-report-bad scan-shift scan-shift-bad \
  reset-x-netlist reset-x-netlist-bad handoff-sdc handoff-sdc-bad handoff-correlation handoff-correlation-bad spare-report \
  spare-report-bad

CHECKS_DIR   := $(BUILD_DIR)/checks
CHECK_DEF    ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(FINAL_NETLIST)
CHECK_TCL    := openroad -exit -no_splash -no_init
REPORT_LINES := grep -v '^\['
SCAN_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SOURCES := $(sort $(wildcard $(SCAN_MODELS)/asap7sc7p5t_*.v)) \
  $(abspath sim/fakeram_256x64.v sim/fakeregfile_128x64.v tb/ecs_scan_tb.sv)

clock-report: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	CLOCK_DEF=$(CHECK_DEF) CLOCK_OUT=$(CHECKS_DIR)/clock $(CHECK_TCL) scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/clock_report.log 2>&1 || { $(REPORT_LINES) $(CHECKS_DIR)/clock_report.log; exit 1; }
	$(REPORT_LINES) $(CHECKS_DIR)/clock_report.log

# A tree of RVT buffers in place of SLVT ones must miss the insertion delay.
clock-report-bad: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/bad
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ { /^ *- (clkbuf_|[^ ]*_clock_buffer )/ s/_ASAP7_75t_SL /_ASAP7_75t_R / }' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/bad/clock_rvt.def
	@if cmp -s $(CHECK_DEF) $(CHECKS_DIR)/bad/clock_rvt.def; then echo "no SLVT clock buffer to swap"; exit 1; fi
	@if CLOCK_DEF=$(CHECKS_DIR)/bad/clock_rvt.def CLOCK_OUT=$(CHECKS_DIR)/bad/clock $(CHECK_TCL) scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/bad/clock_report.log 2>&1; then \
	  echo "the clock report passed a tree of RVT buffers"; exit 1; \
	fi
	@grep '^FAULT' $(CHECKS_DIR)/bad/clock_report.log
	@echo "the clock report refused the RVT tree, as it must"

# CLOCK SLEW
# The slew at every pin of the clock tree, in both modes at SS, TT and FF on
# the final extraction, must stay within 10% of the functional period.
$(FINAL_SPEF): $(FINAL_DEF) ;
SLEW_LIMIT := $(shell awk 'BEGIN { print $(CLOCK_PERIOD) / 10 }')
clock_slew  = SLEW_DEF=$(1) SLEW_SPEF=$(FINAL_SPEF) SLEW_MODE=$(3) SLEW_CORNER=$(4) SLEW_LIMIT=$(SLEW_LIMIT) \
  SLEW_OUT=$(2)/$(3)_$(4).tsv $(CHECK_TCL) scripts/clock_slew.tcl > $(2)/$(3)_$(4).log 2>&1

clock-slew: $(CHECK_DEF) $(FINAL_SPEF)
	rm -rf $(CHECKS_DIR)/slew && mkdir -p $(CHECKS_DIR)/slew
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	  $(call clock_slew,$(CHECK_DEF),$(CHECKS_DIR)/slew,$${mode},$${corner}) & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func shift; do for corner in SS TT FF; do \
	  grep -h '^CLOCK SLEW [a-z]\|^FAULT' $(CHECKS_DIR)/slew/$${mode}_$$corner.log || status=1; \
	done; done; \
	exit $$status

# A tree of BUFx2 in place of its buffers must break the limit.
clock-slew-bad: $(CHECK_DEF) $(FINAL_SPEF)
	rm -rf $(CHECKS_DIR)/bad/slew && mkdir -p $(CHECKS_DIR)/bad/slew
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ { /^ *- clkbuf_/ s/ BUFx[0-9]+f?_ASAP7_75t_SL / BUFx2_ASAP7_75t_SL / }' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/bad/slew/weak_tree.def
	@if cmp -s $(CHECK_DEF) $(CHECKS_DIR)/bad/slew/weak_tree.def; then echo "no clock buffer to swap"; exit 1; fi
	@if $(call clock_slew,$(CHECKS_DIR)/bad/slew/weak_tree.def,$(CHECKS_DIR)/bad/slew,func,SS); then \
	  echo "the slew check passed a tree of BUFx2"; exit 1; \
	fi
	@grep -m1 '^FAULT' $(CHECKS_DIR)/bad/slew/func_SS.log
	@echo "the slew check refused the tree of BUFx2, as it must"

# Spares in use are those that the edit lists of this release and the ones
# before it connect.
USED_SPARES  = awk '$$1 == "connect" && $$2 ~ /^spare_/ { used[$$2] = 1 } $$1 == "rename" { delete used[$$2]; used[$$3] = 1 } \
  END { for (name in used) print name }' /dev/null $(SPARE_EDITS) | sort
SPARE_EDITS := $(if $(LAYOUT_ECO),$(wildcard $(foreach release,$(filter-out $(call newer,$(RELEASE),$(RELEASES)),$(RELEASES)),$(call change_dir,$(release))/edits.txt)))

spare-report: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/spare
	$(USED_SPARES) > $(CHECKS_DIR)/spare/used.txt
	SPARE_DEF=$(CHECK_DEF) SPARE_OUT=$(CHECKS_DIR)/spare SPARE_USED=$(CHECKS_DIR)/spare/used.txt $(CHECK_TCL) scripts/spare_report.tcl \
	  > $(CHECKS_DIR)/spare_report.log 2>&1 || { $(REPORT_LINES) $(CHECKS_DIR)/spare_report.log; exit 1; }
	$(REPORT_LINES) $(CHECKS_DIR)/spare_report.log

# A spare NAND2 input taken off its tie net and a spare flop clocked by the
# design must both be refused.
spare-report-bad: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/bad
	awk -f tests/cases/spare_faults.awk $(CHECK_DEF) > $(CHECKS_DIR)/bad/spare_faults.def \
	  || { echo "no spare NAND2 and flop to plant the faults on in $(CHECK_DEF)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/bad/spare
	$(USED_SPARES) > $(CHECKS_DIR)/bad/spare/used.txt
	@if SPARE_DEF=$(CHECKS_DIR)/bad/spare_faults.def SPARE_OUT=$(CHECKS_DIR)/bad/spare SPARE_USED=$(CHECKS_DIR)/bad/spare/used.txt \
	    $(CHECK_TCL) scripts/spare_report.tcl \
	    > $(CHECKS_DIR)/bad/spare_report.log 2>&1; then \
	  echo "the spare report passed a floating spare input and a spare flop on a clock net"; exit 1; \
	fi
	@grep '^FAULT' $(CHECKS_DIR)/bad/spare_report.log
	@grep -q '^FAULT: spare_[^ ]*/A is left floating' $(CHECKS_DIR)/bad/spare_report.log \
	  || { echo "the floating spare input was not found"; exit 1; }
	@grep -q '^FAULT: spare_[^ ]*/CLK is on the clock net' $(CHECKS_DIR)/bad/spare_report.log \
	  || { echo "the spare flop on the clock net was not found"; exit 1; }
	@echo "the spare report refused the floating input and the clocked spare flop, as it must"

cell-report: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	CELL_DEF=$(CHECK_DEF) $(CHECK_TCL) scripts/cell_report.tcl > $(CHECKS_DIR)/cell_report.log 2>&1 \
	  || { $(REPORT_LINES) $(CHECKS_DIR)/cell_report.log; exit 1; }
	$(REPORT_LINES) $(CHECKS_DIR)/cell_report.log

# With every RVT cell made SLVT the share must exceed its limit.
cell-report-bad: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/bad
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_DEF) > $(CHECKS_DIR)/bad/cells_slvt.def
	@if CELL_DEF=$(CHECKS_DIR)/bad/cells_slvt.def $(CHECK_TCL) scripts/cell_report.tcl \
	    > $(CHECKS_DIR)/bad/cell_report.log 2>&1; then \
	  echo "the cell report passed a layout of SLVT cells"; exit 1; \
	fi
	@grep '^FAULT' $(CHECKS_DIR)/bad/cell_report.log
	@echo "the cell report refused the SLVT layout, as it must"

# The chains are traced in the netlist, and the simulator then shifts a
# pattern through each of them.
define scan_inputs
mkdir -p $(2)
python3 scripts/scan_chains.py --netlist $(1) --models $(SCAN_MODELS) --out $(2)
printf '%s\n' $(SCAN_SOURCES) $(abspath $(2)/vt_cells.v $(1)) > $(2)/files.f
endef

scan-shift: $(SCAN_NETLIST)
	$(call scan_inputs,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)
	$(call simulate_scan,$(CHECKS_DIR)/scan) || { tail -20 $(CHECKS_DIR)/scan/run.log; exit 1; }
	grep '^SCAN' $(CHECKS_DIR)/scan/run.log
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/run.log

# A scan flop whose enable is tied low takes its functional input, so its
# chain must fail.
scan-shift-bad: $(SCAN_NETLIST)
	mkdir -p $(CHECKS_DIR)/bad/scan
	awk -f tests/cases/scan_enable_low.awk $(SCAN_NETLIST) > $(CHECKS_DIR)/bad/scan/netlist.v
	$(call scan_inputs,$(CHECKS_DIR)/bad/scan/netlist.v,$(CHECKS_DIR)/bad/scan)
	@if $(call simulate_scan,$(CHECKS_DIR)/bad/scan); then \
	  echo "the scan shift passed a flop whose scan enable is tied low"; exit 1; \
	fi
	@grep 'SCAN' $(CHECKS_DIR)/bad/scan/run.log | grep -v 'bits shifted through'
	@echo "the scan shift refused the flop that does not shift, as it must"

# The reset check of the RTL runs again on the final netlist, whose flops
# start unknown; the chain tracer also writes the LVT and SLVT cell models.
XRESET_DIR := $(CHECKS_DIR)/xreset

reset-x-netlist: $(SCAN_NETLIST)
	mkdir -p $(XRESET_DIR)
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) --out $(XRESET_DIR) > $(XRESET_DIR)/chains.log
	printf '%s\n' $(sort $(wildcard $(SCAN_MODELS)/asap7sc7p5t_*.v)) \
	  $(abspath sim/fakeram_256x64.v sim/fakeregfile_128x64.v $(XRESET_DIR)/vt_cells.v $(SCAN_NETLIST) tb/ecs_xreset_tb.sv) \
	  > $(XRESET_DIR)/files.f
	$(call simulate_xreset,$(XRESET_DIR)) > $(XRESET_DIR)/run.log 2>&1 || { tail -5 $(XRESET_DIR)/run.log; exit 1; }
	grep '^XRESET PASS' $(XRESET_DIR)/run.log

# Without any reset the netlist's control outputs stay unknown.
reset-x-netlist-bad: reset-x-netlist
	@if $(call simulate_xreset,$(XRESET_DIR),+reset_cycles=0) > $(XRESET_DIR)/bad.log 2>&1; then \
	  echo "the reset check passed a netlist that was never reset"; exit 1; \
	fi
	@grep -m1 'XRESET unknown control output' $(XRESET_DIR)/bad.log
	@echo "the reset check refused the unreset netlist, as it must"

# The stand-alone SDCs must time every port as the committed ones do, at SS
# and at FF, each in a session of its own as sign-off runs them.
HANDOFF_SDC_CHECK = GATE_LIB_DIR=$(GATE_LIB_DIR) $(CHECK_TCL) scripts/check_handoff_sdc.tcl

handoff-sdc: $(HANDOFF_SDC) $(GATE_LIBS)
	mkdir -p $(CHECKS_DIR)
	CHECK_OUT=$(CHECKS_DIR)/handoff_sdc $(HANDOFF_SDC_CHECK) > $(CHECKS_DIR)/handoff_sdc.log 2>&1 \
	  || { $(REPORT_LINES) $(CHECKS_DIR)/handoff_sdc.log; exit 1; }
	$(REPORT_LINES) $(CHECKS_DIR)/handoff_sdc.log

# With every reference pin moved to the latest flop at SS, some 15 ps after
# the mean, the port slacks must move.
handoff-sdc-bad: $(HANDOFF_SDC) $(GATE_LIBS) $(BUILD_DIR)/handoff/latency_report.txt
	mkdir -p $(CHECKS_DIR)/bad/sdc
	latest=$$(sed -n 's/^SS latest sink *[0-9.]* ps *//p' $(BUILD_DIR)/handoff/latency_report.txt); \
	if [ -z "$$latest" ]; then echo "no latest sink in the latency report"; exit 1; fi; \
	for file in $(HANDOFF_SDC); do \
	  sed -E "s|(set reference_pin \{)[^}]*\}|\1$$latest}|" $$file > $(CHECKS_DIR)/bad/sdc/$$(basename $$file); \
	  if cmp -s $$file $(CHECKS_DIR)/bad/sdc/$$(basename $$file); then echo "no reference pin to move in $$file"; exit 1; fi; \
	done
	@if HANDOFF_SDC_DIR=$(CHECKS_DIR)/bad/sdc CHECK_OUT=$(CHECKS_DIR)/bad/handoff_sdc $(HANDOFF_SDC_CHECK) \
	    > $(CHECKS_DIR)/bad/handoff_sdc.log 2>&1; then \
	  echo "the hand-off SDC check passed a reference pin far from the mean"; exit 1; \
	fi
	@grep -q '^FAULT: .* ps with the committed SDC' $(CHECKS_DIR)/bad/handoff_sdc.log
	@grep -m 6 '^FAULT' $(CHECKS_DIR)/bad/handoff_sdc.log
	@echo "$$(grep -c '^FAULT' $(CHECKS_DIR)/bad/handoff_sdc.log) faults in all"
	@echo "the hand-off SDC check refused the far reference pin, as it must"

# HAND-OFF CORRELATION
# The hand-off Liberty at SS, TT and FF must give each port group the worst
# slack that the flat final layout gets on the final extraction, with the
# same port constraints in both, within the few ps that the requirement
# allows, taken as 3 ps. The typical corner is judged on setup and hold
# alike. The models are written by OpenROAD, the flat context's timer. On
# the layouts of release 1.6 and a rebuild of 1.4 the inputs then agree
# exactly and the outputs within 2.7 ps.
CORRELATION_DIR       := $(CHECKS_DIR)/correlation
CORRELATION_TOLERANCE := 3
CORRELATION_SHIFT     := 6
CORRELATION_SPEFS     := $(foreach corner,slow typical fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
CORRELATION_CORNERS   := SS TT FF
CORRELATION_FLAT      := $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_DIR)/flat/$(corner).tsv)
CORRELATION_MODELS    := $(foreach dir,model bad/model,$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_DIR)/$(dir)/$(corner).tsv))
correlation_session    = CORRELATION_SESSION="$(1) $(2)" CORRELATION_MODEL=$(3) CORRELATION_OUT=$(4) \
  $(if $(filter flat,$(1)),openroad,sta) -exit -no_splash -no_init -threads 1 scripts/handoff_correlation.tcl \
  > $(4:.tsv=.log) 2>&1 || { grep -E '^(\[ERROR|Error)' $(4:.tsv=.log) || tail -5 $(4:.tsv=.log); exit 1; }
compare_correlation    = python3 scripts/handoff_correlation.py --flat $(CORRELATION_DIR)/flat --model $(1) \
  --tolerance $(CORRELATION_TOLERANCE)

$(CORRELATION_FLAT): $(CORRELATION_DIR)/flat/%.tsv: $(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) scripts/handoff_correlation.tcl
	mkdir -p $(@D)
	$(call correlation_session,flat,$*,,$@)

$(CORRELATION_DIR)/flat/TT.tsv: $(HANDOFF_DIR)/$(DESIGN)_typical.spef
$(CORRELATION_DIR)/model/SS.tsv: $(HANDOFF_DIR)/$(DESIGN)_slow.lib
$(CORRELATION_DIR)/model/TT.tsv: $(HANDOFF_DIR)/$(DESIGN)_typical.lib
$(CORRELATION_DIR)/model/FF.tsv: $(HANDOFF_DIR)/$(DESIGN)_fast.lib
$(CORRELATION_DIR)/bad/model/SS.tsv: $(CORRELATION_DIR)/bad/$(DESIGN)_slow.lib
$(CORRELATION_DIR)/bad/model/TT.tsv: $(CORRELATION_DIR)/bad/$(DESIGN)_typical.lib
$(CORRELATION_DIR)/bad/model/FF.tsv: $(CORRELATION_DIR)/bad/$(DESIGN)_fast.lib
$(CORRELATION_MODELS): %.tsv: $(FINAL_NETLIST) $(FUNC_SDC) scripts/handoff_correlation.tcl
	mkdir -p $(@D)
	$(call correlation_session,model,$(notdir $*),$(filter %.lib,$^),$@)

handoff-correlation: $(CORRELATION_FLAT) $(filter $(CORRELATION_DIR)/model/%,$(CORRELATION_MODELS)) $(CORRELATION_SPEFS) \
  $(ROUTER_SPEF)
	$(call compare_correlation,$(CORRELATION_DIR)/model) --spef $(FINAL_SPEF) --handoff-spef $(CORRELATION_SPEFS) \
	  --router-spef $(ROUTER_SPEF) 2>&1 | tee $(CORRELATION_DIR)/compare.log

# With every setup, hold and clock-to-output arc of the models 6 ps later,
# every group must be beyond the tolerance and none missing. The top's early
# derate takes the shift of the clock-to-output arcs down to 5.7 ps, and the
# models' outputs can differ from flat timing by over 2 ps the other way.
$(CORRELATION_DIR)/bad/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.lib tests/cases/shift_model_arcs.awk
	mkdir -p $(@D)
	awk -v shift=$(CORRELATION_SHIFT) -f tests/cases/shift_model_arcs.awk $< > $@ || { echo "no arc to shift in $<"; exit 1; }

handoff-correlation-bad: $(CORRELATION_FLAT) $(filter $(CORRELATION_DIR)/bad/%,$(CORRELATION_MODELS))
	@if $(call compare_correlation,$(CORRELATION_DIR)/bad/model) > $(CORRELATION_DIR)/bad/compare.log 2>&1; then \
	  echo "the correlation check passed models shifted by $(CORRELATION_SHIFT) ps"; exit 1; \
	fi
	@grep -m 4 '^FAULT' $(CORRELATION_DIR)/bad/compare.log
	@grep -E '^HANDOFF CORRELATION FAIL \(([0-9]+) of \1 groups beyond [0-9.]+ ps, 0 missing\)' $(CORRELATION_DIR)/bad/compare.log \
	  || { cat $(CORRELATION_DIR)/bad/compare.log; echo "the correlation check did not fail on the shift alone"; exit 1; }
	@echo "the correlation check refused the shifted models, as it must"

PROJECT_CHECKS := clock-report clock-report-bad clock-slew clock-slew-bad cell-report cell-report-bad scan-shift scan-shift-bad \
  reset-x-netlist reset-x-netlist-bad handoff-sdc handoff-sdc-bad handoff-correlation handoff-correlation-bad \
  $(if $(filter-out 1.0 1.1,$(RELEASE)),spare-report spare-report-bad) \
  $(if $(filter $(BOTH_GRADES),$(RELEASE)),sram-clock sram-clock-bad power-report power-report-bad)

project-checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# GATE-LEVEL ACTIVITY AND POWER
# The final netlist runs in the simulator with cell models written from the
# slow Liberty and no delays, as sign-off runs it for its activity: the locked
# bench's workload (seed 1) beside a monitor of every memory port, and the
# idle and half-load runs of tb/ecs_power_tb.sv. The power of each run comes
# from the final DEF and extraction at SS, with the macros' fixed power from
# the grade's limits. POWER_SIGNOFF names a sign-off report.json of the same
# layout, by default that of the layout's own sign-off run, whose power_mw
# the workload must meet within 2%.
.PHONY: power-report power-report-bad sram-clock sram-clock-bad
GATE_DIR      := $(CHECKS_DIR)/gate
GATE_NETLIST  ?= $(FINAL_NETLIST)
POWER_DEF     ?= $(FINAL_DEF)
POWER_SPEF    ?= $(FINAL_SPEF)
POWER_SIGNOFF ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))/report.json
GATE_THREADS  := 3
GATE_PERIOD   := $(shell awk 'BEGIN { printf "%g", $(CLOCK_PERIOD) / 1000 }')
GATE_LIMITS   := signoff/$(DESIGN)$(if $(GRADE),_$(GRADE)).limits.toml
GATE_MACROS   := $(abspath sim/fakeram_256x64.v sim/fakeregfile_128x64.v)
GATE_BENCH    := $(abspath $(wildcard model/*.sv) tb/ecs_tb.sv tb/ecs_sram_clock_monitor.sv)
GATE_RUN      := prlimit --stack=1000000000
GATE_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --cc --main --exe \
  --prefix Vbench -o bench --verilate-jobs $(GATE_THREADS) --output-groups $(GATE_THREADS) --output-split-cfuncs 1000
GATE_TRACE     = --trace-saif --trace-underscore $(abspath $(1)/trace.vlt)

# $(1) is the folder, $(2) the netlist, $(3) the top module, $(4) the bench
# files and $(5) further options
gate_build = rm -rf $(1)/obj && mkdir -p $(1)/obj && \
  python3 scripts/gate_bench.py --netlist $(2) --liberty $(call slow_libs,$(LAYOUT_VT)) \
    --bench $(filter %/ecs_tb.sv %/ecs_power_tb.sv,$(4)) --quiet $(filter-out %/ecs_tb.sv %/ecs_power_tb.sv %/ecs_gate_tb.sv,$(4)) \
    --out $(1) > $(1)/models.log && \
  $(GATE_VERILATOR) $(5) --Mdir $(1)/obj --top-module $(3) $(GATE_MACROS) $(abspath $(1)/cells.v $(2)) $(4) \
  > $(1)/build.log 2>&1 && \
  $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(GATE_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(1)/compile.log 2>&1 \
  || { tail -n 20 $(1)/build.log $(1)/compile.log; exit 1; }

$(GATE_DIR)/bench/obj/bench: $(GATE_NETLIST) $(GATE_MACROS) $(GATE_BENCH) scripts/gate_bench.py
	$(call gate_build,$(GATE_DIR)/bench,$(GATE_NETLIST),ecs_gate_tb,$(GATE_BENCH) $(abspath $(GATE_DIR)/bench/ecs_gate_tb.sv),$(call GATE_TRACE,$(GATE_DIR)/bench))

$(GATE_DIR)/power_bench/obj/bench: $(GATE_NETLIST) $(GATE_MACROS) tb/ecs_power_tb.sv scripts/gate_bench.py
	$(call gate_build,$(GATE_DIR)/power_bench,$(GATE_NETLIST),ecs_power_tb,$(abspath tb/ecs_power_tb.sv),$(call GATE_TRACE,$(GATE_DIR)/power_bench))

$(GATE_DIR)/workload.saif: $(GATE_DIR)/bench/obj/bench
	$(GATE_RUN) $< +verilator+seed+1 +test=workload +period_ns=$(GATE_PERIOD) +saif=$(abspath $@) \
	  > $(GATE_DIR)/workload.log 2>&1 || { tail -20 $(GATE_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(GATE_DIR)/workload.log || { grep -m 20 '^ERROR\|^BENCH' $(GATE_DIR)/workload.log; rm $@; exit 1; }
	grep '^FIGURE\|^summary' $(GATE_DIR)/workload.log

$(GATE_DIR)/idle.saif $(GATE_DIR)/half.saif: $(GATE_DIR)/%.saif: $(GATE_DIR)/power_bench/obj/bench scripts/saif_window.py
	$(GATE_RUN) $< +load=$* +period_ns=$(GATE_PERIOD) +saif=$(abspath $(GATE_DIR)/$*_run.saif) \
	  > $(GATE_DIR)/$*.log 2>&1 || { tail -20 $(GATE_DIR)/$*.log; exit 1; }
	@grep -q '^POWER BENCH PASS$$' $(GATE_DIR)/$*.log || { grep -m 20 '^ERROR\|^POWER' $(GATE_DIR)/$*.log; exit 1; }
	grep '^power bench: [0-9w]\|^FIGURE' $(GATE_DIR)/$*.log
	python3 scripts/saif_window.py --from-ps $$(sed -n 's/^power bench: window from cycle [0-9]*, *\([0-9]*\) ps$$/\1/p' \
	  $(GATE_DIR)/$*.log) $(GATE_DIR)/$*_run.saif > $@
	rm $(GATE_DIR)/$*_run.saif

POWER_DIR  := $(CHECKS_DIR)/power
POWER_RUNS := workload $(GATE_DIR)/workload.saif ecs_gate_tb/ecs_tb/dut half $(GATE_DIR)/half.saif ecs_power_tb/dut \
  idle $(GATE_DIR)/idle.saif ecs_power_tb/dut

$(POWER_DIR)/power.log: $(POWER_DEF) $(POWER_SPEF) $(GATE_DIR)/workload.saif $(GATE_DIR)/half.saif $(GATE_DIR)/idle.saif \
  scripts/power_report.tcl $(FUNC_SDC)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_DIR) POWER_RUNS="$(POWER_RUNS)" \
	  $(CHECK_TCL) -threads $(GATE_THREADS) scripts/power_report.tcl > $@.new 2>&1 \
	  || { $(REPORT_LINES) $@.new | tail -20; exit 1; }
	mv $@.new $@

power-report: $(POWER_DIR)/power.log
	python3 scripts/power_table.py --dir $(POWER_DIR) --runs workload half idle --limits $(GATE_LIMITS) \
	  $(if $(POWER_SIGNOFF),--reference $(POWER_SIGNOFF)) | tee $(POWER_DIR)/power_table.txt

# With the macros' fixed power set to zero the workload must miss sign-off's
# figure. This reuses the power report's session.
power-report-bad: $(POWER_DIR)/power.log
	@test -n "$(POWER_SIGNOFF)" || { echo "power-report-bad needs POWER_SIGNOFF"; exit 1; }
	mkdir -p $(CHECKS_DIR)/bad
	sed -E '/^\[power.macro_mw\]/,/^\[/ s/^([a-z_0-9]+ *= *)[0-9.]+/\10/' $(GATE_LIMITS) > $(CHECKS_DIR)/bad/no_macro_power.toml
	@if cmp -s $(GATE_LIMITS) $(CHECKS_DIR)/bad/no_macro_power.toml; then echo "no fixed macro power to drop"; exit 1; fi
	@if python3 scripts/power_table.py --dir $(POWER_DIR) --runs workload --limits $(CHECKS_DIR)/bad/no_macro_power.toml \
	    --reference $(POWER_SIGNOFF) > $(CHECKS_DIR)/bad/power_table.txt; then \
	  echo "the power report met sign-off without the macros' fixed power"; exit 1; \
	fi
	@grep '^Workload power\|^FAULT' $(CHECKS_DIR)/bad/power_table.txt
	@echo "the power report refused the workload without the macros' fixed power, as it must"

# Every rising edge at a memory clock pin must fall in an access cycle of
# its port, and every access cycle must have one.
sram-clock: $(GATE_DIR)/workload.saif
	python3 scripts/sram_clock.py --log $(GATE_DIR)/workload.log | tee $(CHECKS_DIR)/sram_clock.txt

# One balance memory whose clock pin is moved to its gate's clock input must
# fail, and no other port with it. The bench is built without tracing.
SRAM_BAD_DIR := $(CHECKS_DIR)/bad/sram_clock

sram-clock-bad: $(GATE_NETLIST) $(GATE_MACROS) $(GATE_BENCH) scripts/gate_bench.py tests/cases/ungate_macro.py
	rm -rf $(SRAM_BAD_DIR) && mkdir -p $(SRAM_BAD_DIR)
	python3 tests/cases/ungate_macro.py $(GATE_NETLIST) $(SRAM_BAD_DIR)/netlist.v > $(SRAM_BAD_DIR)/ungated.txt
	$(call gate_build,$(SRAM_BAD_DIR),$(SRAM_BAD_DIR)/netlist.v,ecs_gate_tb,$(GATE_BENCH) $(abspath $(SRAM_BAD_DIR)/ecs_gate_tb.sv),)
	$(GATE_RUN) $(SRAM_BAD_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(GATE_PERIOD) \
	  > $(SRAM_BAD_DIR)/run.log 2>&1 || { tail -20 $(SRAM_BAD_DIR)/run.log; exit 1; }
	@if python3 scripts/sram_clock.py --log $(SRAM_BAD_DIR)/run.log > $(SRAM_BAD_DIR)/check.log; then \
	  echo "the SRAM clock check passed $$(cat $(SRAM_BAD_DIR)/ungated.txt) off its gate"; exit 1; \
	fi
	@grep '^FAULT\|^SRAM CLOCK' $(SRAM_BAD_DIR)/check.log
	@test $$(grep -c '^FAULT' $(SRAM_BAD_DIR)/check.log) -eq 1 \
	  && grep -qF "FAULT: $$(cat $(SRAM_BAD_DIR)/ungated.txt):" $(SRAM_BAD_DIR)/check.log \
	  || { echo "the check did not fail on $$(cat $(SRAM_BAD_DIR)/ungated.txt) alone"; exit 1; }
	@echo "the SRAM clock check refused $$(cat $(SRAM_BAD_DIR)/ungated.txt) off its gate, as it must"

# SEED SWEEP
# Every run of the bench list on seeds 1 to SWEEP_SEEDS, built as sign-off
# builds the bench and run on a fixed number of threads. CI runs the first
# few seeds. The bad twin builds the bench on a copy of the RTL with a
# fault that the bench must catch on every seed of stop_latency.
.PHONY: seed-sweep seed-sweep-short seed-sweep-bad
SWEEP_DIR     := $(BUILD_DIR)/sweep
SWEEP_THREADS := 8
SWEEP_SEEDS   := 450
SWEEP_SHORT   := 3
SWEEP_FAULT   := tests/cases/port_view_fault.patch
BENCH_DESIGN  := $(if $(SOURCE_DIR),$(SOURCE_DIR)/design.json,design.json)
BENCH_FILES   := $(SIM_MODELS) $(RTL) $(call in_source,model/%.sv) $(TB_SOURCE)/ecs_tb.sv

# $(1) is the folder, $(2) the source files and $(3) the top module, by
# default ecs_tb
build_bench = rm -rf $(1)/obj && mkdir -p $(1)/obj && \
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --Mdir $(1)/obj --cc --main --exe \
  --prefix Vbench --top-module $(or $(3),ecs_tb) -o bench $(2) > $(1)/build.log 2>&1 && \
  $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(SWEEP_THREADS) OBJCACHE= > $(1)/compile.log 2>&1 \
  || { tail -n 20 $(1)/build.log $(1)/compile.log; exit 1; }

$(SWEEP_DIR)/obj/bench: $(BENCH_FILES) $(SOURCE_STAMP)
	$(call build_bench,$(SWEEP_DIR),$(abspath $(BENCH_FILES)))

seed-sweep: $(SWEEP_DIR)/obj/bench $(BENCH_DESIGN)
	python3 scripts/seed_sweep.py --design $(BENCH_DESIGN) --bench $< --last $(SWEEP_SEEDS) --threads $(SWEEP_THREADS) \
	  --out $(SWEEP_DIR)/full

seed-sweep-short: $(SWEEP_DIR)/obj/bench $(BENCH_DESIGN)
	python3 scripts/seed_sweep.py --design $(BENCH_DESIGN) --bench $< --last $(SWEEP_SHORT) --threads $(SWEEP_THREADS) \
	  --out $(SWEEP_DIR)/short

SWEEP_BAD_DIR := $(SWEEP_DIR)/bad

seed-sweep-bad: $(BENCH_FILES) $(BENCH_DESIGN) $(SWEEP_FAULT)
	rm -rf $(SWEEP_BAD_DIR) && mkdir -p $(SWEEP_BAD_DIR)/source/rtl
	cp $(RTL) $(SWEEP_BAD_DIR)/source/rtl/
	patch -p1 --quiet -d $(SWEEP_BAD_DIR)/source < $(SWEEP_FAULT)
	$(call build_bench,$(SWEEP_BAD_DIR),$(abspath $(filter-out $(RTL),$(BENCH_FILES)) $(addprefix $(SWEEP_BAD_DIR)/source/rtl/,$(notdir $(RTL)))))
	@if python3 scripts/seed_sweep.py --design $(BENCH_DESIGN) --bench $(SWEEP_BAD_DIR)/obj/bench --only stop_latency \
	    --last $(SWEEP_SHORT) --threads $(SWEEP_THREADS) --out $(SWEEP_BAD_DIR)/run > $(SWEEP_BAD_DIR)/run.log 2>&1; then \
	  echo "the sweep passed a bench built on $(SWEEP_FAULT)"; exit 1; \
	fi
	@grep '^FAIL' $(SWEEP_BAD_DIR)/run.log
	@test $$(grep -c '^FAIL' $(SWEEP_BAD_DIR)/run.log) -eq $(SWEEP_SHORT) \
	  || { echo "the fault was not caught on every seed"; exit 1; }
	@echo "the sweep failed every seed of the faulty bench, as it must"

# STOP LATENCY OF EVERY QUEUE
# tb/ecs_stop_tb.sv stops each of the 256 queues, alone in the block, by a
# report and by a queue-state write placed on the queue's own pick cadence,
# and the run must end with its PASS line. The bad twin builds the bench on
# a copy of the RTL whose stop decoder of group 5 compares against the wrong
# queue, and the bench must fail on queues 160 to 191 and on no others.
.PHONY: stop-queues stop-queues-bad
STOP_DIR     := $(BUILD_DIR)/stop_queues
STOP_BAD_DIR := $(STOP_DIR)/bad
STOP_FAULT   := tests/cases/stop_decode_fault.patch
STOP_BENCH   := $(TB_SOURCE)/ecs_stop_tb.sv
STOP_GROUP    = $(shell seq -s ' ' 160 191)

$(STOP_DIR)/obj/bench: $(SIM_MODELS) $(RTL) $(STOP_BENCH) $(SOURCE_STAMP)
	$(call build_bench,$(STOP_DIR),$(abspath $(SIM_MODELS) $(RTL) $(STOP_BENCH)),ecs_stop_tb)

stop-queues: $(STOP_DIR)/obj/bench
	$< +verilator+seed+1 > $(STOP_DIR)/run.log 2>&1 \
	  || { grep -m 30 '^ERROR' $(STOP_DIR)/run.log; grep '^stop queues\|^STOP QUEUES' $(STOP_DIR)/run.log; exit 1; }
	@grep '^stop queues: pick\|^stop queues: [0-9]' $(STOP_DIR)/run.log
	@grep '^STOP QUEUES PASS' $(STOP_DIR)/run.log

stop-queues-bad: $(SIM_MODELS) $(RTL) $(STOP_BENCH) $(STOP_FAULT)
	rm -rf $(STOP_BAD_DIR) && mkdir -p $(STOP_BAD_DIR)/source/rtl
	cp $(RTL) $(STOP_BAD_DIR)/source/rtl/
	patch -p1 --quiet -d $(STOP_BAD_DIR)/source < $(STOP_FAULT)
	$(call build_bench,$(STOP_BAD_DIR),$(abspath $(SIM_MODELS) $(addprefix $(STOP_BAD_DIR)/source/rtl/,$(notdir $(RTL))) $(STOP_BENCH)),ecs_stop_tb)
	@if $(STOP_BAD_DIR)/obj/bench +verilator+seed+1 > $(STOP_BAD_DIR)/run.log 2>&1; then \
	  echo "the stop bench passed on $(STOP_FAULT)"; exit 1; \
	fi
	@grep '^stop queues: failed\|^STOP QUEUES' $(STOP_BAD_DIR)/run.log
	@test "$$(sed -n 's/^stop queues: failed queues: *//p' $(STOP_BAD_DIR)/run.log)" = "$(STOP_GROUP)" \
	  || { echo "the stop bench did not fail on queues 160 to 191 alone"; exit 1; }
	@echo "the stop bench failed on queues 160 to 191 and no others, as it must"

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so one run shows every miss.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

function: $(SOURCE_STAMP) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/function-$(RELEASE)

# The newest sources are checked on rtl/ with the bench, the model and a
# short seed sweep. Release 1.0 and both grades of the newest layout are
# checked through placement, since the ECOs of 1.1 to 1.3 go back to the
# one and the newest release builds the others. A step names its release, and a
# grade after a slash.
CI_LAYOUT_STEPS := place equivalence early check-floorplan check-floorplan-bad
CI_PLAN := $(addprefix 1.0:,$(CI_LAYOUT_STEPS)) $(addprefix $(LATEST):,$(CI_LAYOUT_STEPS)) \
  $(addprefix $(LATEST)/g1000:,$(CI_LAYOUT_STEPS)) $(addprefix $(LATEST):,function seed-sweep-short reset-x reset-x-bad \
  stop-queues stop-queues-bad)

ci:
	@passed=0; failed=0; \
	for step in $(CI_PLAN); do \
	  release=$${step%%:*}; grade=; \
	  case $$release in */*) grade=$${release#*/}; release=$${release%/*};; esac; \
	  if $(MAKE) --no-print-directory RELEASE=$$release $${grade:+GRADE=$$grade} $${step#*:}; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF
HANDOFF_VIEWS := $(foreach corner,slow typical fast,$(BUILD_DIR)/handoff/ecs_$(corner).lib $(BUILD_DIR)/handoff/ecs_$(corner).spef) \
  $(BUILD_DIR)/handoff/ecs.lef

# The latency report is written even when a clock limit is missed, which
# the clock-report check then fails on; any other failure stops here.
LATENCY_DIR := $(CHECKS_DIR)/latency

$(BUILD_DIR)/handoff/latency_report.txt $(BUILD_DIR)/handoff/port_registers.rst &: $(FINAL_DEF) scripts/clock_report.tcl
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR) $(@D)
	CLOCK_DEF=$(FINAL_DEF) CLOCK_OUT=$(LATENCY_DIR) $(CHECK_TCL) scripts/clock_report.tcl > $(LATENCY_DIR)/run.log 2>&1 \
	  || grep -qx 'CLOCK REPORT FAIL' $(LATENCY_DIR)/run.log || { $(REPORT_LINES) $(LATENCY_DIR)/run.log; exit 1; }
	cp $(LATENCY_DIR)/latency_report.txt $(LATENCY_DIR)/port_registers.rst $(@D)/
	sed -n '/^Summary/,$$p' $(@D)/latency_report.txt

# STAND-ALONE SDC
# The committed SDCs take their reference pin from the sign-off helper, which
# integration does not have. The hand-off writes them again with the pins
# that the helper picks on the final layout, one for each set of corners.
# In the router the helper runs another implementation, which picks other
# pins and moves the port slacks by up to 2 ps at SS, so these sessions run
# in openroad as those of sign-off do. openroad can't read the router's
# database and reads the DEF.
HANDOFF_SPEFS := $(foreach corner,slow typical fast,$(BUILD_DIR)/handoff/ecs_$(corner).spef)
SDC_HELPER    := /opt/signoff/sdc.tcl
OPENROAD_VERSION := $(shell openroad -version)

# With scan_en high OpenSTA passes no rising edge through the kit's clock
# gates while their clock arcs carry the condition (ENA) + (!ENA * SE), so
# every gated register goes unclocked in mode shift. Sign-off times them,
# so these sessions read the sequential libraries without that condition.
$(GATE_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk 'previous ~ /timing_type *: *combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)"/ { previous = $$0; next } \
	  { previous = $$0; print }' $< > $@
	@if cmp -s $< $@; then echo "no conditional clock-gate arc in $<"; exit 1; fi

# FINAL TIMING
# The router's timer takes the clock of the port budgets' reference register
# early and with pessimism removal, where sign-off takes it late, and times
# cells with state-dependent arcs by other arcs than sign-off's default
# ones. The final layout is therefore timed in OpenROAD, one session per
# corner as sign-off runs them.
FINAL_REPORTS := $(BUILD_DIR)/final/reports

$(FINAL_REPORTS)/summary_%.txt: $(FINAL_DEF) $(FINAL_SPEF) $(GATE_LIBS) flow/final_timing.tcl $(FUNC_SDC) $(SDC_HELPER) \
  $(SETTINGS)
	mkdir -p $(@D)
	FINAL_CORNER=$* GATE_LIB_DIR=$(GATE_LIB_DIR) $(CHECK_TCL) -threads 1 flow/final_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { $(REPORT_LINES) $(@D)/timing_$*.log | tail -20; exit 1; }
	grep '^Reference pin' $(@D)/timing_$*.log

$(FINAL_TIMING): $(foreach corner,slow typical fast,$(FINAL_REPORTS)/summary_$(corner).txt)
	cat $^ > $@
	cat $@

# HAND-OFF MODELS
# One OpenROAD session per corner, on the final extraction.
$(HANDOFF_DIR)/ecs_%.lib $(HANDOFF_DIR)/ecs_%.spef: $(FINAL_DEF) $(FINAL_SPEF) flow/handoff.tcl $(FUNC_SDC) $(SETTINGS)
	mkdir -p $(HANDOFF_DIR) $(BUILD_DIR)/views
	HANDOFF_CORNER=$* $(CHECK_TCL) -threads 1 flow/handoff.tcl > $(BUILD_DIR)/views/handoff_$*.log 2>&1 \
	  || { $(REPORT_LINES) $(BUILD_DIR)/views/handoff_$*.log | tail -20; exit 1; }

$(BUILD_DIR)/views/sdc/inputs.sha: $(FINAL_DEF) $(HANDOFF_SPEFS) $(GATE_LIBS) FORCE
	$(call hash_inputs,$(FINAL_DEF) $(HANDOFF_SPEFS) $(GATE_LIBS) constraints/ecs_func.sdc constraints/ecs_shift.sdc \
	  $(SDC_HELPER) flow/handoff_sdc.tcl $(SETTINGS),$(OPENROAD_VERSION) $(THREADS))

$(HANDOFF_SDC) &: $(BUILD_DIR)/views/sdc/inputs.sha
	GATE_LIB_DIR=$(GATE_LIB_DIR) $(CHECK_TCL) flow/handoff_sdc.tcl > $(BUILD_DIR)/views/sdc/handoff_sdc.log 2>&1 \
	  || { $(REPORT_LINES) $(BUILD_DIR)/views/sdc/handoff_sdc.log | tail -20; exit 1; }
	grep '^Reference pin' $(BUILD_DIR)/views/sdc/handoff_sdc.log

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) $(BUILD_DIR)/handoff/latency_report.txt \
  $(if $(CHANGE_DIR),$(BUILD_DIR)/handoff/port_registers_change.txt)
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_DB) $(BUILD_DIR)/handoff/
	ls -l $(BUILD_DIR)/handoff

# The neighbours' budgets rest on the port registers' latency of the base
# release, so a change reports how it moved them. Releases 1.7 and 1.8
# compare with the committed port register table of their grade's layout in
# the release before, whose sinks they do not have at hand.
PORT_VIEW := signoff/frozen/$(DESIGN)$(if $(GRADE),_$(GRADE))-$(BASE_RELEASE).port_registers.rst

ifdef CHANGE_DIR
ifneq ($(filter $(BOTH_GRADES),$(RELEASE)),)
$(BUILD_DIR)/handoff/port_registers_change.txt: $(PORT_VIEW) $(BUILD_DIR)/handoff/port_registers.rst scripts/compare_latency.py
	python3 scripts/compare_latency.py --base-ports $< --new $(BUILD_DIR)/handoff > $@
	cat $@
else
$(BASE_DIR)/handoff/port_registers.rst: base
	$(MAKE) --no-print-directory RELEASE=$(BASE_RELEASE) $@

$(BUILD_DIR)/handoff/port_registers_change.txt: $(BASE_DIR)/handoff/port_registers.rst $(BUILD_DIR)/handoff/port_registers.rst \
  scripts/compare_latency.py
	python3 scripts/compare_latency.py --base $(BASE_DIR)/handoff --new $(BUILD_DIR)/handoff > $@
	cat $@
endif
endif

# FROZEN VIEWS
# Releases 1.7 and 1.8 are checked against views of release 1.6's two
# layouts, kept in signoff/frozen/: the outline, pins, macros and M8/V8/M9
# mesh of each final DEF, and the port register table of each hand-off.
# Made for release 1.6, this writes them again from its build and fails
# where a kept one differs; FROZEN_WRITE=1 writes them into signoff/frozen/
# instead. Made for release 1.7 with a grade, it does the same for that
# grade's port register table, which release 1.8 compares with.
.PHONY: frozen-views
FROZEN_DIR := $(if $(FROZEN_WRITE),signoff/frozen,$(BUILD_DIR)/frozen)

ifdef LAYOUTS
view_name   = $(DESIGN)$(if $(filter $(lastword $(LAYOUTS)),$(1)),_g1000)-$(RELEASE)

frozen-views:
	rm -rf $(BUILD_DIR)/frozen && mkdir -p $(FROZEN_DIR)
	$(foreach layout,$(LAYOUTS),python3 scripts/layout_view.py --def $(call build_dir,$(layout))/final/$(DESIGN)_final.def \
	  --source "$(call view_name,$(layout)), the final layout of release $(layout)" --macros $(MACRO_MASTERS) \
	  --out $(FROZEN_DIR)/$(call view_name,$(layout)).def && \
	{ echo ".. Port registers of $(call view_name,$(layout)), from the hand-off of release $(layout); written by make frozen-views."; \
	  echo; cat $(call build_dir,$(layout))/handoff/port_registers.rst; } > $(FROZEN_DIR)/$(call view_name,$(layout)).port_registers.rst && ) true
	$(if $(FROZEN_WRITE),ls -l $(FROZEN_DIR),diff -r signoff/frozen $(FROZEN_DIR) && echo "the views in signoff/frozen equal those of the build")
else ifneq ($(filter $(BOTH_GRADES),$(RELEASE)),)
PORT_VIEW_NAME := $(DESIGN)$(if $(GRADE),_$(GRADE))-$(RELEASE).port_registers.rst

frozen-views: $(BUILD_DIR)/handoff/port_registers.rst
	rm -rf $(BUILD_DIR)/frozen && mkdir -p $(FROZEN_DIR)
	{ echo ".. Port registers of $(basename $(PORT_VIEW_NAME:.rst=)), from the hand-off of release $(RELEASE); written by make frozen-views."; \
	  echo; cat $<; } > $(FROZEN_DIR)/$(PORT_VIEW_NAME)
	$(if $(FROZEN_WRITE),ls -l $(FROZEN_DIR)/$(PORT_VIEW_NAME),diff signoff/frozen/$(PORT_VIEW_NAME) $(FROZEN_DIR)/$(PORT_VIEW_NAME) \
	  && echo "the view in signoff/frozen equals that of the build")
endif

# SIGN-OFF
# The command judges the layout; the project's own checks measure the rest.
# A release run admits no open item, so SIGNOFF_FLAGS= runs the plain check.
SIGNOFF_FLAGS ?= --release

# Equivalence reads the synthesis, which a metal-only change does not build
# on its way to the layout.
BOTH_GRADE_SIGNOFF := $(if $(GRADE),,$(filter $(BOTH_GRADES),$(RELEASE)))

ifdef LAYOUTS
# The grade's layout is built beside the sign-off of release 1.4's, and the
# sweep beside the project checks. Stamps are written atomically, so the two
# builds can both look at release 1.0's floorplan, whose pins they keep.
FIRST_LAYOUT := $(firstword $(LAYOUTS))
GRADE_LAYOUT := $(lastword $(LAYOUTS))

signoff: $(GRADE_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory RELEASE=1.0 $(call build_dir,1.0)/floorplan/$(DESIGN)_floorplan.def || exit 1; \
	mkdir -p $(BUILD_DIR); \
	$(MAKE) --no-print-directory RELEASE=$(GRADE_LAYOUT) route synth > $(BUILD_DIR)/grade_layout.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory RELEASE=$(FIRST_LAYOUT) handoff synth || exit 1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait $$grade || { tail -20 $(BUILD_DIR)/grade_layout.log; exit 1; }; \
	cat $(BUILD_DIR)/grade_layout.log; \
	$(MAKE) --no-print-directory RELEASE=$(GRADE_LAYOUT) handoff || exit 1; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory seed-sweep > $(BUILD_DIR)/seed_sweep.log 2>&1 & sweep=$$!; \
	for release in $(LAYOUTS); do \
	  $(MAKE) --no-print-directory RELEASE=$$release project-checks || status=1; \
	done; \
	wait $$sweep || status=1; \
	cat $(BUILD_DIR)/seed_sweep.log; \
	$(MAKE) --no-print-directory frozen-views || status=1; \
	$(MAKE) --no-print-directory seed-sweep-bad || status=1; \
	exit $$status
else ifndef BOTH_GRADE_SIGNOFF
signoff: handoff $(SYNTH_NETLIST) $(GRADE_DESIGN)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status
else
# Both grades of the release are built side by side. Each sign-off run
# takes most of the memory, so they follow one another, the project checks
# of the first grade run beside the sign-off of the second, and the sweep
# beside the checks of the second.
GRADE_MAKE := $(MAKE) --no-print-directory RELEASE=$(RELEASE) GRADE=g1000
GRADE_BUILD_DIR := build/$(DESIGN)_g1000-$(RELEASE)

signoff:
	@status=0; \
	mkdir -p $(GRADE_BUILD_DIR); \
	$(GRADE_MAKE) final handoff synth $(GRADE_BUILD_DIR)/design.json > $(GRADE_BUILD_DIR)/layout.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory handoff synth || exit 1; \
	$(MAKE) --no-print-directory -j3 final > $(BUILD_DIR)/final_timing.log 2>&1 & timing=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	wait $$timing || status=1; \
	cat $(BUILD_DIR)/final_timing.log; \
	wait $$grade || { tail -20 $(GRADE_BUILD_DIR)/layout.log; exit 1; }; \
	cat $(GRADE_BUILD_DIR)/layout.log; \
	$(MAKE) --no-print-directory project-checks > $(BUILD_DIR)/project_checks.log 2>&1 & checks=$$!; \
	$(GRADE_MAKE) signoff-run || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD_DIR)/project_checks.log; \
	$(MAKE) --no-print-directory seed-sweep > $(BUILD_DIR)/seed_sweep.log 2>&1 & sweep=$$!; \
	$(GRADE_MAKE) project-checks || status=1; \
	wait $$sweep || status=1; \
	cat $(BUILD_DIR)/seed_sweep.log; \
	$(MAKE) --no-print-directory seed-sweep-bad || status=1; \
	exit $$status
endif

.PHONY: signoff-run
signoff-run: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
