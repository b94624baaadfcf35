# Build of impulse_detector from RTL to GDS and its hand-off views

# DESIGN selects the configuration: the main one (impulse_detector, 8 blocks
# of history) or the derivative at 16 blocks (impulse_detector_h16). The
# derivative has its own top, which includes the main one, its own cases and
# bench define, and its own result folders; the flow, floorplan and settings
# are the main configuration's.
MAIN_DESIGN := impulse_detector
DERIVATIVE := impulse_detector_h16
DESIGNS := $(MAIN_DESIGN) $(DERIVATIVE)
DESIGN ?= $(MAIN_DESIGN)
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN is one of $(DESIGNS), not "$(DESIGN)")
endif
DERIVED := $(filter $(DERIVATIVE),$(DESIGN))
CONFIG_SUFFIX := $(if $(DERIVED),_h16)
THREADS := 8
BUILD_DIR := build

# ECO=1 selects a metal-only fix on the release's routed database (see
# "Metal fix" below): its own result folder, the patched copy of the sources
# in place of rtl/, tb/, tests/cases/ and design.json, and own folders for the
# own checks. Without it every rule is the release's. No fix is open now, so
# eco/ holds no patch and the ECO level is not part of make ci or make
# signoff.
ECO ?=
ifneq ($(filter-out 1,$(ECO)),)
$(error ECO is 1 or empty, not "$(ECO)")
endif
ECO_MODE := $(filter 1,$(ECO))
ifneq ($(ECO_MODE)$(DERIVED),)
ifneq ($(ECO_MODE),)
$(error the metal fix is set up for the main configuration only)
endif
endif
LEVEL_SUFFIX := $(if $(ECO_MODE),_eco)
BASE_RESULT_DIR := $(BUILD_DIR)/$(DESIGN)
ECO_RESULT_DIR := $(BUILD_DIR)/$(DESIGN)_eco
ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/source
SOURCE_PREFIX := $(if $(ECO_MODE),$(ECO_SOURCE)/)
ifneq ($(ECO_MODE),)
ifeq ($(wildcard $(ECO_SOURCE)/design.json),)
$(error ECO=1 works on the patched copy of the sources in $(ECO_SOURCE): run make eco-source first)
endif
endif

RESULT_DIR := $(BUILD_DIR)/$(DESIGN)$(LEVEL_SUFFIX)
STAMP_DIR := $(RESULT_DIR)/stamps
LOG_DIR := $(RESULT_DIR)/logs
MAIN_RTL_FILES := $(sort $(wildcard $(SOURCE_PREFIX)rtl/*.v $(SOURCE_PREFIX)rtl/*.sv))
ifeq ($(DERIVED),)
RTL_FILES ?= $(MAIN_RTL_FILES)
RTL_INCLUDES :=
SIM_DEFINES :=
else
RTL_FILES ?= $(filter-out rtl/$(MAIN_DESIGN).v,$(MAIN_RTL_FILES)) rtl/h16/$(DERIVATIVE).v
RTL_INCLUDES :=
SIM_DEFINES := IMPULSE_DETECTOR_H16
endif
TB_DIR := $(SOURCE_PREFIX)tb
CASES_DIR := $(SOURCE_PREFIX)tests/cases$(if $(DERIVED),/h16)
DESIGN_JSON := $(SOURCE_PREFIX)design$(CONFIG_SUFFIX).json
# The bench reads its cases from tests/cases unless told otherwise.
# $(call bench_run,TEST) gives a run's plusargs.
BENCH_PLUSARGS := $(if $(ECO_MODE),+cases=$(CASES_DIR))
bench_run = +test=$(1)$(if $(BENCH_PLUSARGS), $(BENCH_PLUSARGS))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_COMMON := flow/lib.tcl flow/settings.tcl $(FUNC_SDC)
SCENE_COMMON = flow/scenes.tcl flow/report_clocks.tcl $(SHIFT_SDC) $(PNR_HOOKS)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export PDK_ROOT FLOW_HOME THREADS DESIGN

include tools/tools.mk

.PHONY: synth floorplan place picture ci-flow early check-floorplan scan-sim xcheck power-ratios FORCE

synth: $(RESULT_DIR)/1_synth.v
floorplan: $(RESULT_DIR)/2_floorplan.odb
place: $(RESULT_DIR)/8_dpl.odb
ci-flow: $(RESULT_DIR)/5_gpl.odb

# Equivalence of the placed netlist with the RTL. The netlist comes with the
# placed database, so a change of the RTL rebuilds it before the check.
.PHONY: equiv
$(RESULT_DIR)/5_gpl.v: $(RESULT_DIR)/5_gpl.odb

.PHONY: cts route gds views layout-picture signoff
cts: $(RESULT_DIR)/9_cts.odb
route: $(RESULT_DIR)/final.def
gds: $(RESULT_DIR)/final.gds

# A stage runs again when the content of its inputs changes, not their dates:
# each stamp holds the inputs' sums and is rewritten only when they differ.
define stamp
$(STAMP_DIR)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,1_synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk))
$(RESULT_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sum
	@mkdir -p $(LOG_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log

# Layout stages, each from the database of the one before
LAYOUT_STAGES := 2_floorplan 3_scan 4_pdn 5_gpl 6_stitch 7_spares 8_dpl 9_cts 10_grt 11_drt 12_fill 13_eco

2_floorplan_input := $(RESULT_DIR)/1_synth.v
3_scan_input := $(RESULT_DIR)/2_floorplan.odb
4_pdn_input := $(RESULT_DIR)/3_scan.odb
5_gpl_input := $(RESULT_DIR)/4_pdn.odb
6_stitch_input := $(RESULT_DIR)/5_gpl.odb
7_spares_input := $(RESULT_DIR)/6_stitch.odb
8_dpl_input := $(RESULT_DIR)/7_spares.odb
9_cts_input := $(RESULT_DIR)/8_dpl.odb $(SCENE_COMMON)
10_grt_input := $(RESULT_DIR)/9_cts.odb $(SCENE_COMMON)
11_drt_input := $(RESULT_DIR)/10_grt.odb $(SCENE_COMMON)
12_fill_input := $(RESULT_DIR)/11_drt.odb $(SCENE_COMMON)
13_eco_input := $(RESULT_DIR)/12_fill.odb $(SCENE_COMMON)

define layout_stage
$(eval $(call stamp,$(1),$($(1)_input) flow/$(1).tcl $(FLOW_COMMON)))
$(RESULT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
endef

# The last stage writes the final database, DEF, netlist and SPEF. At the ECO
# level that stage is the metal ECO (below), and the stages from the floorplan
# on have no rule, so that nothing lays out the patched RTL afresh.
ifeq ($(ECO_MODE),)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))
FINAL_FROM := $(RESULT_DIR)/13_eco.odb
else
FINAL_FROM := $(RESULT_DIR)/metal_eco.odb
endif
FINAL_FILES := $(addprefix $(RESULT_DIR)/final.,odb def v spef)
$(FINAL_FILES): $(FINAL_FROM) ;

# GDS: the routed DEF with the kit's layouts of the cells and memories
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
$(RESULT_DIR)/final.gds: $(RESULT_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --top $(DESIGN) --def $< --map $(PLATFORM_DIR)/sg13g2.map \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
		-o $@ 2>&1 | tee $(LOG_DIR)/gds.log

# Hand-off views: layout, abstract, timing at each corner, netlist with the
# constraints of both modes, parasitics. Each corner's timing is written in a
# session of its own, from constraints without the driving cells, and each
# mode's constraints in the slow corner's session of that mode.
VIEW_DIR := $(RESULT_DIR)/views
VIEW_CORNERS := slow fast
VIEWS := $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v \
	$(VIEW_DIR)/$(DESIGN).sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc $(VIEW_DIR)/$(DESIGN).spef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
views: $(VIEWS)

VIEW_SDC_DIR := $(RESULT_DIR)/view_constraints
$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# $(call view_session,CORNER,MODE)
VIEW_INPUTS := $(RESULT_DIR)/final.odb $(RESULT_DIR)/final.spef flow/views.tcl $(FLOW_COMMON) $(SCENE_COMMON)
ROUTER_ABSTRACT := $(RESULT_DIR)/final_abstract.lef
view_session = mkdir -p $(VIEW_DIR) && VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEW_DIR) \
	VIEW_SDC=$(VIEW_SDC_DIR)/$(2).sdc VIEW_ABSTRACT=$(ROUTER_ABSTRACT) VIEW_THREADS=$(THREADS) \
	$(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$(2)_$(1).log

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) $(VIEW_SDC_DIR)/func.sdc
	$(call view_session,$*,func)

$(ROUTER_ABSTRACT) $(VIEW_DIR)/$(DESIGN).sdc: $(VIEW_DIR)/$(DESIGN)_slow.lib

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(VIEW_INPUTS) $(VIEW_SDC_DIR)/shift.sdc
	$(call view_session,slow,shift)

# The router's abstract gives the bounding box as outline and obstruction on
# every layer. The chip gets the L-shaped outline from the DEF, obstructions
# on the signal layers only, and each pin cut out to the edge.
ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
$(VIEW_DIR)/$(DESIGN).lef: $(ROUTER_ABSTRACT) $(RESULT_DIR)/final.def scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --lef $< --def $(RESULT_DIR)/final.def --layers "$(ABSTRACT_LAYERS)" -o $@

# Every view read back in fresh sessions as the chip would read it, and the
# main arcs of the timing views as an rst table
VIEW_CHECK_DIR := $(RESULT_DIR)/view_check
VIEW_CHECK_SCRIPTS := scripts/check_views.py scripts/lef_dump.tcl scripts/liberty_arcs.tcl scripts/netlist_timing.tcl
.PHONY: check-views view-arcs
check-views: $(VIEWS) $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEW_DIR) --design $(DESIGN) --work $(VIEW_CHECK_DIR) \
		--map $(PLATFORM_DIR)/sg13g2.map 2>&1 | tee $(LOG_DIR)/check_views.log

view-arcs: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) scripts/view_arcs.py scripts/liberty_arcs.tcl
	python3 scripts/view_arcs.py --work $(RESULT_DIR)/view_arcs \
		$(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

$(VIEW_DIR)/$(DESIGN).gds: $(RESULT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(DESIGN).v: $(RESULT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(DESIGN).spef: $(RESULT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Reset trees of the final design: depth, sinks, release against each
# register's clock and recovery and removal slack at both corners, with the
# trees held against their listing from placement. RESET_BEFORE may name the
# result folder of an earlier build, whose final design then gets a column of
# its own.
# At the ECO level the listing is the release's from placement with the
# fix's edit applied, which the edit writes after holding every change to a
# net that the patch touches.
RESET_BEFORE ?=
RESET_RECORD ?= $(if $(ECO_MODE),$(RESULT_DIR)/eco_reset_trees.txt,$(PLACED_DIR)/8_dpl_reset_trees.txt)
RESET_DIR := $(RESULT_DIR)/reset_trees
RESET_SCRIPTS := flow/reset_report.tcl flow/reset_tree.tcl scripts/reset_table.py $(FLOW_COMMON) $(SCENE_COMMON)
.PHONY: reset-report
reset-report: $(RESULT_DIR)/final.odb $(RESULT_DIR)/final.spef $(RESET_SCRIPTS)
	@mkdir -p $(RESET_DIR) $(LOG_DIR)
	$(if $(RESET_BEFORE),RESET_DB=$(RESET_BEFORE)/final.odb RESET_SPEF=$(RESET_BEFORE)/final.spef \
		RESET_FIGURES=$(RESET_DIR)/before.txt $(PNR_RUN) flow/reset_report.tcl 2>&1 | tee $(LOG_DIR)/reset_report_before.log)
	RESET_DB=$(RESULT_DIR)/final.odb RESET_SPEF=$(RESULT_DIR)/final.spef RESET_RECORD=$(RESET_RECORD) \
		RESET_FIGURES=$(RESET_DIR)/after.txt $(PNR_RUN) flow/reset_report.tcl 2>&1 | tee $(LOG_DIR)/reset_report.log
	python3 scripts/reset_table.py $(if $(RESET_BEFORE),--column before=$(RESET_DIR)/before.txt) \
		--column after=$(RESET_DIR)/after.txt > $(RESET_DIR)/report.rst
	cat $(RESET_DIR)/report.rst

# Picture of the routed design
layout-picture: doc/layout$(CONFIG_SUFFIX).png
# The spare groups are outlined in white and the revision ties in red. At the
# ECO level the spares that the fix used are outlined in cyan too.
# Both configurations have 69 spare groups on the fixed outline.
SPARE_GROUPS := 69
PICTURE_USED := $(if $(ECO_MODE),$(RESULT_DIR)/eco_spares.txt)
doc/layout$(CONFIG_SUFFIX).png: $(RESULT_DIR)/final.def $(PICTURE_USED) scripts/layout_picture.tcl scripts/mark_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(RESULT_DIR)/layout_plain.png \
		PICTURE_MARKS=$(RESULT_DIR)/layout_marks.txt PICTURE_USED=$(PICTURE_USED) \
		openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(LOG_DIR)/layout_picture.log
	$(PYTHON_EXE) scripts/mark_picture.py $(RESULT_DIR)/layout_plain.png $(RESULT_DIR)/layout_marks.txt \
		--expect-spares $(SPARE_GROUPS) -o $@ \
		$(if $(PICTURE_USED),--expect-used $$(grep -c '^spare_' $(PICTURE_USED)))

# Sign-off from a clean checkout: the layout to GDS and the views, then the
# sign-off checks and every one of the project's own checks. Scan and power
# take the final design, the floorplan check its placed one. The parasitics
# correlation comes last, since it reads sign-off's report.
OWN_CHECKS := scan-sim xcheck clock-gate-check power-ratios power-ratios-held check-floorplan check-power-sources check-views \
	reset-report spare-distance check-outline error-unit-check energy-unit-check parasitics-correlation
own_check_files = SCAN_NETLIST=$(1)/final.v \
	POWER_NETLIST=$(1)/final.v POWER_DEF=$(1)/final.def POWER_SPEF=$(1)/final.spef
OWN_CHECK_FILES := $(call own_check_files,$(RESULT_DIR))
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN)
# --record or --release for a release's runs
SIGNOFF_ARGS ?=
.PHONY: signoff-one $(addprefix signoff-,$(DESIGNS))
signoff: $(addprefix signoff-,$(DESIGNS))
	@echo "Sign-off of every configuration passed: $(DESIGNS)"
$(addprefix signoff-,$(DESIGNS)):
	$(MAKE) --no-print-directory signoff-one DESIGN=$(@:signoff-%=%)
signoff-one: $(RESULT_DIR)/final.gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT); verdict=$$?; \
	failed=; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check $(OWN_CHECK_FILES) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" && echo "Own checks passed: $(OWN_CHECKS)" || echo "Own checks failed:$$failed"; \
	echo "$(DESIGN): signoff run $$(test $$verdict -eq 0 && echo passed || echo FAILED)," \
		"own checks $${failed:+FAILED:}$${failed:-passed}"; \
	test $$verdict -eq 0 -a -z "$$failed"

# Sign-off's DRC with the kit's extra rules, which the configuration leaves
# out at this size because they take about an hour on one core
DRC_EXTRA_CONFIG := $(BUILD_DIR)/signoff/drc_extra$(LEVEL_SUFFIX)$(CONFIG_SUFFIX).toml
.PHONY: drc-extra
drc-extra: $(RESULT_DIR)/final.gds
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a name = "$(DESIGN)$(LEVEL_SUFFIX)"' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc -j $(THREADS) --out $(BUILD_DIR)/signoff/drc_extra$(LEVEL_SUFFIX)$(CONFIG_SUFFIX)

# Metal fix: a metal-only ECO on the release's routed database
#
# The release's RTL and scripts stay as they are, so that the rules above
# rebuild its database. The fix's sources are the release's rtl/, tb/,
# model/, doc/, tests/ and design.json with every eco/*.patch applied, in a
# copy (eco-source). Its layout is the metal fix on the release's final
# database (the stage metal_eco), and its GDS and views come from the rules
# above, run at ECO=1. It is signed off by its own configuration, with the
# release's limits and a [frozen] table (signoff-eco). A fix needs a patch,
# a patch table (ECO_TABLE), the start's sums and that configuration; release
# 1.2's, at commit 6eba3db, show the form.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN)_eco
ECO_MAKE = $(MAKE) --no-print-directory ECO=1

ifeq ($(ECO_MODE),)
# The patched copy in build/eco/source, made again when a patch or a copied
# file changes in content. A patch must apply exactly: a reject, a hunk that
# needs fuzz or one already applied stops it, and so does a file that it
# writes outside the copied folders.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model doc tests design.json
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))
ECO_STAMP_DIR := $(ECO_DIR)/stamps
# The stamp of the copy takes the files as they stand: some (the pictures in
# doc/) have rules of their own, which the copy must not run.
$(ECO_STAMP_DIR)/eco_source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# build/eco/design.json is the patched one with every path into the copied
# folders pointing into the copy, and each bench run given +cases= on the
# copy's cases, under its name of the release, so that sign-off's bench,
# gatesim and mutants read the patched cases.
define ECO_DESIGN_PY
import glob, json, re, sys

source, folder, out = sys.argv[1:]
copied = ("rtl/", "tb/", "model/", "doc/", "tests/")
moved = []

def into_copy(value):
    if isinstance(value, dict):
        return {key: into_copy(item) for key, item in value.items()}
    if isinstance(value, list):
        return [into_copy(item) for item in value]
    if isinstance(value, str) and value.startswith(copied):
        moved.append(value)
        return f"{folder}/{value}"
    return value

def run(entry):
    if not isinstance(entry, str):
        sys.exit(f"{source}: a bench run must be a string of plusargs, not {entry!r}")
    words = entry.split()
    name = ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words)
    words = [word.replace("=", f"={folder}/", 1) if word.partition("=")[2].startswith(copied) else word for word in words]
    if not any(word.startswith("+cases=") for word in words):
        words.append(f"+cases={folder}/tests/cases")
    return {"name": name, "plusargs": " ".join(words)}

with open(source) as handle:
    design = into_copy(json.load(handle))
missing = [path for path in moved if not glob.glob(f"{folder}/{path}")]
if missing:
    sys.exit(f"{source} names files that the copy lacks: {', '.join(missing)}")
bench = design.get("bench") or {}
bench["plusargs"] = [run(entry) for entry in bench.get("plusargs") or []]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{out.removesuffix('.new')}: {len(moved)} paths into {folder}, {len(bench['plusargs'])} bench runs on {folder}/tests/cases")
endef
export ECO_DESIGN_PY

.PHONY: eco-source eco eco-synth signoff-eco ci-eco-model ci-eco-bench
eco-source: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_STAMP_DIR)/eco_source.sum
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new $@ $(ECO_DIR)/patches
	mkdir -p $(ECO_SOURCE).new $(ECO_DIR)/patches
	@echo "cp --parents (the $(words $(ECO_COPIED_FILES)) files of $(ECO_COPIED)) $(ECO_SOURCE).new"
	@cp --parents $(ECO_COPIED_FILES) $(ECO_SOURCE).new
	@test -n "$(ECO_PATCHES)" || echo "eco-source: no patch in eco/, the copy is the release's sources"
	@for patch in $(ECO_PATCHES); do \
		log=$(ECO_DIR)/patches/$$(basename $$patch .patch).log; \
		echo "patch -p1 < $$patch"; \
		patch -d $(ECO_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch > $$log 2>&1; status=$$?; \
		sed 's/^/    /' $$log; \
		if [ $$status -ne 0 ] || grep -qiE 'fuzz|FAILED|reversed|ignoring|skipping' $$log; then \
			echo "eco-source: $$patch does not apply exactly to the sources (see $$log)"; exit 1; \
		fi; \
	done
	@extra=$$(ls -A $(ECO_SOURCE).new | grep -vxF $(addprefix -e ,$(ECO_COPIED))); \
		test -z "$$extra" || { echo "eco-source: the patches write outside $(ECO_COPIED): $$extra"; exit 1; }
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	python3 -c "$$ECO_DESIGN_PY" $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@.new
	mv $@.new $@

# The ECO's layout, GDS and views, with the release's final database built
# first; and the synthesis of the patched RTL, by the same script and
# settings, for the ECO's equivalence check
eco: eco-source $(RESULT_DIR)/final.odb $(RESULT_DIR)/final.spef
	$(ECO_MAKE) gds views
eco-synth: eco-source
	$(ECO_MAKE) synth

# The ECO's sign-off: its configuration, then every own check at ECO=1, in
# the ECO's folders
signoff-eco: eco eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT); verdict=$$?; \
	failed=; \
	for check in $(OWN_CHECKS); do \
		$(ECO_MAKE) $$check $(call own_check_files,$(ECO_RESULT_DIR)) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" && echo "ECO own checks passed: $(OWN_CHECKS)" || echo "ECO own checks failed:$$failed"; \
	test $$verdict -eq 0 || echo "ECO sign-off failed: signoff run $(ECO_SIGNOFF_CONFIG) (report in $(ECO_SIGNOFF_OUT))"; \
	test $$verdict -eq 0 -a -z "$$failed"

# CI's part: the patched model's tests and its cases, and sign-off's design,
# bench and mutants on the patched copy
ci-eco-model: eco-source
	cd $(ECO_SOURCE) && python3 -m unittest discover -s model
	cd $(ECO_SOURCE) && python3 model/generate_cases.py --check

ci-eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/eco_ci
else
# The metal fix on the release's final database, in the four steps of
# the metal fix's plan (Routing): the edit connects the spares from the patch
# table and takes up the touched nets' wires, a scratch design routes them
# with every other wire fixed, the splice puts their wires into the edit's
# DEF, and the final step reads it back, checks it and writes the final
# database, netlist and SPEF. The rebuilt start must be the release's by the
# sums in eco/start.sha256, since the table names its cells and nets. The
# stage runs again when the content of the start, a step, the table, the
# sums, the shared settings or the constraints changes.
ECO_TABLE ?= $(firstword $(wildcard eco/*.tsv))
ECO_START_SUMS := eco/start.sha256
ECO_START := $(BASE_RESULT_DIR)/final.odb
ECO_START_SPEF := $(BASE_RESULT_DIR)/final.spef
ECO_STEPS := flow/metal_eco.tcl flow/metal_eco_route.tcl scripts/splice_routes.py flow/metal_eco_final.tcl
ECO_RESET_START := $(BASE_RESULT_DIR)/8_dpl_reset_trees.txt
ECO_INPUTS := $(ECO_START) $(ECO_START_SPEF) $(ECO_STEPS) flow/eco_settings.tcl flow/reset_tree.tcl $(ECO_HOOKS) \
	$(ECO_TABLE) $(ECO_START_SUMS) $(ECO_RESET_START)
# What the steps write, besides metal_eco.odb: the final files, the spares
# used, and what one step hands the next
ECO_OUTPUTS := $(FINAL_FILES) $(RESULT_DIR)/eco_spares.txt $(RESULT_DIR)/eco_reset_trees.txt
ECO_HANDOVER := $(addprefix $(RESULT_DIR)/,metal_eco_edit.def metal_eco_routed.def eco_nets.txt eco_pins.txt \
	eco_flags.txt eco_movable.txt eco_rerouted.txt)
$(eval $(call stamp,metal_eco,$(ECO_INPUTS) $(FLOW_COMMON) $(SCENE_COMMON)))
$(RESULT_DIR)/metal_eco.odb: $(STAMP_DIR)/metal_eco.sum
	@mkdir -p $(LOG_DIR)
	rm -f $@ $(ECO_OUTPUTS) $(ECO_HANDOVER)
	sha256sum --quiet -c $(ECO_START_SUMS) || \
		{ echo "metal_eco: the rebuilt start is not the release's ($(ECO_START_SUMS))"; false; }
	ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_TABLE=$(ECO_TABLE) ECO_RESET_START=$(ECO_RESET_START) \
		$(PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $(LOG_DIR)/metal_eco.log
	$(PNR_RUN) flow/metal_eco_route.tcl 2>&1 | tee $(LOG_DIR)/metal_eco_route.log
	python3 scripts/splice_routes.py --edit $(RESULT_DIR)/metal_eco_edit.def --routed $(RESULT_DIR)/metal_eco_routed.def \
		--touched $(RESULT_DIR)/eco_nets.txt --movable $(RESULT_DIR)/eco_movable.txt \
		--rerouted $(RESULT_DIR)/eco_rerouted.txt -o $(RESULT_DIR)/final.def 2>&1 | tee $(LOG_DIR)/splice_routes.log
	ECO_HOOKS=$(ECO_HOOKS) $(PNR_RUN) flow/metal_eco_final.tcl 2>&1 | tee $(LOG_DIR)/metal_eco_final.log \
		|| { rm -f $@; false; }
	@missing=$$(for file in $@ $(ECO_OUTPUTS); do test -f $$file || echo $$file; done); \
		test -z "$$missing" || { rm -f $@; echo "metal_eco: the steps did not write" $$missing; false; }
$(RESULT_DIR)/eco_spares.txt $(RESULT_DIR)/eco_reset_trees.txt: $(RESULT_DIR)/metal_eco.odb
endif

# Continuous integration: the model's own tests and its cases, the bench and
# its mutants, the flow through detailed placement with its checks, the
# equivalence of the placed netlist and the early sign-off on the placed DEF
# and the same for the derivative, whose clock gate check runs in make signoff
CI_DERIVATIVE_STEPS := $(addsuffix -h16,ci-bench place equiv early)
CI_STEPS := ci-model ci-bench review-cases clock-gate-check error-unit-check energy-unit-check place equiv early check-floorplan check-power-sources \
	$(CI_DERIVATIVE_STEPS)
CI_DIR := $(BUILD_DIR)/ci
# The clock gate check's runs are independent simulations, four at a time
# here (three at a time took twelve runs from 400 s to 143 s in run k1)
CI_GATE_CHECK_JOBS := 4
.PHONY: ci ci-model ci-bench $(CI_DERIVATIVE_STEPS)
$(CI_DERIVATIVE_STEPS):
	$(MAKE) --no-print-directory $(@:%-h16=%) DESIGN=$(DERIVATIVE)

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); jobs=1; \
		if [ $$step = clock-gate-check ]; then jobs=$(CI_GATE_CHECK_JOBS); fi; \
		if $(MAKE) --no-print-directory -j$$jobs $$step > $(CI_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "pass $$step ($$(( $$(date +%s) - start )) s)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -25 $(CI_DIR)/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model
	python3 model/generate_cases.py --check
	python3 scripts/derive_top.py --check

# The derivative's top is the main top under its own name, depth and ID,
# written by a script so that the two cannot drift apart
.PHONY: derivative-top
derivative-top:
	python3 scripts/derive_top.py

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/ci$(CONFIG_SUFFIX)

# Picture of the placed design, drawn by OpenROAD from the DEF
picture: doc/layout_placed$(CONFIG_SUFFIX).png
doc/layout_placed$(CONFIG_SUFFIX).png: $(RESULT_DIR)/8_dpl.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULT_DIR)/8_dpl.def PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

# Routing demand of the floorplan: the first global route's gcell usage by
# layer as pictures, and the routed wires across each channel
CONGESTION_DIR := $(RESULT_DIR)/congestion
MACRO_LEFS := $(wordlist 3,4,$(LAYOUT_LEFS))
.PHONY: congestion-map channel-demand
congestion-map: $(RESULT_DIR)/9_cts.odb scripts/congestion_map.tcl scripts/congestion_picture.py
	@mkdir -p $(CONGESTION_DIR) $(LOG_DIR)
	CONGESTION_ODB=$< CONGESTION_DIR=$(CONGESTION_DIR) $(PNR_RUN) scripts/congestion_map.tcl 2>&1 | tee $(LOG_DIR)/congestion_map.log
	python3 scripts/congestion_picture.py $(CONGESTION_DIR)/congestion.csv $(RESULT_DIR)/9_cts.def $(MACRO_LEFS) \
		--out $(CONGESTION_DIR) | tee $(CONGESTION_DIR)/summary.txt
channel-demand: $(RESULT_DIR)/final.def scripts/channel_demand.py
	python3 scripts/channel_demand.py $< $(MACRO_LEFS) --csv $(RESULT_DIR)/channel_demand.csv

# Cells and area of each unit by part of the core, from the final netlist and DEF
.PHONY: unit-places
unit-places: $(RESULT_DIR)/final.def scripts/unit_places.py scripts/unit_size.py
	python3 scripts/unit_places.py $(RESULT_DIR)/final.v $< --liberty $(STDCELL_LIB)

# Floorplan and scan targets held against the placed design. The ECO keeps
# the release's placement and grid, which [frozen] holds it to, so PLACED_DIR
# is the release's folder at both levels.
PLACED_DIR := $(if $(ECO_MODE),$(BASE_RESULT_DIR),$(RESULT_DIR))
CHECK_DEF ?= $(PLACED_DIR)/8_dpl.def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_LIMITS=signoff/$(DESIGN).limits.toml openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# Outline, pins and pin order of the abstract LEF held to release 1.1's, the
# outline fixed at RTL freeze, in both configurations
LEF_BEFORE ?= tests/fixtures/release_1_1.lef
.PHONY: check-outline
check-outline: $(VIEW_DIR)/$(DESIGN).lef $(LEF_BEFORE) scripts/compare_lef.py
	python3 scripts/compare_lef.py --macro $(DESIGN) $(LEF_BEFORE) $(VIEW_DIR)/$(DESIGN).lef

# Largest distance from a logic cell to the nearest spare of each type. At
# the ECO level only the spares left unused count: SPARE_USED lists the ones
# that the ECO used.
SPARE_DEF ?= $(RESULT_DIR)/final.def
SPARE_USED ?= $(if $(ECO_MODE),$(RESULT_DIR)/eco_spares.txt)
.PHONY: spare-distance
spare-distance: $(SPARE_DEF) $(SPARE_USED) scripts/spare_distance.py flow/settings.tcl
	@mkdir -p $(LOG_DIR)
	python3 scripts/spare_distance.py $(SPARE_DEF)$(if $(SPARE_USED), --used $(SPARE_USED)) 2>&1 | tee $(LOG_DIR)/spare_distance.log

# Standard cells, flip-flops and area per unit of synthesized netlists, printed
# as an rst table with a column group for each netlist
STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT_NETLISTS ?= $(RESULT_DIR)/1_synth.v
UNIT_LABELS ?=
.PHONY: unit-size
unit-size: $(UNIT_NETLISTS) scripts/unit_size.py
	python3 scripts/unit_size.py --liberty $(STDCELL_LIB) $(foreach label,$(UNIT_LABELS),--label $(label)) \
		$(UNIT_NETLISTS)

# Supply feed points for the IR-drop analysis, generated from the power grid
# (power-sources) and held against it (check-power-sources). At the ECO level
# the ECO's final DEF must give the release's feed points, and its supply
# nets must be the release's final ones shape for shape: [frozen] holds only
# the top layers, and the grid has rails and straps below them too. Each
# configuration has its own file, since their outlines and grids differ.
POWER_SOURCES := signoff/power_sources$(CONFIG_SUFFIX).toml
SOURCES_DEF := $(if $(ECO_MODE),$(RESULT_DIR)/final.def,$(RESULT_DIR)/4_pdn.def)
SOURCES_NAME := $(if $(ECO_MODE),$(BASE_RESULT_DIR)/4_pdn.def)
GRID_START := $(if $(ECO_MODE),$(BASE_RESULT_DIR)/final.def)
supply_nets = sed -n '/^SPECIALNETS /,/^END SPECIALNETS/p' $(1)
.PHONY: power-sources check-power-sources
power-sources: $(SOURCES_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(SOURCES_DEF) $(POWER_SOURCES)$(if $(SOURCES_NAME), --name $(SOURCES_NAME))
check-power-sources: $(SOURCES_DEF) $(GRID_START) scripts/power_sources.py
	python3 scripts/power_sources.py $(SOURCES_DEF) $(POWER_SOURCES) --check$(if $(SOURCES_NAME), --name $(SOURCES_NAME))
	$(if $(GRID_START),cmp -s <($(call supply_nets,$(GRID_START))) <($(call supply_nets,$(SOURCES_DEF))) \
		&& echo "supply nets of $(SOURCES_DEF) equal those of $(GRID_START)" \
		|| { echo "supply nets of $(SOURCES_DEF) differ from those of $(GRID_START)"; false; })

# Sign-off's early checks on the placed design
SIGNOFF_CONFIG ?= signoff/$(DESIGN)$(LEVEL_SUFFIX).toml
early: $(RESULT_DIR)/8_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULT_DIR)/8_dpl.def

# Simulation models of the kit's cells and memories
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERIFY_DIR := $(BUILD_DIR)/verify$(LEVEL_SUFFIX)$(CONFIG_SUFFIX)

# Scan shift through every chain of the stitched netlist, in test mode
SCAN_NETLIST ?= $(RESULT_DIR)/8_dpl.v
SCAN_DIR := $(VERIFY_DIR)/scan
scan-sim: $(SCAN_NETLIST) $(TB_DIR)/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(SIM_MODELS) $(SCAN_NETLIST) $(TB_DIR)/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --top $(DESIGN) --plusargs $(SCAN_DIR)/lengths.txt \
		| tee $(SCAN_DIR)/chains.log; traced=$$?; \
	$(call simulate_netlist,scan_shift_tb,$(SCAN_DIR)/files.f,$$(cat $(SCAN_DIR)/lengths.txt)) \
		2>&1 | tee $(SCAN_DIR)/shift.log; \
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log && test $$traced -eq 0

# The error unit against its arithmetic, with bubbles and the edge values
# around the gated upper products
ERROR_UNIT_DIR := $(VERIFY_DIR)/error_unit
.PHONY: error-unit-check
error-unit-check: $(RTL_FILES) $(TB_DIR)/error_unit_tb.sv
	@mkdir -p $(ERROR_UNIT_DIR)
	printf '%s\n' $(SIM_MODELS) $(filter %/clock_gate.v %/error_unit.v,$(RTL_FILES)) $(TB_DIR)/error_unit_tb.sv \
		> $(ERROR_UNIT_DIR)/files.f
	$(call simulate,error_unit_tb,$(ERROR_UNIT_DIR)/files.f,) 2>&1 | tee $(ERROR_UNIT_DIR)/run.log
	grep -q '^BENCH PASS' $(ERROR_UNIT_DIR)/run.log

# The energy unit against release 2.1's, cycle for cycle at both depths. The
# reference is that release's source under a name of its own, written by make
# energy-unit-reference from git and committed, so that a shallow clone can
# run the check.
ENERGY_UNIT_DIR := $(VERIFY_DIR)/energy_unit
ENERGY_UNIT_RELEASE := 4c58db2
ENERGY_UNIT_REFERENCE := $(TB_DIR)/energy_unit_reference.v
ENERGY_UNIT_DEPTHS := 8 16
ENERGY_UNIT_RUNS := $(addprefix energy-unit-check-,$(ENERGY_UNIT_DEPTHS))
.PHONY: energy-unit-check energy-unit-reference $(ENERGY_UNIT_RUNS)
energy-unit-check: $(ENERGY_UNIT_RUNS)
$(ENERGY_UNIT_RUNS): SIM_DEFINES = ENERGY_HISTORY_DEPTH=$(@:energy-unit-check-%=%)
$(ENERGY_UNIT_RUNS): energy-unit-check-%: $(ENERGY_UNIT_DIR)/files.f
	$(call simulate,energy_unit_compare_tb,$<,) 2>&1 | tee $(ENERGY_UNIT_DIR)/run_$*.log
	grep -q '^BENCH PASS' $(ENERGY_UNIT_DIR)/run_$*.log

$(ENERGY_UNIT_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	grep -q '^module energy_unit_reference #' $(ENERGY_UNIT_REFERENCE)
	printf '%s\n' $(SIM_MODELS) $(filter %/clock_gate.v %/energy_unit.v,$(RTL_FILES)) $(ENERGY_UNIT_REFERENCE) \
		$(TB_DIR)/energy_unit_compare_tb.sv > $@

energy-unit-reference:
	git show $(ENERGY_UNIT_RELEASE):rtl/energy_unit.v \
		| sed -e '1i // Energy unit of release 2.1, written by make energy-unit-reference from its source; the reference of the energy unit bench' \
		-e 's/^module energy_unit #/module energy_unit_reference #/' > $(ENERGY_UNIT_REFERENCE).new
	grep -q '^module energy_unit_reference #' $(ENERGY_UNIT_REFERENCE).new
	mv $(ENERGY_UNIT_REFERENCE).new $(ENERGY_UNIT_REFERENCE)

# Directed cases from the review of release 3.0's plan, on the top-level
# testbench with the RTL (main configuration, part of make ci)
REVIEW_CASES := storm same_beat later_beat later_pause same_beat_quiet later_beat_quiet later_pause_quiet last_served
REVIEW_DIR := $(VERIFY_DIR)/review
REVIEW_RUNS := $(addprefix review-case-,$(REVIEW_CASES))
.PHONY: review-cases $(REVIEW_RUNS)
review-cases:
	@failed=; for name in $(REVIEW_CASES); do $(MAKE) --no-print-directory review-case-$$name || failed="$$failed $$name"; done; \
	test -z "$$failed" && echo "Review cases passed" || { echo "Review cases failed:$$failed"; false; }
$(REVIEW_RUNS): review-case-%: $(RTL_FILES) $(TB_DIR)/impulse_detector_tb.sv
	@mkdir -p $(REVIEW_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(TB_DIR)/impulse_detector_tb.sv > $(REVIEW_DIR)/files.f
	$(call simulate,impulse_detector_tb,$(REVIEW_DIR)/files.f,+cases=tests/cases/review +test=$*) 2>&1 | tee $(REVIEW_DIR)/$*.log
	grep -q '^BENCH PASS' $(REVIEW_DIR)/$*.log

# Unknown control outputs and macro modes after power-up and reset, on the RTL
XCHECK_DIR := $(VERIFY_DIR)/xcheck
xcheck: $(RTL_FILES) $(TB_DIR)/reset_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(TB_DIR)/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call simulate,reset_xcheck_tb,$(XCHECK_DIR)/files.f,) 2>&1 | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Standard-cell power of the idle and one-line runs against full load, at the
# typical corner. Each run's activity is taken over its power window, from a
# simulation of the netlist that POWER_DEF places. POWER_SPEF names extracted
# parasitics once there are any, else placement estimates are used.
POWER_NETLIST ?= $(RESULT_DIR)/8_dpl.v
POWER_DEF ?= $(RESULT_DIR)/8_dpl.def
POWER_SPEF ?=
POWER_DIR := $(VERIFY_DIR)/power
POWER_SCOPE := power_window.bench.dut
POWER_LIMITS := idle=15 one_line=40
# This release's own bars, reported beside the limits (power plan of release 2.2)
POWER_MARGINS := idle=13 one_line=38
POWER_RUNS := workload $(foreach limit,$(POWER_LIMITS),$(firstword $(subst =, ,$(limit))))
POWER_BENCH := $(TB_DIR)/clock_gate_check.sv $(TB_DIR)/impulse_detector_tb.sv $(TB_DIR)/power_window.sv
# The bench drives a new random value into every input field that the design
# ignores, in every cycle. power-ratios-held repeats the runs with those fields
# held, as a source that keeps its bus would, for a second figure.
POWER_PLUSARGS :=
CASE_FILES = $(CASES_DIR)/$(1)/input.hex $(CASES_DIR)/$(1)/replica.hex $(CASES_DIR)/$(1)/regs.hex \
	$(CASES_DIR)/$(1)/phases.hex

power-ratios: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power) scripts/power_ratios.py scripts/power_units.py
	python3 scripts/power_units.py $(POWER_DIR) $(POWER_RUNS) | tee $(POWER_DIR)/units.txt
	python3 scripts/power_ratios.py $(POWER_DIR) --full workload \
		$(foreach limit,$(POWER_LIMITS),--limit $(limit)) $(foreach margin,$(POWER_MARGINS),--margin $(margin)) \
		| tee $(POWER_DIR)/ratios.txt

.PHONY: power-ratios-held
power-ratios-held:
	$(MAKE) power-ratios POWER_DIR=$(VERIFY_DIR)/power_held POWER_PLUSARGS=+hold_idle_payloads

$(POWER_DIR)/files.f: $(POWER_NETLIST) $(POWER_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(POWER_NETLIST) $(POWER_BENCH) > $@

# The whole run gives the window and must pass. A quiet run's window starts
# only once both streams have stopped, because the bench's window also holds
# the tail of the last replica.
POWER_QUIET_RUNS := idle
$(POWER_DIR)/%.bench.log: $(POWER_DIR)/files.f $(call CASE_FILES,%)
	$(call simulate_netlist,power_window,$<,$(call bench_run,$*) $(POWER_PLUSARGS)) > $@.new 2>&1 || (tail $@.new; false)
	grep -q '^BENCH PASS' $@.new && ! grep -q 'BENCH FAIL' $@.new && mv $@.new $@

# The run again, cut at the window's end, with the activity from its start
$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/%.bench.log
	from_ns=$$(awk '/^FIGURE power_from_ns/ { print $$3 }' $<); \
	to_ns=$$(awk '/^FIGURE power_to_ns/ { print $$3 }' $<); \
	$(if $(filter $*,$(POWER_QUIET_RUNS)),quiet_ns=$$(awk '/^POWER last_transfer_ns/ { print $$3 }' $<); \
	from_ns=$$(awk "BEGIN { printf \"%.1f\", ($$quiet_ns > $$from_ns) ? $$quiet_ns : $$from_ns }");) \
	from_ps=$$(awk "BEGIN { printf \"%d\", $$from_ns * 1000 }"); \
	awk "BEGIN { exit !($$from_ns > 0 && $$to_ns > $$from_ns) }" && \
	echo "$*: activity from $$from_ns ns to $$to_ns ns" && \
	$(call simulate_activity,power_window,$(POWER_DIR)/files.f,$(call bench_run,$*) $(POWER_PLUSARGS) +power_to_ns=$$to_ns,$@.new,$(POWER_SCOPE),$$from_ps) \
		> $(POWER_DIR)/$*.window.log 2>&1 || (tail $(POWER_DIR)/$*.window.log; false)
	grep -q '^POWER WINDOW END' $(POWER_DIR)/$*.window.log && mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.nets.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py $(POWER_NETLIST) $< --top $(DESIGN) --scope $(subst .,/,$(POWER_SCOPE)) -o $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif $(POWER_DEF) $(POWER_SPEF) scripts/power.tcl
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
		POWER_CELLS=$(POWER_DIR)/$*.cells openroad -exit -threads 4 scripts/power.tcl > $@.log 2>&1 || (tail $@.log; false)
	grep -E '^(parasitics:|saif |unannotated )' $@.log > $@
	grep -A 12 '^Group' $@.log >> $@

.PRECIOUS: $(POWER_DIR)/%.bench.log $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.saif

# Where the power of a power run goes: clock edges against data changes of
# every register, and the clock trees by level, gate and trunk, on the layout
# that the run measured
ACTIVITY_RUN ?= workload
.PHONY: register-activity clock-tree-report
register-activity: $(POWER_DIR)/$(ACTIVITY_RUN).power scripts/register_activity.py
	python3 scripts/register_activity.py $(ACTIVITY_RUN) --folder $(POWER_DIR) --merge-generate --top 40 \
		| tee $(POWER_DIR)/$(ACTIVITY_RUN).registers.txt

CLOCK_DB ?= $(RESULT_DIR)/final.odb
clock-tree-report: $(POWER_DIR)/workload.power scripts/clock_tree_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_CELLS=$(POWER_DIR)/workload.cells CLOCK_SPEF=$(POWER_SPEF) \
		CLOCK_REPORT=$(POWER_DIR)/clock_tree.txt $(PNR_RUN) scripts/clock_tree_report.tcl \
		> $(LOG_DIR)/clock_tree_report.log 2>&1 || (tail $(LOG_DIR)/clock_tree_report.log; false)
	cat $(POWER_DIR)/clock_tree.txt

# Gated clocks quiet while their enable and scan_en are low, on the RTL in
# every run of the bench, those of the sign-off configuration's extra bench
# list included. Sign-off's bench may not bind into the design, so the check
# runs here and in the power runs. Each run also passes only with the bench's
# own verdict. The file list is rewritten only when it changes, so a scratch
# RTL_FILES is picked up.
GATE_CHECK_DIR := $(VERIFY_DIR)/gate_check
GATE_CHECK_RUNS := $(shell sed -n 's/^ *"+test=\([a-z_]*\)".*/\1/p' $(DESIGN_JSON) $(SIGNOFF_CONFIG))
.PHONY: clock-gate-check
clock-gate-check: $(foreach run,$(GATE_CHECK_RUNS),$(GATE_CHECK_DIR)/$(run).log)
	@echo "clock gate check passed in $(words $(GATE_CHECK_RUNS)) runs"

$(GATE_CHECK_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(POWER_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_CHECK_DIR)/%.log: $(GATE_CHECK_DIR)/files.f $(RTL_FILES) $(POWER_BENCH)
	$(call simulate,power_window,$<,$(call bench_run,$*)) > $@.new 2>&1 || (grep -m 4 -A 1 'ERROR' $@.new; false)
	grep -q '^BENCH PASS' $@.new && mv $@.new $@

FORCE:

# Parasitics of the final layout against sign-off's: the flow's slacks in the
# functional mode and its worst clock-pin slew at the typical corner, on its
# own extraction and on sign-off's, beside sign-off's report, and at each
# corner the nets whose resistance differs most between the two extractions,
# with their layers and vias. The target reads the layout and sign-off's run
# as they are and builds neither.
CORRELATION_DIR := $(RESULT_DIR)/correlation
# $(call correlation_corner,CORNER,FLOW SPEF,SIGN-OFF SPEF)
correlation_corner = --corner $(1)=$(RESULT_DIR)/$(2),$(SIGNOFF_OUT)/parasitics/$(3)
.PHONY: parasitics-correlation
parasitics-correlation: scripts/parasitics_correlation.tcl scripts/parasitics_correlation.py
	@mkdir -p $(CORRELATION_DIR) $(LOG_DIR)
	CORRELATION_FIGURES=$(CORRELATION_DIR)/flow_figures.txt $(PNR_RUN) scripts/parasitics_correlation.tcl \
		> $(LOG_DIR)/parasitics_correlation.log 2>&1 || (tail $(LOG_DIR)/parasitics_correlation.log; false)
	CORRELATION_FIGURES=$(CORRELATION_DIR)/flow_figures_signoff_rc.txt \
		CORRELATION_SPEF="$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(firstword $(subst _, ,$(corner)))=$(SIGNOFF_OUT)/parasitics/$(corner).spef)" \
		$(PNR_RUN) scripts/parasitics_correlation.tcl > $(LOG_DIR)/parasitics_correlation_signoff_rc.log 2>&1 \
		|| (tail $(LOG_DIR)/parasitics_correlation_signoff_rc.log; false)
	python3 scripts/parasitics_correlation.py --figures $(CORRELATION_DIR)/flow_figures.txt \
		--figures-signoff-rc $(CORRELATION_DIR)/flow_figures_signoff_rc.txt \
		--report $(SIGNOFF_OUT)/report.json --def $(RESULT_DIR)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		$(call correlation_corner,slow,final_slow.spef,slow_1p08V_125C.spef) \
		$(call correlation_corner,typ,final.spef,typ_1p20V_25C.spef) \
		$(call correlation_corner,fast,final_fast.spef,fast_1p32V_m40C.spef) \
		| tee $(CORRELATION_DIR)/report.txt
