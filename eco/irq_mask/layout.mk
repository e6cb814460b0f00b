# the ECO's layout on release 1.2's routed top: the patch list applied, the touched nets routed in a scratch session
# that holds every other wire, their wiring spliced into the patched DEF, then the last stage, its timing, the GDS
# and the pictures as the flow makes them. A trial can set its own list and folder (ECO_PATCH_LIST, ECO_LAYOUT).
ECO_LAYOUT ?= $(ECO)/layout
ECO_PATCH_LIST ?= $(ECO_DIR)/patch_list.txt
ECO_START = $(T)/6_final.odb
ECO_VIEW_FILES = flow/kit.tcl flow/rld_top/setup.tcl $(PARTITION_VIEWS)/rld_part.lef

.PHONY: eco-layout test-eco-apply
eco-layout: $(ECO_LAYOUT)/6_report.txt $(ECO_LAYOUT)/6_patch_paths.txt $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/routed.png $(ECO_LAYOUT)/patch.png

# the patch list on the start, once the start is shown to be the taped-out 1.2 top
$(ECO_LAYOUT)/1_patched.def: $(ECO_LAYOUT)/1_patched.stamp
	PATCH_LIST=$(ECO_PATCH_LIST) PATCH_OUTPUT=$(ECO_LAYOUT)/1_patched \
	  $(call layout_script,rld_top,$(ECO_START),$(ECO_DIR)/apply.tcl,$(ECO_LAYOUT)/1_patched.log)
	grep -h '^PATCH' $(ECO_LAYOUT)/1_patched.log
$(ECO_LAYOUT)/1_patched.stamp: $(ECO)/start.txt $(ECO_START) FORCE
	@$(stamp) $@ $(ECO_START) $(ECO_PATCH_LIST) $(ECO_DIR)/apply.tcl $(FLOW_FILES) flow/rld_top/setup.tcl \
	  constraints/rld_top.sdc $(TOP_VIEWS)

# the touched nets routed alone, every other wire held
$(ECO_LAYOUT)/2_route.def: $(ECO_LAYOUT)/2_route.stamp
	ECO_PATCHED_DEF=$(ECO_LAYOUT)/1_patched.def ECO_TOUCHED_NETS=$(ECO_LAYOUT)/1_patched.nets \
	  ECO_OUTPUT=$(ECO_LAYOUT)/2_route $(layout_command) $(ECO_DIR)/route.tcl > $(ECO_LAYOUT)/2_route.log 2>&1 || \
	  { tail -20 $(ECO_LAYOUT)/2_route.log; false; }
	grep -h '^ECO\|^routing violations' $(ECO_LAYOUT)/2_route.log
$(ECO_LAYOUT)/2_route.stamp: $(ECO_LAYOUT)/1_patched.def FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/1_patched.def $(ECO_LAYOUT)/1_patched.nets $(ECO_DIR)/route.tcl $(ECO_VIEW_FILES)

# the spliced DEF, and the database that the last stage starts from
$(ECO_LAYOUT)/3_spliced.odb: $(ECO_LAYOUT)/3_spliced.stamp
	$(ECO_DIR)/splice.py --patched $(ECO_LAYOUT)/1_patched.def --routed $(ECO_LAYOUT)/2_route.def \
	  --nets $(ECO_LAYOUT)/1_patched.nets --output $(ECO_LAYOUT)/3_spliced.def --patch-only $(ECO_LAYOUT)/3_patch_only.def
	ECO_SPLICED_DEF=$(ECO_LAYOUT)/3_spliced.def ECO_DONT_TOUCH=$(ECO_LAYOUT)/1_patched.dont_touch ECO_OUTPUT=$@ \
	  $(layout_command) $(ECO_DIR)/load.tcl > $(ECO_LAYOUT)/3_spliced.log 2>&1 || \
	  { tail -20 $(ECO_LAYOUT)/3_spliced.log; false; }
$(ECO_LAYOUT)/3_spliced.stamp: $(ECO_LAYOUT)/2_route.def FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/1_patched.def $(ECO_LAYOUT)/1_patched.nets $(ECO_LAYOUT)/1_patched.dont_touch \
	  $(ECO_LAYOUT)/2_route.def $(ECO_DIR)/splice.py $(ECO_DIR)/load.tcl $(ECO_VIEW_FILES)

# the last stage, with the flow's checks and outputs
$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.stamp
	$(call layout,rld_top,$(ECO_LAYOUT)/3_spliced.odb,$(ECO_DIR)/final.tcl,$(ECO_LAYOUT)/6_final)
	grep -h '^routing violations\|^antenna violations\|^wiring faults' $(ECO_LAYOUT)/6_final.log
$(ECO_LAYOUT)/6_final.stamp: $(ECO_LAYOUT)/3_spliced.odb FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/3_spliced.odb $(ECO_DIR)/final.tcl $(TOP_ROUTE_FILES) $(TOP_VIEWS)
$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v: $(ECO_LAYOUT)/6_final.odb ;

# timing on extracted wires at both corners, with the port registers' clock spread
$(ECO_LAYOUT)/6_report.txt: $(ECO_LAYOUT)/6_report.stamp
	REPORT_FILE=$@ \
	  $(call layout_script,rld_top,$(ECO_LAYOUT)/6_final.odb,flow/rld_top/final_report.tcl,$(ECO_LAYOUT)/6_report.log)
	head -3 $@
$(ECO_LAYOUT)/6_report.stamp: $(ECO_LAYOUT)/6_final.odb FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/6_final.odb flow/final_report.tcl flow/rld_top/final_report.tcl $(TOP_ROUTE_FILES) \
	  $(TOP_VIEWS)

# GDS: the top's own cells, then the routed partition under each of its four instances
$(ECO_LAYOUT)/6_top_cells.gds: $(ECO_LAYOUT)/6_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_LAYOUT)/6_final.def --top rld_top --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_LEFS) $(abspath $(PARTITION_VIEWS)/rld_part.lef) --gds $(KIT_GDS) --allow-empty rld_part \
	  --output $@ > $@.log 2>&1 || { tail -20 $@.log; false; }
	tail -1 $@.log
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_merge.stamp
	$(KLAYOUT_PYTHON) flow/merge_gds.py --top $(ECO_LAYOUT)/6_top_cells.gds --block $(PART_GDS) --cell rld_part \
	  --allow-empty 'fake.*' --output $@ > $@.log 2>&1 || { tail -20 $@.log; false; }
	tail -2 $@.log
$(ECO_LAYOUT)/6_gds.stamp: $(ECO_LAYOUT)/6_final.odb FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/6_final.def flow/gds.py $(KIT_LYT) $(KIT_TECH_LEF) $(KIT_LEFS) \
	  $(PARTITION_VIEWS)/rld_part.lef $(KIT_GDS)
$(ECO_LAYOUT)/6_merge.stamp: $(ECO_LAYOUT)/6_top_cells.gds $(PART_GDS) FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/6_top_cells.gds $(PART_GDS) flow/merge_gds.py

# pictures: the whole top as the flow draws it, and the patched region, drawn with the patch's wiring alone and cut
# to the cells that the patch connects
$(ECO_LAYOUT)/routed.png: $(ECO_LAYOUT)/routed.stamp
	IMAGE_VIEW=routed IMAGE_DEF=$(ECO_LAYOUT)/6_final.def IMAGE_LEFS=$(PARTITION_VIEWS)/rld_part.lef IMAGE_PNG=$@ \
	  IMAGE_WIDTH=300 $(picture) > $@.log 2>&1
$(ECO_LAYOUT)/routed.stamp: $(ECO_LAYOUT)/6_final.odb FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/6_final.def $(PARTITION_VIEWS)/rld_part.lef flow/image.tcl flow/kit.tcl
$(ECO_LAYOUT)/patch.png: $(ECO_LAYOUT)/patch.stamp
	IMAGE_VIEW=routed IMAGE_DEF=$(ECO_LAYOUT)/3_patch_only.def IMAGE_LEFS=$(PARTITION_VIEWS)/rld_part.lef \
	  IMAGE_PNG=$(ECO_LAYOUT)/patch_top.png IMAGE_WIDTH=3000 $(picture) > $@.log 2>&1
	$(KLAYOUT_PYTHON) $(ECO_DIR)/crop_image.py --image $(ECO_LAYOUT)/patch_top.png --def $(ECO_LAYOUT)/3_patch_only.def \
	  --region $(ECO_LAYOUT)/1_patched.region --output $@
$(ECO_LAYOUT)/patch.stamp: $(ECO_LAYOUT)/3_spliced.odb FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/3_patch_only.def $(ECO_LAYOUT)/1_patched.region $(PARTITION_VIEWS)/rld_part.lef \
	  flow/image.tcl flow/kit.tcl $(ECO_DIR)/crop_image.py

# the apply step must stop, with its own message, on a patch list with each kind of fault:
# $(call apply_case,name,message,patch list with \n between lines)
ECO_APPLY_TEST = $(ECO_LAYOUT)/apply_test
define apply_case
	printf '$(3)\n' > $(ECO_APPLY_TEST)/$(1).txt
	if PATCH_LIST=$(ECO_APPLY_TEST)/$(1).txt PATCH_OUTPUT=$(ECO_APPLY_TEST)/$(1) \
	  $(call layout_script,rld_top,$(ECO_START),$(ECO_DIR)/apply.tcl,$(ECO_APPLY_TEST)/$(1).log) > /dev/null; then \
	  echo "$(1): the apply step passed a wrong patch list"; false; fi
	grep -q '$(2)' $(ECO_APPLY_TEST)/$(1).log || { echo "$(1): no message '$(2)'"; tail -5 $(ECO_APPLY_TEST)/$(1).log; false; }
	echo "$(1): $$(grep -o 'patch line.*' $(ECO_APPLY_TEST)/$(1).log)"

endef
test-eco-apply: $(ECO)/start.txt $(ECO_START)
	rm -rf $(ECO_APPLY_TEST)
	mkdir -p $(ECO_APPLY_TEST)
	$(call apply_case,instance,no instance _22854x_,take spare_9_nand2\nnet eco_test spare_9_nand2/Y _22854x_/A)
	$(call apply_case,pin,has no pin Z,take spare_9_nand2\ntake spare_9_inv0\nnet eco_test spare_9_nand2/Z spare_9_inv0/A)
	$(call apply_case,tap_net,drives no net,take spare_9_nand2\ntake spare_9_inv0\ntap spare_9_nand2/Y spare_9_inv0/A)
	$(call apply_case,not_spare,is not a spare cell,take _22854_)
	$(call apply_case,not_taken,is used but not taken,take spare_9_nand2\nnet eco_test spare_9_nand2/Y spare_9_inv0/A)
	$(call apply_case,driver,is not an output,take spare_9_nand2\ntake spare_9_inv0\nnet eco_test spare_9_inv0/A spare_9_nand2/B)
	$(call apply_case,net_exists,exists already,take spare_9_nand2\ntake spare_9_inv0\nnet spare_9_low spare_9_nand2/Y spare_9_inv0/A)

# setup and hold at both corners into and out of each register that the patch takes or rewires
$(ECO_LAYOUT)/6_patch_paths.txt: $(ECO_LAYOUT)/6_patch_paths.stamp
	PATCH_LIST=$(ECO_PATCH_LIST) REPORT_FILE=$@ \
	  $(call layout_script,rld_top,$(ECO_LAYOUT)/6_final.odb,$(ECO_DIR)/patch_paths.tcl,$(ECO_LAYOUT)/6_patch_paths.log)
	tail -1 $@
$(ECO_LAYOUT)/6_patch_paths.stamp: $(ECO_LAYOUT)/6_final.odb FORCE
	@$(stamp) $@ $(ECO_LAYOUT)/6_final.odb $(ECO_PATCH_LIST) $(ECO_DIR)/patch_paths.tcl flow/corners.tcl \
	  $(TOP_ROUTE_FILES) $(TOP_VIEWS)
