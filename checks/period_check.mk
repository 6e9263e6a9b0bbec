# Clock periods of every release

# Each release is compared with its own design description, which also names
# its testbench, the functional constraints and reset bench of its sources,
# and the benches below.
PERIOD_RELEASES := 1.0 1.1 2.0 2.0-160 2.1-160 2.1.1-160 2.2-160 2.2.1-160
PERIOD_DESIGN_1.0 := design.json
PERIOD_DESIGN_1.1 := eco/design.json
PERIOD_DESIGN_2.0 := release2/design.json
PERIOD_DESIGN_2.0-160 := grade160/design.json
PERIOD_DESIGN_2.1-160 := release21/design.json
PERIOD_DESIGN_2.1.1-160 := release21/design.json
PERIOD_DESIGN_2.2-160 := release22/design.json
PERIOD_DESIGN_2.2.1-160 := release221/design.json
PERIOD_BENCHES_2.1-160 := checks/slot_bank_tb.sv checks/chip_drain_tb.sv
PERIOD_BENCHES_2.1.1-160 := checks/slot_bank_tb.sv checks/chip_drain_tb.sv
PERIOD_BENCHES_2.2-160 := $(sort $(wildcard release22/checks/*_tb.sv))
PERIOD_BENCHES_2.2.1-160 := $(PERIOD_BENCHES_2.2-160)

PERIOD_BENCHES = $(CHECKS_SRC)/reset_xcheck_tb.sv $(PERIOD_BENCHES_$(RELEASE))
PERIOD_SDC ?= $(CONSTRAINTS_DIR)/func.sdc

.PHONY: period-check period-check-release

# Check every release, also after one has failed
period-check:
	@passed=0; failed=0; \
	for release in $(PERIOD_RELEASES); do \
	    echo "period-check: release $$release"; \
	    if $(MAKE) --no-print-directory RELEASE=$$release period-check-release; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "period-check: FAIL release $$release"; \
	    fi; \
	done; \
	echo "period-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

period-check-release: release-sources
	python3 checks/period_check.py --design '$(PERIOD_DESIGN_$(RELEASE))' --sdc $(PERIOD_SDC) \
	    $(addprefix --bench ,$(PERIOD_BENCHES))
