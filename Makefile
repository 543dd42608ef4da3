# ============================================================================
# Makefile : implementation flow of witten_rpa from RTL to GDS
# ============================================================================

DESIGN_JSON  ?= design.json
VARIANT      ?= base
FLOW_DIR     ?= build/$(VARIANT)
LIB_DIR      ?= build/lib
THREADS      ?= 8
PYTHON       ?= python3
PYTHON_EXE   ?= python3
SIGNOFF_TOML ?= signoff/witten_rpa.toml
RECORD       ?= 0

# The final stage reads the threshold-swap stage's database, in which the cells of setup paths
# short of the margin on the first route's parasitics take a faster threshold on the same
# footprint. VT_SOURCE=6_eco puts the ECO repair and its route (make eco) ahead of the swap; the
# repair stopped with GRT-0703 inside repair_timing on r31's routed database.
# FINAL_SOURCE=6_route leaves the swap out.
FINAL_SOURCE ?= 6_eco_vt
VT_SOURCE    ?= 6_route
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export FLOW_DIR LIB_DIR THREADS PLATFORM_DIR RTL_FILES FINAL_SOURCE VT_SOURCE
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
NLDM     := $(PLATFORM_DIR)/lib/NLDM

.DELETE_ON_ERROR:
.PHONY: all ci signoff synth floorplan place cts groute route final final-report eco eco-vt image feedpoints ir tree-report \
        check-sdc check-floorplan ci-flow early clean-flow unit-sizes FORCE

all: final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds a
# hash of the inputs and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

PLATFORM_TCL := flow/platform.tcl
FUNC_SDC     := constraints/func.sdc

$(FLOW_DIR)/1_synth.stamp: FORCE
	$(call stamp,$@,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/reset_last.v flow/abc_delay.script)
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$@,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/report.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/4_1_tree.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/gate_split.tcl flow/scan_reorder.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/4_1_tree.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_1_tree.odb flow/cts_repair.tcl flow/report.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/5_groute.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/report.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/6_route.stamp: $(FLOW_DIR)/5_groute.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/5_groute.odb flow/route.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/6_eco_repair.stamp: $(FLOW_DIR)/6_route.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/6_route.odb flow/eco.tcl flow/report.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/6_eco.stamp: $(FLOW_DIR)/6_eco_repair.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/6_eco_repair.odb flow/eco_route.tcl flow/report.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/6_eco_vt.stamp: $(FLOW_DIR)/$(VT_SOURCE).odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/$(VT_SOURCE).odb flow/extract.tcl flow/eco_vt.tcl flow/report.tcl $(PLATFORM_TCL) $(FUNC_SDC))
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/$(FINAL_SOURCE).odb flow/final.tcl flow/stream.py $(PLATFORM_TCL) $(FUNC_SDC))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Run-time copies: the logic libraries unpacked for ABC, and the SRAM views under a second library
# name for the fast corner.
LIB_NAMES := $(foreach vt,LVT RVT,$(foreach corner,SS FF TT, \
               asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
               asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
               asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
               asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib))
LIBS      := $(addprefix $(LIB_DIR)/,$(LIB_NAMES)) \
             $(LIB_DIR)/fakeram_256x64_fast.lib $(LIB_DIR)/fakeram7_64x256_fast.lib

$(LIB_DIR)/asap7sc7p5t_%.lib: $(NLDM)/asap7sc7p5t_%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%_fast.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	sed '1s/^library(\([A-Za-z0-9_]*\))/library(\1_fast)/' $< > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp $(LIBS)
	yosys -q -l $(FLOW_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/1_synth.summary

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp $(LIBS)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/2_floorplan.log; false)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	STAGE=3_place $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || (tail -20 $(FLOW_DIR)/3_place.log; false)
	@grep -A20 '^Timing at' $(FLOW_DIR)/3_place.log

$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/4_1_tree.stamp
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/4_1_tree.log 2>&1 || (tail -20 $(FLOW_DIR)/4_1_tree.log; false)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	STAGE=4_cts $(OPENROAD) flow/cts_repair.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || (tail -20 $(FLOW_DIR)/4_cts.log; false)
	@grep -A20 '^Timing at' $(FLOW_DIR)/4_cts.log

$(FLOW_DIR)/5_groute.odb: $(FLOW_DIR)/5_groute.stamp
	STAGE=5_groute $(OPENROAD) flow/groute.tcl > $(FLOW_DIR)/5_groute.log 2>&1 || (tail -20 $(FLOW_DIR)/5_groute.log; false)
	@grep -A20 '^Timing at' $(FLOW_DIR)/5_groute.log

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.stamp
	$(OPENROAD) flow/route.tcl > $(FLOW_DIR)/6_route.log 2>&1 || (tail -20 $(FLOW_DIR)/6_route.log; false)

$(FLOW_DIR)/6_eco_repair.odb: $(FLOW_DIR)/6_eco_repair.stamp
	STAGE=6_route $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/6_eco_repair.log 2>&1 || (tail -20 $(FLOW_DIR)/6_eco_repair.log; false)
	@grep -A20 '^Timing at' $(FLOW_DIR)/6_eco_repair.log

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco.stamp
	STAGE=6_eco $(OPENROAD) flow/eco_route.tcl > $(FLOW_DIR)/6_eco.log 2>&1 || (tail -20 $(FLOW_DIR)/6_eco.log; false)
	@grep -A20 '^Timing at' $(FLOW_DIR)/6_eco.log

$(FLOW_DIR)/6_eco_vt.odb: $(FLOW_DIR)/6_eco_vt.stamp
	EXTRACT_SOURCE=$(VT_SOURCE) $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/6_eco_vt.extract.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/6_eco_vt.extract.log; false)
	STAGE=6_eco_vt $(OPENROAD) flow/eco_vt.tcl > $(FLOW_DIR)/6_eco_vt.log 2>&1 || (tail -20 $(FLOW_DIR)/6_eco_vt.log; false)
	@grep '^eco_vt: \(before\|after\|[0-9]* cells\)' $(FLOW_DIR)/6_eco_vt.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(OPENROAD) flow/final.tcl > $(FLOW_DIR)/6_final.log 2>&1 || (tail -20 $(FLOW_DIR)/6_final.log; false)
	$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds > $(FLOW_DIR)/6_final.stream.log 2>&1

final-report: $(FLOW_DIR)/6_final.odb
	STAGE=6_final $(OPENROAD) flow/final_report.tcl > $(FLOW_DIR)/6_final.report.log 2>&1 || (tail -20 $(FLOW_DIR)/6_final.report.log; false)

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
groute:    $(FLOW_DIR)/5_groute.odb
route:     $(FLOW_DIR)/6_route.odb
final:     $(FLOW_DIR)/6_final.odb
eco:       $(FLOW_DIR)/6_eco.odb
eco-vt:    $(FLOW_DIR)/6_eco_vt.odb

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

image: $(FLOW_DIR)/3_place.odb
	$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.png

# Arrivals, slews and gate loads of the built tree at the slow corner and, for the sign-off slew
# limit, at the typical one; then the port-register spread by interface.
tree-report: $(FLOW_DIR)/4_1_tree.odb
	TREE_DATABASE=$(FLOW_DIR)/4_1_tree.odb $(OPENROAD) flow/tree_report.tcl > $(FLOW_DIR)/4_1_tree.report.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/4_1_tree.report.log; false)
	TREE_DATABASE=$(FLOW_DIR)/4_1_tree.odb CORNERS="typical TT" $(OPENROAD) flow/tree_report.tcl \
	    > $(FLOW_DIR)/4_1_tree.report_typical.log 2>&1 || (tail -20 $(FLOW_DIR)/4_1_tree.report_typical.log; false)
	SKEW_DATABASE=$(FLOW_DIR)/4_1_tree.odb $(OPENROAD) scripts/port_skew.tcl > $(FLOW_DIR)/4_1_tree.port_skew.log 2>&1; true
	@grep -hE '^(clock tree|core_clk|ahb_clk|clock network|clock gates|hold buffers|worst slack|tns)' \
	    $(FLOW_DIR)/4_1_tree.report.log $(FLOW_DIR)/4_1_tree.report_typical.log
	@tail -n 14 $(FLOW_DIR)/4_1_tree.port_skew.log

# Cells, flops and area of each unit for the base and the storage revision, from a synthesis that
# keeps the hierarchy.
UNIT_DIR     := build/unit_sizes
UNIT_LIBERTY := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(filter %_LVT_SS_nldm_211120.lib %_LVT_SS_nldm_220122.lib,$(LIBS))

unit-sizes: $(LIBS) storage-src
	@mkdir -p $(UNIT_DIR)/base $(UNIT_DIR)/storage
	UNIT_DIR=$(UNIT_DIR)/base yosys -q -l $(UNIT_DIR)/base/yosys.log -c flow/unit_sizes.tcl
	cd $(STORAGE_SRC) && UNIT_DIR=$(abspath $(UNIT_DIR))/storage LIB_DIR=$(abspath $(LIB_DIR)) \
	    RTL_FILES="$(STORAGE_RTL:$(S)%=%)" yosys -q -l $(abspath $(UNIT_DIR))/storage/yosys.log -c flow/unit_sizes.tcl
	$(PYTHON) scripts/unit_sizes.py $(UNIT_DIR)/base/units.json $(UNIT_DIR)/storage/units.json \
	    --liberty $(UNIT_LIBERTY) | tee $(UNIT_DIR)/units.txt

feedpoints: $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD) flow/feed_points.tcl

# IR_POWER names sign-off's power/instances.tsv. Without it the drop is a toggle-rate estimate.
IR_STAGE ?= 4_cts
IR_POWER ?=

ir: $(FLOW_DIR)/$(IR_STAGE).odb
	IR_STAGE=$(IR_STAGE) IR_POWER=$(IR_POWER) IR_FEED=$(SIGNOFF_TOML) $(OPENROAD) flow/ir.tcl \
	    > $(FLOW_DIR)/$(IR_STAGE).ir.log 2>&1 || (tail -20 $(FLOW_DIR)/$(IR_STAGE).ir.log; false)
	@grep -E '^(IR |Power file|No power file)' $(FLOW_DIR)/$(IR_STAGE).ir.log

# A constraint that names nothing only warns in OpenSTA, so its log is searched.
check-sdc: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) flow/check_sdc.tcl > $(FLOW_DIR)/check_sdc.log 2>&1 || (tail -20 $(FLOW_DIR)/check_sdc.log; false)
	@! grep -E 'STA-[0-9]+\] .* not found\.$$|STA-0471' $(FLOW_DIR)/check_sdc.log
	@echo "constraints of both modes match the netlist"

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/3_place.odb

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_TOML) -D variant=$(VARIANT) --early $(FLOW_DIR)/3_place.odb

# The floorplan check must catch every fault planted in a copy of the placed design.
PLANTED := "faces" "within a macro halo" "interface's side" "M7 blockage over group" "no M7 shape in any group" \
           "VDD M7 strap within"

ci-flow: check-sdc check-floorplan
	$(OPENROAD) tests/cases/check_floorplan_bad.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1
	! $(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/check_floorplan_bad.odb \
	    > $(FLOW_DIR)/check_floorplan_bad.rpt 2>&1
	@for fault in $(PLANTED); do \
	    grep -q "^FAIL .*$$fault" $(FLOW_DIR)/check_floorplan_bad.rpt || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "floorplan check caught every planted fault"

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	VARIANT=$(VARIANT) THREADS=$(THREADS) bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command judges the final database and the project's own scripts cover the rest. The base is
# judged first, and then the storage revision, which is placed while the base's later stages run.
# Every step runs even when an earlier one fails, and the target fails if any did. If the storage build stops, its steps fail on the missing files.
# A placed revision that fails its floorplan check (starting utilization above 48%) is not taken
# into the tree and routing here, because its routed figures could not sign it off and its route
# would hold the machine for hours; make storage-final still builds it.
signoff:
	$(MAKE) -j2 signoff-inputs
	@mkdir -p build/signoff
	-PART=base VARIANT=$(VARIANT) FLOW_DIR=$(FLOW_DIR) RECORD=$(RECORD) bash scripts/signoff.sh; \
	    echo $$? > build/signoff/base.status
	-$(MAKE) storage-check-floorplan && $(MAKE) storage-final
	PART=storage VARIANT=$(VARIANT) FLOW_DIR=$(FLOW_DIR) RECORD=$(RECORD) bash scripts/signoff.sh; \
	    status=$$?; test "$$(cat build/signoff/base.status)" = 0 && test $$status = 0

# The storage revision is synthesized and placed beside the base's later stages, once the base
# floorplan exists. A failure there must not stop the base, so it is ignored here and met again
# by the storage steps below.
.PHONY: signoff-inputs signoff-storage-place
signoff-inputs: $(FLOW_DIR)/6_final.odb views signoff-storage-place
signoff-storage-place: $(FLOW_DIR)/2_floorplan.odb
	-$(MAKE) storage-place

include flow/views.mk

# ----------------------------------------------------------------------------
# Storage revision
# ----------------------------------------------------------------------------

# The storage revision is an ECO of the frozen base. eco/storage.patch is applied to a copy of the
# sources, and the copy is built in build/storage from the base's floorplan. The base databases
# are plain inputs here, never prerequisites, so that no storage target can start a base stage.
STORAGE_SRC     := build/storage_src
STORAGE_DIR     := build/storage
STORAGE_OUT     := $(CURDIR)/$(STORAGE_DIR)
STORAGE_THREADS ?= 4
STORAGE_COPY    := rtl tb model models tests/cases design.json constraints flow scripts signoff
BASE_FLOORPLAN  := build/base/2_floorplan.odb
BASE_PLACED     := build/base/3_place.odb

STORAGE_RTL = $(addprefix $(STORAGE_SRC)/,$(shell $(PYTHON) -c \
                'import json; print(" ".join(json.load(open("$(STORAGE_SRC)/design.json"))["files"]))'))
S := $(STORAGE_SRC)/

.PHONY: storage-src storage-synth storage-floorplan storage-place storage-cts storage-groute storage-route \
        storage-eco storage-final storage-compare compare-placed-cases storage-check-floorplan storage-ci-flow

# Stage commands run in the copy, so that its scripts and constraints are the ones used.
define storage_stage
	cd $(STORAGE_SRC) && env FLOW_DIR=$(STORAGE_OUT) LIB_DIR=$(abspath $(LIB_DIR)) THREADS=$(STORAGE_THREADS) $(1) \
	    openroad -no_init -threads $(STORAGE_THREADS) -exit $(2) > $(STORAGE_OUT)/$(3).log 2>&1 \
	    || (tail -20 $(STORAGE_OUT)/$(3).log; false)
endef

define need_base
	@test -s $(1) || { echo "$(1) is missing: the base must be built that far first"; exit 1; }
endef

# Patched copy
$(STORAGE_SRC)/patch.stamp: FORCE
	$(call stamp,$@,eco/storage.patch eco/root_paths.py \
	    $(shell find $(STORAGE_COPY) -type f ! -name '*.pyc' | sort))

$(STORAGE_SRC)/design.json: $(STORAGE_SRC)/patch.stamp
	find $(STORAGE_SRC) -mindepth 1 -maxdepth 1 ! -name patch.stamp -exec rm -rf {} +
	mkdir -p $(STORAGE_SRC)/tests
	cp -r $(filter-out tests/cases,$(STORAGE_COPY)) $(STORAGE_SRC)/
	cp -r tests/cases $(STORAGE_SRC)/tests/
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(STORAGE_SRC) -i $(CURDIR)/eco/storage.patch
	$(PYTHON) eco/root_paths.py $(STORAGE_SRC) $(STORAGE_SRC)/design.root.json

# Stamps
$(STORAGE_DIR)/1_synth.stamp: $(STORAGE_SRC)/design.json FORCE
	$(call stamp,$@,$(STORAGE_SRC)/design.json $(STORAGE_RTL) $(S)flow/synth.tcl $(S)flow/reset_last.v $(S)flow/abc_delay.script)
$(STORAGE_DIR)/2_floorplan.stamp: $(STORAGE_DIR)/1_synth.v FORCE
	$(call need_base,$(BASE_FLOORPLAN))
	$(call stamp,$@,$(STORAGE_DIR)/1_synth.v $(BASE_FLOORPLAN) $(S)flow/floorplan_from_base.tcl \
	    $(S)flow/scan_swap.tcl $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/3_place.stamp: $(STORAGE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/2_floorplan.odb $(S)flow/place.tcl $(S)flow/scan_stitch.tcl $(S)flow/report.tcl \
	    $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/4_1_tree.stamp: $(STORAGE_DIR)/3_place.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/3_place.odb $(S)flow/cts.tcl $(S)flow/gate_split.tcl $(S)flow/scan_reorder.tcl \
	    $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/4_cts.stamp: $(STORAGE_DIR)/4_1_tree.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/4_1_tree.odb $(S)flow/cts_repair.tcl $(S)flow/report.tcl $(S)$(PLATFORM_TCL) \
	    $(S)$(FUNC_SDC))
$(STORAGE_DIR)/5_groute.stamp: $(STORAGE_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/4_cts.odb $(S)flow/groute.tcl $(S)flow/report.tcl $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/6_route.stamp: $(STORAGE_DIR)/5_groute.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/5_groute.odb $(S)flow/route.tcl $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/6_eco_repair.stamp: $(STORAGE_DIR)/6_route.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/6_route.odb $(S)flow/eco.tcl $(S)flow/report.tcl $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/6_eco.stamp: $(STORAGE_DIR)/6_eco_repair.odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/6_eco_repair.odb $(S)flow/eco_route.tcl $(S)flow/report.tcl $(S)$(PLATFORM_TCL) \
	    $(S)$(FUNC_SDC))
$(STORAGE_DIR)/6_eco_vt.stamp: $(STORAGE_DIR)/$(VT_SOURCE).odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/$(VT_SOURCE).odb $(S)flow/extract.tcl $(S)flow/eco_vt.tcl $(S)flow/report.tcl $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))
$(STORAGE_DIR)/6_final.stamp: $(STORAGE_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$@,$(STORAGE_DIR)/$(FINAL_SOURCE).odb $(S)flow/final.tcl $(S)flow/stream.py $(S)$(PLATFORM_TCL) $(S)$(FUNC_SDC))

# Stages
# The storage revision maps with yosys's default ABC script. The base's balancing script gave it
# 1.3% more area (15,083.9 against 14,892.5 um2), which took placement over the free area with
# its padding (GPL-0301 at 100.1%), and its update loop worse (-253.9 against -178.4 ps).
$(STORAGE_DIR)/1_synth.v: $(STORAGE_DIR)/1_synth.stamp $(LIBS)
	cd $(STORAGE_SRC) && env FLOW_DIR=$(STORAGE_OUT) LIB_DIR=$(abspath $(LIB_DIR)) ABC_SCRIPT=default \
	    RTL_FILES="$(patsubst $(S)%,%,$(STORAGE_RTL))" yosys -q -l $(STORAGE_OUT)/1_synth.log -c flow/synth.tcl
	@cat $(STORAGE_DIR)/1_synth.summary

# The base floorplan is taken whole: outline, rows, tracks, pins, macros, taps, blockages, grid and
# M7 group blockages. Nothing of it is drawn again.
$(STORAGE_DIR)/2_floorplan.odb: $(STORAGE_DIR)/2_floorplan.stamp $(LIBS)
	$(call storage_stage,BASE_FLOORPLAN=$(abspath $(BASE_FLOORPLAN)),flow/floorplan_from_base.tcl,2_floorplan)
	@grep '^floorplan from' $(STORAGE_DIR)/2_floorplan.log

$(STORAGE_DIR)/3_place.odb: $(STORAGE_DIR)/3_place.stamp
	$(call storage_stage,STAGE=3_place,flow/place.tcl,3_place)
	@grep -A20 '^Timing at' $(STORAGE_DIR)/3_place.log

$(STORAGE_DIR)/4_1_tree.odb: $(STORAGE_DIR)/4_1_tree.stamp
	$(call storage_stage,,flow/cts.tcl,4_1_tree)

$(STORAGE_DIR)/4_cts.odb: $(STORAGE_DIR)/4_cts.stamp
	$(call storage_stage,STAGE=4_cts,flow/cts_repair.tcl,4_cts)
	@grep -A20 '^Timing at' $(STORAGE_DIR)/4_cts.log

$(STORAGE_DIR)/5_groute.odb: $(STORAGE_DIR)/5_groute.stamp
	$(call storage_stage,STAGE=5_groute,flow/groute.tcl,5_groute)
	@grep -A20 '^Timing at' $(STORAGE_DIR)/5_groute.log

$(STORAGE_DIR)/6_route.odb: $(STORAGE_DIR)/6_route.stamp
	$(call storage_stage,,flow/route.tcl,6_route)

$(STORAGE_DIR)/6_eco_repair.odb: $(STORAGE_DIR)/6_eco_repair.stamp
	$(call storage_stage,STAGE=6_route,flow/eco.tcl,6_eco_repair)
	@grep -A20 '^Timing at' $(STORAGE_DIR)/6_eco_repair.log

$(STORAGE_DIR)/6_eco.odb: $(STORAGE_DIR)/6_eco.stamp
	$(call storage_stage,STAGE=6_eco,flow/eco_route.tcl,6_eco)
	@grep -A20 '^Timing at' $(STORAGE_DIR)/6_eco.log

$(STORAGE_DIR)/6_eco_vt.odb: $(STORAGE_DIR)/6_eco_vt.stamp
	$(call storage_stage,EXTRACT_SOURCE=$(VT_SOURCE),flow/extract.tcl,6_eco_vt.extract)
	$(call storage_stage,STAGE=6_eco_vt,flow/eco_vt.tcl,6_eco_vt)

$(STORAGE_DIR)/6_final.odb: $(STORAGE_DIR)/6_final.stamp
	$(call storage_stage,,flow/final.tcl,6_final)
	cd $(STORAGE_SRC) && $(PYTHON_EXE) flow/stream.py $(STORAGE_OUT)/6_final.def $(STORAGE_OUT)/6_final.gds \
	    > $(STORAGE_OUT)/6_final.stream.log 2>&1

storage-src:       $(STORAGE_SRC)/design.json
storage-synth:     $(STORAGE_DIR)/1_synth.v
storage-floorplan: $(STORAGE_DIR)/2_floorplan.odb
storage-place:     $(STORAGE_DIR)/3_place.odb
storage-cts:       $(STORAGE_DIR)/4_cts.odb
storage-groute:    $(STORAGE_DIR)/5_groute.odb
storage-route:     $(STORAGE_DIR)/6_route.odb
storage-eco:       $(STORAGE_DIR)/6_eco.odb
storage-final:     $(STORAGE_DIR)/6_final.odb

# Placed databases of base and revision against each other
storage-compare: $(STORAGE_DIR)/3_place.odb
	$(call need_base,$(BASE_PLACED))
	$(PYTHON) scripts/compare_placed.py $(BASE_PLACED) $(STORAGE_DIR)/3_place.odb > $(STORAGE_DIR)/compare_placed.rpt 2>&1 \
	    || (grep '^FAIL' $(STORAGE_DIR)/compare_placed.rpt; false)
	@grep -c '^PASS' $(STORAGE_DIR)/compare_placed.rpt | sed 's/$$/ comparisons agree/'

# The comparison must catch every fault planted in a copy of the base's placed database, and
# fail on a file that is no database.
COMPARE_PLANTED := "die area" "pin shapes and layers" "pin order on the east edge" \
                   "macro locations and orientations" "supply straps and vias" "no M7 shape in any group (revision)"

compare-placed-cases:
	$(call need_base,$(BASE_PLACED))
	@mkdir -p $(STORAGE_DIR)
	env BASE_PLACED=$(BASE_PLACED) BAD_DATABASE=$(STORAGE_DIR)/compare_placed_bad.odb \
	    openroad -no_init -threads 1 -exit tests/cases/compare_placed_bad.tcl > $(STORAGE_DIR)/compare_placed_bad.log 2>&1
	! $(PYTHON) scripts/compare_placed.py $(BASE_PLACED) $(STORAGE_DIR)/compare_placed_bad.odb \
	    > $(STORAGE_DIR)/compare_placed_bad.rpt 2>&1
	@for fault in $(COMPARE_PLANTED); do \
	    grep -qF "FAIL  $$fault" $(STORAGE_DIR)/compare_placed_bad.rpt || { echo "missed: $$fault"; exit 1; }; \
	done
	! $(PYTHON) scripts/compare_placed.py $(BASE_PLACED) tests/cases/compare_placed_bad.tcl \
	    > $(STORAGE_DIR)/compare_placed_none.rpt 2>&1
	@grep -q '^FAIL  revision database read' $(STORAGE_DIR)/compare_placed_none.rpt
	@echo "comparison caught every planted fault and refused a file that is no database"

storage-check-floorplan: $(STORAGE_DIR)/3_place.odb
	cd $(STORAGE_SRC) && openroad -no_init -python -exit scripts/check_floorplan.py $(STORAGE_OUT)/3_place.odb \
	    --revision storage

storage-ci-flow: storage-compare compare-placed-cases

