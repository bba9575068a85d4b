# ======================================================================
# Makefile    Build, test and sign-off targets of Pearlite-L0T
# ======================================================================

BUILD   ?= build/pearlite
THREADS ?= 8

export BUILD THREADS

.PHONY: all test

all: place

# Landing checks: function, flow through placement, early sign-off and
# the floorplan targets
test:
	scripts/ci_suite.sh

include flow/synth.mk
include flow/physical.mk

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Rebuilds everything from the RTL to the GDS, runs the machine's sign-off
# over every check and then the project's own checks on the final layout.
# The sign-off verdict decides; the own checks stand beside it.
SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?= --record

.PHONY: signoff final_checks

# The own checks run whatever the sign-off verdict, and the target fails
# if either fails.
signoff: $(BUILD)/6_final.gds
	status=0; \
	$(SIGNOFF) run signoff/pearlite.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final_checks || status=1; \
	exit $$status

final_checks: $(BUILD)/6_final.odb $(BUILD)/5_3_eco.odb
	$(MAKE) check_floorplan
	$(PYTHON_ODB) scripts/check_tm2_spacing.py $(BUILD)/6_final.odb
	$(MAKE) check_clocks CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF_DIR=$(abspath $(BUILD))/eco
	$(MAKE) check_scan_shift SCAN_DB=$(BUILD)/6_final.odb
	$(MAKE) check_sram_hold
	$(MAKE) check_reset_x
