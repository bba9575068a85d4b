# ======================================================================
# Makefile    Build, test and sign-off targets of Pearlite-L0T
# ======================================================================

BUILD   ?= build/pearlite
THREADS ?= 8

export BUILD THREADS

.PHONY: all test

all: place

# Landing checks: function, flow through placement, early sign-off, the
# floorplan targets and the signal layers
test:
	scripts/ci_suite.sh

# ----------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------

# Each stage depends on its key file, which holds the checksums of the
# stage's inputs: scripts, constraints, RTL, the upstream outputs and the
# tool file with the versions and kit views. A key is written again only
# when its content changes, so new dates on the sources (a fresh checkout)
# or an upstream stage that gave the same output again rerun nothing.
KEYS = $(BUILD)/keys

.PHONY: FORCE
FORCE:

# Puts the new key (written to $tmp) in place when it differs and names
# what changed. The temporary name carries the shell's process number,
# because make runs that share a build folder check the same keys.
update_key = \
	if cmp -s $$tmp $@; then rm -f $$tmp; \
	elif test -e $@; then echo "$(@F) changed:"; \
		diff $@ $$tmp | sed -n 's/^> \([0-9a-f]\{64\}  \)\{0,1\}/    /p'; mv -f $$tmp $@; \
	else echo "$(@F) written"; mv -f $$tmp $@; fi

# A stage key is new only once, where a build folder predates the keys.
# If the stage's outputs are newer than every input, the key takes their
# date, so that a build which the date rule held up to date is kept. With
# KEEP_BUILD=1 only the upstream outputs in the build folder are compared,
# which adopts a restored build folder as built from the checkout.
KEEP_BUILD ?=

$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@tmp=$@.$$$$; new=$$(test -e $@ || echo yes); \
	sha256sum $(filter-out FORCE,$^) > $$tmp || { rm -f $$tmp; exit 1; }; \
	$(update_key); \
	outputs="$(or $(KEY_OUTPUTS_$*),$(BUILD)/$*.odb)"; \
	inputs="$(filter-out FORCE $(KEYS)/%,$(if $(KEEP_BUILD),$(filter $(BUILD)/%,$^),$^))"; \
	if [ -n "$$new" ] && ls $$outputs > /dev/null 2>&1; then \
		oldest=$$(ls -tr $$outputs | head -n 1); \
		if [ -z "$$inputs" ] || [ -z "$$(find $$inputs -maxdepth 0 -newer $$oldest)" ]; then \
			touch -r $$oldest $@ && echo "$(@F) dated with $$oldest"; \
		fi; \
	fi

include flow/synth.mk
include flow/physical.mk
include flow/handoff.mk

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
	$(MAKE) check_signal_layers LAYER_DB=$(BUILD)/6_final.odb LAYER_FLAGS=--routed
	$(MAKE) check_clocks CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF_DIR=$(abspath $(BUILD))/eco
	$(MAKE) check_scan_shift SCAN_DB=$(BUILD)/6_final.odb
	$(MAKE) check_sram_hold
	$(MAKE) report_macro_inputs
	$(MAKE) check_reset_x
