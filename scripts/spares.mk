# spare cells of both levels: groups and their mix, tied inputs, open outputs, scan and clock connections of the
# spare flops, and the reach of every register to a group

.PHONY: check-spares-part check-spares-top check-spares-stitch test-check-spares

check-spares-part: $(P)/6_final.odb
	scripts/check_spares.py $(P)/6_final.def --setup flow/rld_part/setup.tcl --lef $(KIT_LEFS) --routed

# the abstract gives the directions of the partitions' pins
check-spares-top: $(T)/6_final.odb
	scripts/check_spares.py $(T)/6_final.def --setup flow/rld_top/setup.tcl \
	  --lef $(KIT_LEFS) $(PARTITION_VIEWS)/rld_part.lef --routed

check-spares-stitch: $(P)/3_2_stitch.odb
	scripts/check_spares.py $(P)/3_2_stitch.def --setup flow/rld_part/setup.tcl --lef $(KIT_LEFS)

# the check must fail on a stitched partition broken for each of its rules
test-check-spares: $(P)/3_2_stitch.odb
	python3 tests/test_spares.py --def $(P)/3_2_stitch.def --setup flow/rld_part/setup.tcl --lef $(KIT_LEFS) \
	  --work $(P)/check_spares_test
