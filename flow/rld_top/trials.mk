# global-route trials of the top's floorplan. Each trial runs the top's own stages from the floorplan to a global
# route that may end with overflow, in a folder of its own, against the partition's views, and reports its overflow
# by layer and region, the router's forecast of detailed routing by region, the density of the spine's rows, the
# strips' and gap's track budgets against their use, and setup at the slow corner. The spine is the distance between
# the partition columns, on their 0.192 um grid; a trial may also set the pitch of the edge pin rows or the placement
# density.
TRIALS = $(BUILD)/rld_top_trials
unexport SPINE_WIDTH EDGE_PIN_STRIDE PLACE_DENSITY

# one stage of a trial: $(call trial_stage,name,settings,stage,input,script,more inputs)
define trial_stage
$(TRIALS)/$(1)/$(3).odb: $(TRIALS)/$(1)/$(3).stamp
	$(2) $$(call layout,rld_top,$(4),$(5),$(TRIALS)/$(1)/$(3))
	grep -h '^STAGE\|^FORECAST' $(TRIALS)/$(1)/$(3).log || true
$(TRIALS)/$(1)/$(3).stamp: $(4) $(TOP_VIEWS) FORCE
	@$(stamp) $$@ $(4) $(5) $(6) $(TOP_ROUTE_FILES) $(TOP_VIEWS) $(addprefix --setting ,$(2))
endef

# a trial: $(call trial_rules,name,spine width,more settings)
define trial_rules
TRIAL_NAMES += $(1)
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),2_1_floorplan,$(T)/synth/netlist.v,flow/rld_top/floorplan.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),2_2_power,$(TRIALS)/$(1)/2_1_floorplan.odb,flow/rld_top/power.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),2_3_pins,$(TRIALS)/$(1)/2_2_power.odb,flow/rld_top/pins.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),2_4_scan,$(TRIALS)/$(1)/2_3_pins.odb,flow/scan_swap.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),3_1_global,$(TRIALS)/$(1)/2_4_scan.odb,flow/rld_top/place.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),3_2_stitch,$(TRIALS)/$(1)/3_1_global.odb,flow/scan_stitch.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),3_3_repair,$(TRIALS)/$(1)/3_2_stitch.odb,flow/repair.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),3_4_detail,$(TRIALS)/$(1)/3_3_repair.odb,flow/detail_place.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),4_1_cts,$(TRIALS)/$(1)/3_4_detail.odb,flow/rld_top/cts.tcl))
$$(eval $$(call trial_stage,$(1),SPINE_WIDTH=$(2) $(3),5_1_trial_route,$(TRIALS)/$(1)/4_1_cts.odb,flow/rld_top/trial_route.tcl,tools/route_forecast.tcl))

$(TRIALS)/$(1)/trial.txt: $(TRIALS)/$(1)/5_1_trial_route.odb scripts/route_trial.py
	scripts/route_trial.py --dir $(TRIALS)/$(1) --spine $(2) --lef $(KIT_LEFS) $(PARTITION_VIEWS)/rld_part.lef \
	  --tech-lef $(KIT_TECH_LEF) > $$@.tmp && mv $$@.tmp $$@
	cat $$@

# the congestion maps of the trial's ends, where the edge pins meet the spine
$(TRIALS)/$(1)/congestion_%.png: $(TRIALS)/$(1)/5_1_trial_route.odb scripts/congestion_map.py scripts/route_trial.py
	$(KLAYOUT_PYTHON) scripts/congestion_map.py --dir $(TRIALS)/$(1) --lef $(KIT_LEFS) $(PARTITION_VIEWS)/rld_part.lef \
	  --end $$* --depth 40 --width 1000 --output $$@
endef

# the spine widths of the plan (32.04 um is off the grid; 32.1 um is the nearest on it) and two narrower ones that
# find where the route overflows, with the edge pin rows of the flow
$(foreach width,40.164 32.1 28.068 24.036 20.004,$(eval $(call trial_rules,spine_$(width),$(width),)))

# the edge pin rows on every free track of both layers, against every second one
$(eval $(call trial_rules,spine_28.068_stride1,28.068,EDGE_PIN_STRIDE=1))

# the spine of the flow at the placement density of 1.1 and at a higher one than the flow's
$(foreach density,0.55 0.65,$(eval $(call trial_rules,spine_28.068_density$(density),28.068,PLACE_DENSITY=$(density))))

.PHONY: route-trials
route-trials: $(foreach name,$(TRIAL_NAMES),$(TRIALS)/$(name)/trial.txt)
