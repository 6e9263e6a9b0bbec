# Unit testbenches of release 2.2-160 beside release 2.1-160

# Each bench compiles a unit of release 2.2-160 beside a renamed copy of
# release 2.1-160's, which is the reference, and compares every output in
# every cycle under random stimulus. The mapper's and the writer's benches run
# the units at 32 and at 16 lanes. The writer's bench holds release 2.1-160's
# banks behind both writers and drives the drain's reads in bank pairs, as the
# drain of release 2.2-160 reads them; the drain's bench checks that it does.
UNITS22_DIR ?= build/v2.2-160/units
UNITS22_NEW := build/v2.2-160/rtl
UNITS22_OLD := build/v2.1-160/rtl
UNIT22_SEEDS ?= 1 2 3
UNIT22_BENCHES := mapper drain writer

# Cycles per seed, chosen to keep each seed well under a minute
UNIT22_CYCLES_mapper ?= 1000000
UNIT22_CYCLES_drain ?= 1000000
UNIT22_CYCLES_writer ?= 100000

UNIT22_TOP_mapper := symbol_mapper_tb
UNIT22_TOP_drain := chip_drain_tb
UNIT22_TOP_writer := slot_writer_tb
UNIT22_REFERENCES_mapper := symbol_mapper
UNIT22_REFERENCES_drain := chip_drain
UNIT22_REFERENCES_writer := slot_writer slot_bank

# The unit under test of each bench
# Pointing one at another file runs the bench on it, which is how a bench is
# seen to fail on a bad unit.
UNIT22_DESIGN_mapper ?= $(UNITS22_NEW)/symbol_mapper.v
UNIT22_DESIGN_drain ?= $(UNITS22_NEW)/chip_drain.v
UNIT22_DESIGN_writer ?= $(UNITS22_NEW)/slot_writer.v
UNIT22_SOURCES_mapper = $(UNIT22_DESIGN_mapper)
UNIT22_SOURCES_drain = $(UNIT22_DESIGN_drain) $(UNITS22_NEW)/clock_gate.v
UNIT22_SOURCES_writer = $(UNIT22_DESIGN_writer) $(UNITS22_NEW)/slot_bank.v $(UNITS22_NEW)/clock_gate.v \
    $(UNITS22_NEW)/sram_256x64.v

.PHONY: units-2.2-160 $(UNIT22_BENCHES:%=unit22-%)

# Run every bench, also after one has failed
units-2.2-160:
	@status=0; \
	for unit in $(UNIT22_BENCHES); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit22-$$unit || status=1; done; \
	exit $$status

# Run one bench at every seed
# A seed passes only where the simulator exits 0 and the bench prints its
# PASS line, so a run that stops early or never starts fails.
$(UNIT22_BENCHES:%=unit22-%): unit22-%:
	@$(MAKE) --no-print-directory RELEASE=2.2-160 release-sources
	@mkdir -p $(UNITS22_DIR)/$*
	@for module in $(UNIT22_REFERENCES_$*); do \
	    sed "s/^module $$module \([(#]\)/module $${module}_reference \1/" $(UNITS22_OLD)/$$module.v > $(UNITS22_DIR)/$*/$${module}_reference.v; \
	    grep -q "^module $${module}_reference [(#]" $(UNITS22_DIR)/$*/$${module}_reference.v \
	        || { echo "unit22-$*: no module $$module in $(UNITS22_OLD)/$$module.v"; exit 1; }; \
	done
	@echo "unit22-$*: $(UNIT22_DESIGN_$*) beside $(UNIT22_REFERENCES_$*:%=$(UNITS22_OLD)/%.v), seeds $(UNIT22_SEEDS), $(UNIT22_CYCLES_$*) cycles each"
	@passed=0; failed=0; \
	for seed in $(UNIT22_SEEDS); do \
	    log=$(UNITS22_DIR)/$*/seed$$seed.log; \
	    echo "unit22-$*: seed $$seed, log in $$log"; \
	    start=$$(date +%s); \
	    { $(SIM_RUN) --top $(UNIT22_TOP_$*) --work $(UNITS22_DIR)/$*/seed$$seed --seed $$seed \
	        $(addprefix --library ,$(KIT_MODELS)) release22/checks/$(UNIT22_TOP_$*).sv $(UNIT22_SOURCES_$*) \
	        $(UNIT22_REFERENCES_$*:%=$(UNITS22_DIR)/$*/%_reference.v) +seed=$$seed +cycles=$(UNIT22_CYCLES_$*) 2>&1; \
	      echo "unit22-$*: simulator exit $$?"; } | tee $$log | grep --line-buffered '^unit22-$*:'; \
	    echo "unit22-$*: seed $$seed took $$(( $$(date +%s) - start )) s"; \
	    if grep -q '^unit22-$*: simulator exit 0$$' $$log && grep -q '^unit22-$*: PASS' $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "unit22-$*: FAIL at seed $$seed"; \
	    fi; \
	done; \
	echo "unit22-$*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
