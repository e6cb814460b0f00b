# the ECO starts from a rebuilt 1.2 top, which must be the taped-out one: its final DEF and GDS against the digests
# that start-digests took from the build that repeated run 28's sign-off figures
START_DIGESTS = runs/top_1.2.sha256
START_FILES = $(T)/6_final.def $(T)/6_final.gds

.PHONY: start-digests test-check-start
start-digests: $(T)/6_final.odb $(T)/6_final.gds
	scripts/layout_digest.py $(START_FILES) --write $(START_DIGESTS) \
	  --comment "digests of release 1.2's routed top, the GDS without its header dates, written by make start-digests"

$(ECO)/start.txt: $(ECO)/start.stamp
	scripts/layout_digest.py $(START_FILES) --check $(START_DIGESTS) > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@
	cat $@
$(ECO)/start.stamp: $(T)/6_final.odb $(T)/6_final.gds FORCE
	@$(stamp) $@ $(START_FILES) $(START_DIGESTS) scripts/layout_digest.py

test-check-start: $(T)/6_final.odb $(T)/6_final.gds
	python3 tests/test_layout_digest.py --def $(T)/6_final.def --gds $(T)/6_final.gds --digests $(START_DIGESTS) \
	  --work $(ECO_CHECKS)/start_test

# own checks of the ECO's final top, with the partition of 1.2
ECO_LAYOUT ?= $(ECO)/layout
ECO_CHECKS ?= $(ECO)/checks
ECO_PATCH_LIST ?= $(ECO_DIR)/patch_list.txt
ECO_NETLIST = $(ECO_LAYOUT)/6_final.v
ECO_DEF = $(ECO_LAYOUT)/6_final.def
# the patch list names beside each taken flop the register that it stands for
ECO_MASK_REGISTER = u_status.irq_mask
ECO_MASK_FLOPS = $(shell awk -v 'register=$(ECO_MASK_REGISTER)[' \
  '$$1 == "take" && index($$3, register) == 1 { print $$2 }' $(ECO_PATCH_LIST))

.PHONY: eco-own-checks eco-check-scan eco-check-reset-rtl eco-check-reset-netlist eco-check-slvt \
  eco-check-floorplan-top eco-check-spares eco-check-ingress-bound test-eco-own-checks test-eco-check-reset
eco-own-checks: eco-check-scan eco-check-reset-rtl eco-check-reset-netlist eco-check-slvt eco-check-floorplan-top \
  eco-check-spares eco-check-ingress-bound eco-flat-timing

eco-check-scan: $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb
	mkdir -p $(ECO_CHECKS)/scan_top
	scripts/cell_models.py --kit $(KIT_CELL_MODELS) --own $(MACRO_MODELS) --netlist $(ECO_NETLIST) $(PART_NETLIST) \
	  -o $(ECO_CHECKS)/scan_top/cells.v
	scripts/check_scan.py $(ECO_NETLIST) --module rld_top --block-netlist $(PART_NETLIST) --chains 36 \
	  --lef $(KIT_LEFS) --models $(ECO_CHECKS)/scan_top/cells.v $(MACRO_MODELS) --simulator $(OWN_SIMULATOR) \
	  --work $(ECO_CHECKS)/scan_top

# the mask must be known after reset as well as the controls: its register in the RTL, and in the netlist the
# spare flops that the patch list takes for it. The flops that hold configuration bit 5 are left out, since the RTL
# resets no configuration value.
eco-check-reset-rtl: $(ECO_TREE)/applied
	scripts/check_reset_x.py --level rld_top --source $(ECO_TREE)/rtl/rld_top.sv --files $(ECO_RTL) $(MACRO_MODELS) \
	  --known $(ECO_MASK_REGISTER) --simulator $(OWN_SIMULATOR) --work $(ECO_CHECKS)/reset_rtl

eco-check-reset-netlist: $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb $(ECO_PATCH_LIST)
	test -n "$(ECO_MASK_FLOPS)" || { echo "$(ECO_PATCH_LIST) takes no spare flop for $(ECO_MASK_REGISTER)"; false; }
	mkdir -p $(ECO_CHECKS)/reset_top
	scripts/cell_models.py --kit $(KIT_CELL_MODELS) --own $(MACRO_MODELS) --netlist $(ECO_NETLIST) $(PART_NETLIST) \
	  -o $(ECO_CHECKS)/reset_top/cells.v
	scripts/check_reset_x.py --level rld_top --source $(ECO_NETLIST) \
	  --files $(ECO_CHECKS)/reset_top/cells.v $(MACRO_MODELS) $(ECO_NETLIST) $(PART_NETLIST) \
	  $(foreach flop,$(ECO_MASK_FLOPS),--known $(flop).QN) --simulator $(OWN_SIMULATOR) --work $(ECO_CHECKS)/reset_top

eco-check-slvt: $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb
	scripts/cell_mix.py $(PART_NETLIST)
	scripts/cell_mix.py $(ECO_NETLIST)

eco-check-floorplan-top: $(ECO_LAYOUT)/6_final.odb
	scripts/check_top_floorplan.py $(ECO_DEF) --abstract $(PARTITION_VIEWS)/rld_part.lef \
	  --tech-lef $(KIT_TECH_LEF) --cell-lef $(KIT_LEFS) --routed

eco-check-spares: $(ECO_LAYOUT)/6_final.odb $(ECO_PATCH_LIST)
	scripts/check_spares.py $(ECO_DEF) --setup flow/rld_top/setup.tcl \
	  --lef $(KIT_LEFS) $(PARTITION_VIEWS)/rld_part.lef --routed --patch-list $(ECO_PATCH_LIST)

eco-check-ingress-bound: $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb
	scripts/check_ingress_bound.py $(ECO_NETLIST) $(PART_NETLIST) --def $(ECO_DEF) --lef $(KIT_LEFS)

# the reused checks must fail on copies of the ECO's netlist and layout broken for each of them, as on 1.2's, and the
# reset check on the RTL without the mask's reset and on a netlist with a taken flop's data input floating
test-eco-own-checks: $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb $(P)/abstract/rld_part.lef test-eco-check-reset
	python3 tests/test_checks.py --part $(PART_NETLIST) --top $(ECO_NETLIST) --part-def $(P)/6_final.def \
	  --top-def $(ECO_DEF) --abstract $(P)/abstract/rld_part.lef --lef $(KIT_LEFS) --kit-models $(KIT_CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --rtl $(RTL) --simulator $(OWN_SIMULATOR) --work $(ECO_CHECKS)/own_test

test-eco-check-reset: $(ECO_TREE)/applied $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb $(ECO_PATCH_LIST)
	python3 tests/test_reset_known.py --rtl $(ECO_RTL) --register $(ECO_MASK_REGISTER) --top $(ECO_NETLIST) \
	  --part $(PART_NETLIST) --flops $(ECO_MASK_FLOPS) --kit-models $(KIT_CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator $(OWN_SIMULATOR) --work $(ECO_CHECKS)/reset_test

# hand-off of release 1.3: the ECO top's views beside the partition's views of 1.2, which are copied unchanged
ECO_HANDOFF ?= build/handoff_1.3
ECO_FLAT ?= $(ECO)/flat
ECO_HANDOFF_PART = $(patsubst $(H)/%,$(ECO_HANDOFF)/%,$(HANDOFF_PART))
ECO_HANDOFF_TOP = $(patsubst $(H)/%,$(ECO_HANDOFF)/%,$(HANDOFF_TOP))

.PHONY: eco-handoff eco-flat-timing eco-handoff-readback eco-check-partition-views eco-check-pins
eco-handoff: $(ECO_HANDOFF_PART) $(ECO_HANDOFF_TOP) eco-flat-timing eco-handoff-readback eco-check-partition-views \
  eco-check-pins
	cp $(ECO_FLAT)/budgets.csv $(ECO_FLAT)/port_table.csv $(ECO_HANDOFF)/rld_part/
	ls -l $(ECO_HANDOFF)/rld_part $(ECO_HANDOFF)/rld_top

$(ECO_HANDOFF)/rld_part/%: $(H)/rld_part/%
	mkdir -p $(@D)
	cp $< $@

eco-check-partition-views: $(ECO_HANDOFF_PART)
	cd $(ECO_HANDOFF)/rld_part && sha256sum --strict -c $(abspath $(PARTITION_DIGESTS))

# the top's pins stay those of release 1.1
eco-check-pins: $(P)/6_final.odb $(ECO_LAYOUT)/6_final.odb $(P)/abstract/rld_part.lef
	scripts/pin_digests.py --part-def $(P)/6_final.def --top-def $(ECO_DEF) --abstract $(P)/abstract/rld_part.lef \
	  --check $(PIN_DIGESTS)

# the ECO's own GDS and netlist, then its wires and each mode's constraints as the timer reads them
$(ECO_HANDOFF)/rld_top/rld_top.gds: $(ECO_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/rld_top/rld_top.v: $(ECO_LAYOUT)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_NETLIST) $@
$(ECO_HANDOFF)/rld_top/rld_top.spef: $(ECO_HANDOFF)/rld_top/views.stamp
	SIGNOFF_MODE=func HANDOFF_SPEF=$@ \
	  $(call layout_script,rld_top,$(ECO_LAYOUT)/6_final.odb,flow/handoff.tcl,$@.log)
$(ECO_HANDOFF)/rld_top/rld_top_%.sdc: $(ECO_HANDOFF)/rld_top/views.stamp
	SIGNOFF_MODE=$* HANDOFF_SDC=$@ $(call layout_script,rld_top,$(ECO_LAYOUT)/6_final.odb,flow/handoff.tcl,$@.log)
$(ECO_HANDOFF)/rld_top/views.stamp: $(ECO_LAYOUT)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(stamp) $@ $(ECO_LAYOUT)/6_final.odb flow/handoff.tcl $(FLOW_FILES) flow/rld_top/setup.tcl \
	  constraints/rld_top.sdc $(TOP_VIEWS)

# flat timing with the ECO top, one mode and corner a session
ECO_FLAT_INPUTS = $(patsubst $(H)/%,$(ECO_HANDOFF)/%,$(FLAT_INPUTS))
$(ECO_FLAT)/%.txt: $(ECO_FLAT)/flat.stamp
	mkdir -p $(@D)
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(ECO_HANDOFF)/rld_top/rld_top_$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_PARTITION_NETLIST=$(ECO_HANDOFF)/rld_part/rld_part.v \
	  FLAT_PARTITION_SPEF=$(ECO_HANDOFF)/rld_part/rld_part.spef \
	  FLAT_TOP_NETLIST=$(ECO_HANDOFF)/rld_top/rld_top.v FLAT_TOP_SPEF=$(ECO_HANDOFF)/rld_top/rld_top.spef \
	  FLAT_REPORT=$@ FLAT_PORTS=$(ECO_FLAT)/$*.csv $(layout_command) flow/flat_timing.tcl > $(ECO_FLAT)/$*.log 2>&1 || \
	  { tail -20 $(ECO_FLAT)/$*.log; false; }
$(ECO_FLAT)/flat.stamp: $(ECO_FLAT_INPUTS) $(addprefix $(ECO_HANDOFF)/rld_top/rld_top_,$(addsuffix .sdc,$(MODES))) FORCE
	@mkdir -p $(@D)
	@$(stamp) $@ $(filter-out FORCE,$^) flow/flat_timing.tcl flow/kit.tcl flow/lib.tcl

eco-flat-timing: $(addprefix $(ECO_FLAT)/,$(addsuffix .txt,$(FLAT_SESSIONS))) \
  $(addprefix $(ECO_HANDOFF)/rld_part/rld_part_,$(addsuffix .sdc,$(MODES)))
	scripts/flat_check.py $(foreach mode,$(MODES),--sdc $(mode) $(ECO_HANDOFF)/rld_part/rld_part_$(mode).sdc) \
	  --flat $(addprefix $(ECO_FLAT)/,$(addsuffix .csv,$(FLAT_SESSIONS))) \
	  --reports $(addprefix $(ECO_FLAT)/,$(addsuffix .txt,$(FLAT_SESSIONS))) \
	  --table $(ECO_FLAT)/port_table.csv --budgets $(ECO_FLAT)/budgets.csv

# the top's views read back as their users read them: the abstract and each corner's timing view with the ECO
# top's netlist, wires and constraints, and the top's GDS with the partition's under its four instances
ECO_READBACK_SESSIONS = $(filter rld_top_%,$(READBACK_SESSIONS))
eco-handoff-readback: $(addprefix $(ECO_HANDOFF)/readback_,$(addsuffix .txt,$(ECO_READBACK_SESSIONS))) \
  $(ECO_HANDOFF)/readback_gds.txt
	cat $^
$(ECO_HANDOFF)/readback_%.txt: $(ECO_HANDOFF)/readback.stamp
	READBACK_VIEWS=$(ECO_HANDOFF) READBACK_LEVEL=rld_top SIGNOFF_MODE=func READBACK_CORNER=$(lastword $(subst _, ,$*)) \
	  READBACK_REPORT=$@ $(layout_command) flow/handoff_readback.tcl > $(ECO_HANDOFF)/readback_$*.log 2>&1 || \
	  { tail -20 $(ECO_HANDOFF)/readback_$*.log; false; }
$(ECO_HANDOFF)/readback.stamp: $(ECO_HANDOFF_PART) $(ECO_HANDOFF_TOP) FORCE
	@$(stamp) $@ $(ECO_HANDOFF_PART) $(ECO_HANDOFF_TOP) flow/handoff_readback.tcl flow/gds_readback.py flow/kit.tcl \
	  flow/lib.tcl
$(ECO_HANDOFF)/readback_gds.txt: $(ECO_HANDOFF)/readback.stamp
	$(KLAYOUT_PYTHON) flow/gds_readback.py --top $(ECO_HANDOFF)/rld_top/rld_top.gds \
	  --block $(ECO_HANDOFF)/rld_part/rld_part.gds > $@.log 2>&1 || { tail -5 $@.log; false; }
	mv $@.log $@
