include tools/tools.mk

BUILD ?= build/flow
RTL ?= rtl/rld_pkg.sv $(filter-out rtl/rld_pkg.sv,$(sort $(wildcard rtl/*.sv)))
P = $(BUILD)/rld_part
T = $(BUILD)/rld_top

# slow-corner Liberty and the LEF of the cells and memories, as the flow's kit file lists them
KIT_LIBS := $(shell printf '%s\n' 'source flow/kit.tcl' 'puts [concat [corner_libs SS] $$macro_libs]' | tclsh)
KIT_LEFS := $(shell printf '%s\n' 'source flow/kit.tcl' 'puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
export PARTITION_VIEWS = $(P)/abstract
FLOW_FILES = flow/kit.tcl flow/setup.tcl flow/stage.tcl flow/lib.tcl $(LAYOUT_HOOKS)

# the top is laid out around the partition's abstract and timed with its Liberty
STAGE_EXTRA_rld_top = $(P)/abstract/rld_part.lef $(P)/abstract/rld_part_SS.lib flow/rld_top/stage_bounds.tcl

.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: synth-part place-part synth-top place-top ci-flow equivalence-part check-floorplan test-check-floorplan \
  abstract-part test-ci-checks FORCE
FORCE:

# a stage reruns when the digest of its inputs changes, not their dates
stamp = scripts/stamp.py

# synthesis of one level: $(call synthesis_rules,block,folder,sources,black boxes)
define synthesis_rules
$(2)/synth/netlist.v: $(2)/synth.stamp
	mkdir -p $(2)
	$$(call synthesize,$(1),$(2)/synth,constraints/$(1).sdc,$(3),$(4))
	scripts/cell_mix.py $$@ | tee $(2)/synth/cell_mix.txt
$(2)/synth.stamp: $(3) FORCE
	@$(stamp) $$@ $(3) constraints/$(1).sdc tools/synth.tcl flow/kit.tcl --setting "boxes=$(4)"
endef

# one layout stage: $(call stage_rules,block,stage,input,script,more inputs)
define stage_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call layout,$(1),$(3),$(4),$(BUILD)/$(1)/$(2))
$(BUILD)/$(1)/$(2).stamp: $(3) $(STAGE_EXTRA_$(1)) FORCE
	@$(stamp) $$@ $(3) $(4) $(5) $(FLOW_FILES) flow/$(1)/setup.tcl constraints/$(1).sdc $(STAGE_EXTRA_$(1))
endef

# timing report and picture of a placed level: $(call report_rules,block,folder,extra LEF)
define report_rules
$(2)/3_5_report.txt: $(2)/3_5_report.stamp
	REPORT_FILE=$$@ $$(call layout_script,$(1),$(2)/3_4_detail.odb,flow/report.tcl,$(2)/3_5_report.log)
	head -5 $$@
$(2)/3_5_report.stamp: $(2)/3_4_detail.odb FORCE
	@$(stamp) $$@ $(2)/3_4_detail.odb flow/report.tcl $(FLOW_FILES) flow/$(1)/setup.tcl constraints/$(1).sdc $(3)
$(2)/placed.png: $(2)/placed.stamp
	IMAGE_DEF=$(2)/3_4_detail.def IMAGE_LEFS="$(3)" IMAGE_PNG=$$@ IMAGE_WIDTH=400 $$(picture) > $$@.log 2>&1
$(2)/placed.stamp: $(2)/3_4_detail.odb FORCE
	@$(stamp) $$@ $(2)/3_4_detail.def flow/image.tcl flow/kit.tcl $(3)
endef

# partition
$(eval $(call synthesis_rules,rld_part,$(P),$(RTL),))
$(eval $(call stage_rules,rld_part,2_1_floorplan,$(P)/synth/netlist.v,flow/rld_part/floorplan.tcl))
$(eval $(call stage_rules,rld_part,2_2_power,$(P)/2_1_floorplan.odb,flow/rld_part/power.tcl))
$(eval $(call stage_rules,rld_part,2_3_pins,$(P)/2_2_power.odb,flow/rld_part/pins.tcl))
$(eval $(call stage_rules,rld_part,2_4_scan,$(P)/2_3_pins.odb,flow/scan_swap.tcl))
$(eval $(call stage_rules,rld_part,3_1_global,$(P)/2_4_scan.odb,flow/rld_part/place.tcl))
$(eval $(call stage_rules,rld_part,3_2_stitch,$(P)/3_1_global.odb,flow/scan_stitch.tcl,flow/spares.tcl \
  flow/rld_part/spares.tcl))
$(eval $(call stage_rules,rld_part,3_3_repair,$(P)/3_2_stitch.odb,flow/repair.tcl))
$(eval $(call stage_rules,rld_part,3_4_detail,$(P)/3_3_repair.odb,flow/detail_place.tcl))

synth-part: $(P)/synth/netlist.v
place-part: $(P)/3_5_report.txt $(P)/placed.png

$(eval $(call report_rules,rld_part,$(P)))

# the continuous-integration flow: synthesis and layout of the partition through global placement and the scan
# chains, and the checks that hold the layout to its constraints, macros and supplies
ci-flow: $(P)/3_2_checks.txt
$(P)/3_2_checks.txt: $(P)/3_2_checks.stamp
	CHECK_FILE=$@ $(call layout_script,rld_part,$(P)/3_2_stitch.odb,flow/checks.tcl,$(P)/3_2_checks.log) || \
	  { cat $@; false; }
	cat $@
$(P)/3_2_checks.stamp: $(P)/3_2_stitch.odb FORCE
	@$(stamp) $@ $(P)/3_2_stitch.odb flow/checks.tcl $(FLOW_FILES) flow/rld_part/setup.tcl constraints/rld_part.sdc

equivalence-part: $(P)/3_2_stitch.odb
	$(call equivalence,rld_part,$(P)/equivalence,$(RTL),$(P)/3_2_stitch.v,$(P)/synth)

check-floorplan: $(P)/3_4_detail.odb
	scripts/check_floorplan.py $(P)/3_4_detail.def flow/rld_part/setup.tcl $(KIT_LEFS)

# the check must fail on a floorplan that breaks each of its rules
test-check-floorplan: $(P)/3_4_detail.odb
	scripts/test_check_floorplan.py $(P)/3_4_detail.def flow/rld_part/setup.tcl $(P)/check_floorplan_test $(KIT_LEFS)

# views of the routed partition for the top: abstract LEF, and Liberty written one corner to a session, without
# port drivers
abstract-part: $(P)/abstract/rld_part.lef $(P)/abstract/rld_part_SS.lib $(P)/abstract/rld_part_FF.lib \
  $(P)/abstract/rld_part_TT.lib
$(P)/abstract/rld_part.lef: $(P)/abstract.stamp
	mkdir -p $(@D)
	ABSTRACT_LEF=$@ $(call layout_script,rld_part,$(P)/6_final.odb,flow/abstract.tcl,$@.log)
$(P)/abstract/rld_part_%.lib: $(P)/abstract.stamp
	mkdir -p $(@D)
	FLOW_CORNER=$* SDC_NO_DRIVERS=1 ABSTRACT_LIB=$@ \
	  $(call layout_script,rld_part,$(P)/6_final.odb,flow/abstract.tcl,$@.log)
$(P)/abstract.stamp: $(P)/6_final.odb FORCE
	@$(stamp) $@ $(P)/6_final.odb flow/abstract.tcl $(FLOW_FILES) flow/rld_part/setup.tcl constraints/rld_part.sdc

$(eval $(call synthesis_rules,rld_top,$(T),$(RTL),rld_part))
$(eval $(call stage_rules,rld_top,2_1_floorplan,$(T)/synth/netlist.v,flow/rld_top/floorplan.tcl))
$(eval $(call stage_rules,rld_top,2_2_power,$(T)/2_1_floorplan.odb,flow/rld_top/power.tcl))
$(eval $(call stage_rules,rld_top,2_3_pins,$(T)/2_2_power.odb,flow/rld_top/pins.tcl))
$(eval $(call stage_rules,rld_top,2_4_scan,$(T)/2_3_pins.odb,flow/scan_swap.tcl))
$(eval $(call stage_rules,rld_top,3_1_global,$(T)/2_4_scan.odb,flow/rld_top/place.tcl))
$(eval $(call stage_rules,rld_top,3_2_stitch,$(T)/3_1_global.odb,flow/scan_stitch.tcl,flow/spares.tcl \
  flow/rld_top/spares.tcl))
$(eval $(call stage_rules,rld_top,3_3_repair,$(T)/3_2_stitch.odb,flow/repair.tcl))
$(eval $(call stage_rules,rld_top,3_4_detail,$(T)/3_3_repair.odb,flow/detail_place.tcl))

synth-top: $(T)/synth/netlist.v
place-top: $(T)/3_5_report.txt $(T)/placed.png

$(eval $(call report_rules,rld_top,$(T),$(P)/abstract/rld_part.lef))

# the checks of the continuous-integration flow must fail on a layout broken for each of them
test-ci-checks: $(P)/3_2_stitch.odb
	LAYOUT="$(layout_command)" scripts/test_ci_checks.sh $(P)/3_2_stitch.odb $(P)/ci_checks_test

# continuous integration: the model's tests, the function checks of both levels, the partition's flow through
# global placement with its checks, equivalence of that netlist with the RTL, and the early constraint checks
SIGNOFF = signoff run -j 8
CHECKS = build/signoff
# The function checks need only the sources and run beside the flow, three jobs at a time: the flow's four threads,
# the sign-off command's eight and a short job fit the machine's cores.
CI_JOBS = 3
CI_STEPS = ci-model ci-function ci-flow test-ci-checks equivalence-part check-floorplan test-check-floorplan ci-early \
  check-spares-stitch test-check-spares test-skim-chain test-busy-gaps
.PHONY: ci ci-model ci-function ci-early
ci:
	$(MAKE) --jobs=$(CI_JOBS) --output-sync=target $(CI_STEPS)

ci-model:
	python3 tests/test_model.py
	python3 tests/test_flat_checks.py
	python3 tests/test_top_floorplan.py
	python3 tests/test_irq_mask_model.py

ci-function:
	$(SIGNOFF) signoff/rld_part.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/rld_part.function
	$(SIGNOFF) signoff/rld_top.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/rld_top.function

# the partition is judged on the layout that it placed, the top on its synthesized netlist with the placed
# partition's views, so that paths into the partitions are judged too
ci-early: $(P)/3_2_stitch.odb $(T)/synth/netlist.v abstract-part
	$(SIGNOFF) signoff/rld_part.toml --early $(P)/3_2_stitch.def --out $(CHECKS)/rld_part.early
	$(SIGNOFF) signoff/rld_top.toml --early $(T)/synth/netlist.v --out $(CHECKS)/rld_top.early

# clock tree, routing, ECO, fill and the GDS of the partition, each stage timed at the slow and fast corners
# together: $(call routed_stage_rules,block,stage,input,script,more inputs)
define routed_stage_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call layout,$(1),$(3),$(4),$(BUILD)/$(1)/$(2))
	grep -h '^STAGE\|^ECO' $(BUILD)/$(1)/$(2).log || true
$(BUILD)/$(1)/$(2).stamp: $(3) $(STAGE_EXTRA_$(1)) FORCE
	@$(stamp) $$@ $(3) $(4) $(5) $(FLOW_FILES) flow/corners.tcl flow/$(1)/setup.tcl constraints/$(1).sdc \
	  $(STAGE_EXTRA_$(1))
endef

# the ECO stage repairs on the routed database what routing left, and routes and extracts again; a build that leaves
# nothing to repair passes the database on unchanged
$(eval $(call routed_stage_rules,rld_part,4_1_cts,$(P)/3_4_detail.odb,flow/rld_part/cts.tcl,flow/scan_restitch.tcl))
$(eval $(call routed_stage_rules,rld_part,5_1_global_route,$(P)/4_1_cts.odb,flow/global_route.tcl))
$(eval $(call routed_stage_rules,rld_part,5_2_route,$(P)/5_1_global_route.odb,flow/detail_route.tcl))
$(eval $(call routed_stage_rules,rld_part,5_3_eco,$(P)/5_2_route.odb,flow/rld_part/eco.tcl,flow/eco.tcl))
$(eval $(call routed_stage_rules,rld_part,6_final,$(P)/5_3_eco.odb,flow/final.tcl))

.PHONY: route-part
route-part: $(P)/6_report.txt $(P)/6_final.gds $(P)/routed.png

# picture of the routed partition
$(P)/routed.png: $(P)/routed.stamp
	IMAGE_VIEW=routed IMAGE_DEF=$(P)/6_final.def IMAGE_LEFS= IMAGE_PNG=$@ IMAGE_WIDTH=300 $(picture) > $@.log 2>&1
$(P)/routed.stamp: $(P)/6_final.odb FORCE
	@$(stamp) $@ $(P)/6_final.def flow/image.tcl flow/kit.tcl

# timing of the final layout on extracted parasitics, both corners
$(P)/6_report.txt: $(P)/6_report.stamp
	REPORT_FILE=$@ $(call layout_script,rld_part,$(P)/6_final.odb,flow/final_report.tcl,$(P)/6_report.log)
	head -3 $@
$(P)/6_report.stamp: $(P)/6_final.odb FORCE
	@$(stamp) $@ $(P)/6_final.odb flow/final_report.tcl flow/corners.tcl $(FLOW_FILES) flow/rld_part/setup.tcl \
	  constraints/rld_part.sdc

# GDS: the routed DEF with the kit's cell layouts; the memories have no layout of their own and stay empty
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_TECH_LEF := $(shell printf '%s\n' 'source flow/kit.tcl' 'puts $$tech_lef' | tclsh)
KIT_GDS := $(shell printf '%s\n' 'source flow/kit.tcl' \
  'puts [lmap flavor $$flavors { string cat $$platform/gds/asap7sc7p5t_28_ $$flavor _220121a.gds }]' | tclsh)
KIT_LYT := $(shell printf '%s\n' 'source flow/kit.tcl' 'puts $$platform/KLayout/asap7.lyt' | tclsh)
$(P)/6_final.gds: $(P)/6_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(P)/6_final.def --top rld_part --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fake.*' --output $@ > $@.log 2>&1 || \
	  { tail -20 $@.log; false; }
	tail -1 $@.log
$(P)/6_gds.stamp: $(P)/6_final.odb FORCE
	@$(stamp) $@ $(P)/6_final.def flow/gds.py $(KIT_LYT) $(KIT_TECH_LEF) $(KIT_LEFS) $(KIT_GDS)

include scripts/checks.mk
include scripts/spares.mk
include flow/rld_top/stages.mk
include flow/rld_top/trials.mk
include flow/handoff.mk
include tests/skim_chain/skim_chain.mk
include tests/busy_gaps/busy_gaps.mk

# the whole sign-off from the sources: both levels to GDS with the project's own checks and hand-off views with flat
# timing, the sign-off command on each level, and the sum of both levels' IR drop. The partition is signed off first,
# since the top's levels check reads its verdict. `make release` runs the same under the release bars.
SIGNOFF_BARS =
.PHONY: signoff release
signoff: route-part abstract-part route-top
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	signoff run -j 8 $(SIGNOFF_BARS) signoff/rld_part.toml || status=1; \
	signoff run -j 8 $(SIGNOFF_BARS) signoff/rld_top.toml || status=1; \
	scripts/ir_sum.py build/signoff/rld_part/report.json build/signoff/rld_top/report.json || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_BARS=--release
