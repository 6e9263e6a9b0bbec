# Unit testbenches of release 2.1-160 beside release 2.0-160

UNITS_DIR ?= build/v2.1-160/units
UNITS_NEW := build/v2.1-160/rtl
UNITS_OLD := build/v2.0-160/rtl
UNIT_SEEDS ?= 1 2 3
UNIT_CYCLES ?= 40000

# Each bench compiles the new units beside renamed copies of the old ones
# The bank's data gate follows the writer's flag, so its bench holds the
# writer in front of the banks, in both releases.
UNIT_MODULE_bank := slot_bank
UNIT_MODULE_drain := chip_drain
UNIT_REFERENCES_bank := slot_writer slot_bank
UNIT_REFERENCES_drain := chip_drain
UNIT_DESIGN_bank ?= $(UNITS_NEW)/slot_bank.v
UNIT_DESIGN_writer ?= $(UNITS_NEW)/slot_writer.v
UNIT_DESIGN_drain ?= $(UNITS_NEW)/chip_drain.v
UNIT_DESIGNS_bank = $(UNIT_DESIGN_writer) $(UNIT_DESIGN_bank)
UNIT_DESIGNS_drain = $(UNIT_DESIGN_drain)
UNIT_SOURCES_bank = $(UNIT_DESIGNS_bank) $(UNITS_NEW)/clock_gate.v $(UNITS_NEW)/sram_256x64.v
UNIT_SOURCES_drain = $(UNIT_DESIGNS_drain) $(UNITS_NEW)/clock_gate.v

# Fail the bank bench on reads that see another A_DIN
# The data gate holds A_DIN on reads, where the macro ignores it, so these
# reads are a known deviation from release 2.0-160. UNIT_STRICT=1 makes them
# failures, and unit-bank-strict runs so, outside units.
UNIT_STRICT ?= 0
UNIT_PLUSARGS_bank = $(if $(filter 1,$(UNIT_STRICT)),+strict)
UNIT_PLUSARGS_drain =

.PHONY: units unit-bank unit-drain unit-bank-strict

# Run both benches, the second also after the first has failed
units:
	@status=0; \
	for unit in bank drain; do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$unit || status=1; done; \
	exit $$status

# Run one bench at every seed
# SIM_RUN comes from the checks' include.
# A seed passes only where the simulator exits 0 and the bench prints its
# PASS line, so a run that stops early or never starts fails.
unit-bank unit-drain: unit-%:
	@$(MAKE) --no-print-directory RELEASE=2.1-160 release-sources
	@mkdir -p $(UNITS_DIR)/$*
	@for module in $(UNIT_REFERENCES_$*); do \
	    sed "s/^module $$module \([(#]\)/module $${module}_reference \1/" $(UNITS_OLD)/$$module.v > $(UNITS_DIR)/$*/$${module}_reference.v; \
	    grep -q "^module $${module}_reference [(#]" $(UNITS_DIR)/$*/$${module}_reference.v \
	        || { echo "unit-$*: no module $$module in $(UNITS_OLD)/$$module.v"; exit 1; }; \
	done
	@echo "unit-$*: $(UNIT_DESIGNS_$*) beside $(UNIT_REFERENCES_$*:%=$(UNITS_OLD)/%.v), seeds $(UNIT_SEEDS), $(UNIT_CYCLES) cycles each$(UNIT_PLUSARGS_$*:%=, %)"
	@passed=0; failed=0; \
	for seed in $(UNIT_SEEDS); do \
	    log=$(UNITS_DIR)/$*/seed$$seed.log; \
	    echo "unit-$*: seed $$seed, log in $$log"; \
	    { $(SIM_RUN) --top $(UNIT_MODULE_$*)_tb --work $(UNITS_DIR)/$*/seed$$seed --seed $$seed \
	        $(addprefix --library ,$(KIT_MODELS)) checks/$(UNIT_MODULE_$*)_tb.sv $(UNIT_SOURCES_$*) \
	        $(UNIT_REFERENCES_$*:%=$(UNITS_DIR)/$*/%_reference.v) +seed=$$seed +cycles=$(UNIT_CYCLES) \
	        $(UNIT_PLUSARGS_$*) 2>&1; \
	      echo "unit-$*: simulator exit $$?"; } | tee $$log | grep --line-buffered '^unit-$*:'; \
	    if grep -q '^unit-$*: simulator exit 0$$' $$log && grep -q '^unit-$*: PASS' $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "unit-$*: FAIL at seed $$seed"; \
	    fi; \
	done; \
	echo "unit-$*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the bank bench with reads held to release 2.0-160's A_DIN
# It fails on the release's RTL, so its logs go to a folder of their own.
unit-bank-strict:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-bank UNIT_STRICT=1 UNITS_DIR=$(UNITS_DIR)/strict
