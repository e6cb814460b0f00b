# release 1.3: the interrupt mask in configuration bit 5, made in metal alone on release 1.2's routed top. The frozen
# sources stay as they are: make applies the patches to a copy of them, from which the ECO's synthesis, bench and
# sign-off read.
ECO = build/eco/irq_mask
ECO_DIR = eco/irq_mask
ECO_TREE = $(ECO)/tree
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/model.patch $(ECO_DIR)/bench.patch)
ECO_RTL = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL))

.PHONY: eco-tree eco-synth
eco-tree: $(ECO_TREE)/applied
$(ECO_TREE)/applied: $(ECO)/tree.stamp
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl model tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_TREE) -p1 < $$patch || exit 1; done
	touch $@
$(ECO)/tree.stamp: FORCE
	@$(stamp) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv model/*.py tb/*))
$(ECO_RTL): $(ECO_TREE)/applied ;

# the patched RTL resynthesized, with the partition a black box as in the frozen flow
eco-synth: $(ECO)/synth/netlist.v
$(eval $(call synthesis_rules,rld_top,$(ECO),$(ECO_RTL),rld_part))
include eco/irq_mask/bench.mk
include eco/irq_mask/checks.mk

# the patch's derivation: the cones of the changed registers in the patched RTL synthesized, with the 1.2 nets
# that match them on random states, and the patch list applied to the 1.2 netlist against the new netlist's next
# states. Neither is a proof; sign-off's equivalence check is.
ECO_DERIVE_ARGS = --old $(T)/6_final.v --new $(ECO)/synth/netlist.v --top rld_top \
  --lef $(KIT_LEFS) $(PARTITION_VIEWS)/rld_part.lef --liberty $(KIT_LIBS)
ECO_REGISTERS = --register 'u_status.config_value?[0-3]??5?$$*' --register 'u_status.irq_mask*' \
  --register 'u_status.irq$$*'
.PHONY: eco-derive test-eco-derive
eco-derive: $(ECO)/derive/cones.txt $(ECO)/derive/check.txt
$(ECO)/derive/cones.txt: $(T)/6_final.odb $(ECO)/synth/netlist.v scripts/eco_derive.py
	mkdir -p $(@D)
	scripts/eco_derive.py cut $(ECO_DERIVE_ARGS) $(ECO_REGISTERS) > $@.part
	mv $@.part $@
$(ECO)/derive/check.txt: $(T)/6_final.odb $(ECO)/synth/netlist.v scripts/eco_derive.py $(ECO_DIR)/patch_list.txt
	mkdir -p $(@D)
	scripts/eco_derive.py check $(ECO_DERIVE_ARGS) --register 'u_status.irq$$*' --patch $(ECO_DIR)/patch_list.txt > $@.part || \
	  { cat $@.part; false; }
	mv $@.part $@
	cat $@

# the comparison must fail on a patch list with the mask flop's two data inputs of stream 0 swapped
test-eco-derive: $(T)/6_final.odb $(ECO)/synth/netlist.v
	mkdir -p $(ECO)/derive
	sed 's|^tap _24261_/Y spare_8_oai22/A1$$|tap _24260_/Y spare_8_oai22/A1|; s|^tap _24260_/Y spare_8_oai22/B1$$|tap _24261_/Y spare_8_oai22/B1|' \
	  $(ECO_DIR)/patch_list.txt > $(ECO)/derive/swapped.txt
	! cmp -s $(ECO_DIR)/patch_list.txt $(ECO)/derive/swapped.txt
	if scripts/eco_derive.py check $(ECO_DERIVE_ARGS) --register 'u_status.irq$$*' --patch $(ECO)/derive/swapped.txt > $(ECO)/derive/swapped.log; \
	  then echo "the comparison passed a wrong patch"; false; else tail -2 $(ECO)/derive/swapped.log; fi
include eco/irq_mask/layout.mk
