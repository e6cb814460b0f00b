# the configuration run of the patched testbench in the simulator, on the 1.2 RTL and on the patched RTL. The run
# reads its cases from tests/, so each work folder links it.
ECO_BENCH = $(ECO)/bench
ECO_BENCH_MODELS = $(sort $(wildcard macros/*.v))
ECO_MASK_CASES = $(wildcard tests/cases/irq_mask/*.len.hex)

# $(call eco_bench_run,work folder,RTL files)
define eco_bench_run
rm -rf $(1)
mkdir -p $(1)
ln -s $(abspath tests) $(1)/tests
printf '%s\n' $(abspath $(2) $(ECO_BENCH_MODELS) $(ECO_TREE)/tb/rld_tb.sv) > $(1)/files.f
cd $(1) && $(abspath $(SIMULATOR)) rld_tb files.f +test=config > config.log 2>&1 || true
endef

.PHONY: eco-tests-on-1.2 eco-tests-on-1.3 eco-cases eco-test-model

# passes only if the 1.2 configuration case passes and every mask case fails
eco-tests-on-1.2: $(ECO_TREE)/applied
	$(call eco_bench_run,$(ECO_BENCH)/rtl_1.2,$(RTL))
	@log=$(ECO_BENCH)/rtl_1.2/config.log; \
	grep 'BENCH FAIL' $$log; \
	grep '^case [a-z_/]*: [0-9]* failures$$' $$log; \
	failed=$$(grep -c '^case irq_mask/[a-z_]*: [1-9][0-9]* failures$$' $$log); \
	if grep -q '^BENCH PASS$$' $$log || ! grep -q '^case config: 0 failures$$' $$log || \
	  [ $$failed -ne $(words $(ECO_MASK_CASES)) ]; then \
	  echo "eco-tests-on-1.2: $$failed of $(words $(ECO_MASK_CASES)) mask cases fail on the 1.2 RTL, see $$log"; \
	  exit 1; \
	fi; \
	echo "eco-tests-on-1.2: the 1.2 RTL fails all $$failed mask cases and passes the 1.2 configuration case"

eco-tests-on-1.3: $(ECO_TREE)/applied
	$(call eco_bench_run,$(ECO_BENCH)/rtl_1.3,$(ECO_RTL))
	@log=$(ECO_BENCH)/rtl_1.3/config.log; \
	grep '^case [a-z_/]*: [0-9]* failures$$\|BENCH' $$log; \
	grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log

# the mask's cases come from the patched generator and are committed with it
eco-cases: $(ECO_TREE)/applied
	python3 $(ECO_TREE)/model/gen_cases.py --cases tests/cases irq_mask

eco-test-model: $(ECO_TREE)/applied
	python3 tests/test_irq_mask_model.py
