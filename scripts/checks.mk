# the project's own checks of the targets that sign-off does not measure, on the final netlists of both levels, so
# that the shipped chains, clock trees, hold buffers and spares are the ones counted

OWN = build/checks
OWN_SIMULATOR = $(abspath $(SIMULATOR))
KIT_CELL_MODELS := $(shell printf '%s\n' 'source flow/kit.tcl' 'puts $$platform/verilog/stdcell' | tclsh)
MACRO_MODELS = $(sort $(wildcard macros/*.v))
PART_NETLIST = $(P)/6_final.v
TOP_NETLIST = $(T)/6_final.v
TOP_DEF = $(T)/6_final.def

.PHONY: own-checks check-floorplan-routed check-floorplan-top test-check-floorplan-routed check-ingress-bound check-lane-request check-scan-part check-scan-top check-reset-x \
  check-reset-x-netlists check-slvt test-own-checks

own-checks: check-ingress-bound check-lane-request check-scan-part check-scan-top check-reset-x \
  check-reset-x-netlists check-slvt check-floorplan-routed check-floorplan-top check-spares-part check-spares-top

# the routed partition's utilization, channels, pins, chains and layers
check-floorplan-routed: $(P)/6_final.odb
	scripts/check_floorplan.py $(P)/6_final.def flow/rld_part/setup.tcl $(KIT_LEFS) --routed

# the routed top's channels, edges and partitions, no top cell in the gap, and no top signal wire over a partition
check-floorplan-top: $(T)/6_final.odb
	scripts/check_top_floorplan.py $(T)/6_final.def --abstract $(PARTITION_VIEWS)/rld_part.lef \
	  --tech-lef $(KIT_TECH_LEF) --cell-lef $(KIT_LEFS) --routed

# ingress pin to bank write, counted through both levels in every placement
check-ingress-bound: $(P)/6_final.odb $(T)/6_final.odb
	scripts/check_ingress_bound.py $(TOP_NETLIST) $(PART_NETLIST) --def $(TOP_DEF) --lef $(KIT_LEFS)

# lane request register to bank address and enable in one cycle
check-lane-request: $(P)/6_final.odb
	scripts/check_lane_request.py $(PART_NETLIST) --lef $(KIT_LEFS)

# shift simulation through every chain, and the chains' lengths within one flop of each other
check-scan-part: $(P)/6_final.odb
	mkdir -p $(OWN)/scan_part
	scripts/cell_models.py --kit $(KIT_CELL_MODELS) --own $(MACRO_MODELS) --netlist $(PART_NETLIST) \
	  -o $(OWN)/scan_part/cells.v
	scripts/check_scan.py $(PART_NETLIST) --module rld_part --chains 8 --lef $(KIT_LEFS) \
	  --models $(OWN)/scan_part/cells.v $(MACRO_MODELS) --simulator $(OWN_SIMULATOR) --work $(OWN)/scan_part

# the top's own four chains, and the partitions' 32 through the top, which are balanced at the partition
check-scan-top: $(P)/6_final.odb $(T)/6_final.odb
	mkdir -p $(OWN)/scan_top
	scripts/cell_models.py --kit $(KIT_CELL_MODELS) --own $(MACRO_MODELS) --netlist $(TOP_NETLIST) $(PART_NETLIST) \
	  -o $(OWN)/scan_top/cells.v
	scripts/check_scan.py $(TOP_NETLIST) --module rld_top --block-netlist $(PART_NETLIST) --chains 36 \
	  --lef $(KIT_LEFS) --models $(OWN)/scan_top/cells.v $(MACRO_MODELS) --simulator $(OWN_SIMULATOR) \
	  --work $(OWN)/scan_top

# no control output unknown after the shortest reset, on the RTL and on the final netlists
check-reset-x:
	scripts/check_reset_x.py --level rld_top --source rtl/rld_top.sv --files $(RTL) $(MACRO_MODELS) \
	  --simulator $(OWN_SIMULATOR) --work $(OWN)/reset_rtl

check-reset-x-netlists: $(P)/6_final.odb $(T)/6_final.odb
	mkdir -p $(OWN)/reset_part $(OWN)/reset_top
	scripts/cell_models.py --kit $(KIT_CELL_MODELS) --own $(MACRO_MODELS) --netlist $(TOP_NETLIST) $(PART_NETLIST) \
	  -o $(OWN)/reset_top/cells.v
	scripts/check_reset_x.py --level rld_part --source $(PART_NETLIST) \
	  --files $(OWN)/reset_top/cells.v $(MACRO_MODELS) $(PART_NETLIST) --simulator $(OWN_SIMULATOR) \
	  --work $(OWN)/reset_part
	scripts/check_reset_x.py --level rld_top --source $(TOP_NETLIST) \
	  --files $(OWN)/reset_top/cells.v $(MACRO_MODELS) $(TOP_NETLIST) $(PART_NETLIST) --simulator $(OWN_SIMULATOR) \
	  --work $(OWN)/reset_top

# SLVT share of each level; each within the limit keeps the whole block within it
check-slvt: $(P)/6_final.odb $(T)/6_final.odb
	scripts/cell_mix.py $(PART_NETLIST)
	scripts/cell_mix.py $(TOP_NETLIST)

# every check above, and the hand-off's pin check, must fail on a netlist, layout or RTL broken for it
test-check-floorplan-routed: $(P)/6_final.odb
	scripts/test_check_floorplan.py $(P)/6_final.def flow/rld_part/setup.tcl $(OWN)/floorplan_routed_test $(KIT_LEFS) \
	  --routed

test-own-checks: $(P)/6_final.odb $(T)/6_final.odb $(P)/abstract/rld_part.lef test-check-floorplan-routed
	python3 tests/test_checks.py --part $(PART_NETLIST) --top $(TOP_NETLIST) --part-def $(P)/6_final.def \
	  --top-def $(TOP_DEF) --abstract $(P)/abstract/rld_part.lef --lef $(KIT_LEFS) --kit-models $(KIT_CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --rtl $(RTL) --simulator $(OWN_SIMULATOR) --work $(OWN)/test
