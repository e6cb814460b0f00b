BUSY_GAPS = build/busy_gaps
BUSY_GAPS_PATCH = tests/busy_gaps/no_open_packet.patch
BUSY_GAPS_FILES = $(RTL) $(sort $(wildcard macros/*.v)) tb/rld_tb.sv
BUSY_GAPS_TREE = $(BUSY_GAPS)/no_open_packet/tree
BUSY_GAPS_SIMULATOR = timeout 900 $(abspath $(SIMULATOR))
BUSY_GAPS_ARGS = +test=busy_gaps +period_ns=$(shell python3 -c 'import json; print(json.load(open("designs/rld_top.json"))["clocks"][0]["period_ns"])')

# The top's testbench on the busy_gaps case, whose packets fail in their first run and arrive with their beats tens
# of cycles apart, must pass. A copy whose busy term leaves out the open data packets must fail, on stat_busy alone.
.PHONY: test-busy-gaps
test-busy-gaps:
	rm -rf $(BUSY_GAPS)
	mkdir -p $(BUSY_GAPS)/rtl/tests $(BUSY_GAPS)/no_open_packet/tests $(BUSY_GAPS_TREE)
	ln -s $(abspath tests/cases) $(BUSY_GAPS)/rtl/tests/cases
	ln -s $(abspath tests/cases) $(BUSY_GAPS)/no_open_packet/tests/cases

	@printf '%s\n' $(abspath $(BUSY_GAPS_FILES)) > $(BUSY_GAPS)/rtl/files.f
	cd $(BUSY_GAPS)/rtl && { $(BUSY_GAPS_SIMULATOR) rld_tb files.f $(BUSY_GAPS_ARGS) > sim.log 2>&1 || true; }
	test "$$(grep '^BENCH' $(BUSY_GAPS)/rtl/sim.log)" = "BENCH PASS" || \
	  { tail -20 $(BUSY_GAPS)/rtl/sim.log; false; }

	cp -r rtl $(BUSY_GAPS_TREE)/rtl
	patch -d $(BUSY_GAPS_TREE) -p1 --batch --forward --fuzz=0 < $(BUSY_GAPS_PATCH)
	@printf '%s\n' $(abspath $(patsubst rtl/%,$(BUSY_GAPS_TREE)/rtl/%,$(BUSY_GAPS_FILES))) > \
	  $(BUSY_GAPS)/no_open_packet/files.f
	cd $(BUSY_GAPS)/no_open_packet && { $(BUSY_GAPS_SIMULATOR) rld_tb files.f $(BUSY_GAPS_ARGS) > sim.log 2>&1 || true; }
	grep -q '^BENCH FAIL test=busy_gaps cycle [0-9]*: stream [0-3]: stat_busy 0 while output packet' \
	  $(BUSY_GAPS)/no_open_packet/sim.log && \
	  ! grep '^BENCH FAIL test=busy_gaps cycle' $(BUSY_GAPS)/no_open_packet/sim.log | grep -qv 'stat_busy 0 while output packet' && \
	  ! grep -q '^BENCH PASS' $(BUSY_GAPS)/no_open_packet/sim.log || \
	  { echo "the copy without open data packets in its busy term did not fail on stat_busy alone"; \
	    tail -20 $(BUSY_GAPS)/no_open_packet/sim.log; false; }

	@echo "busy_gaps on the RTL:"
	@grep '^case \|^BENCH' $(BUSY_GAPS)/rtl/sim.log
	@echo "busy_gaps on the copy without open data packets in the busy term:"
	@grep 'stat_busy\|^BENCH' $(BUSY_GAPS)/no_open_packet/sim.log
	@echo "test-busy-gaps PASS"
