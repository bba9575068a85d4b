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
include eco/eco2.mk

# ----------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------

# Release 1.4 is release 1.3 with the I/O supply pads reordered
# (flow/pin_order.txt), built by the same targets, in the same folder and
# with the same ECO 2. Release 1.3 is built in a folder of its own from the netlist in
# $(BUILD), with the low-power clock tree and the stricter SRAM antenna
# models of flow/lowpower. Each target here runs the stage rules above in
# that folder. CTS_DB is named, because this make exports its own. make
# power_estimate reports the workload power of any stage (ESTIMATE_DB)
# with the activity of an earlier sign-off run.
BUILD_1_3 ?= build/pearlite-1.3
LOWPOWER   = BUILD=$(BUILD_1_3) SYNTH_NETLIST=$(BUILD)/1_synth.v CTS_DB=$(BUILD_1_3)/4_3_repair.odb \
             CTS_SCRIPTS="flow/lowpower/cts.tcl flow/lowpower/clock_trunk.tcl" \
             ROUTE_SCRIPTS="flow/lowpower/route.tcl flow/lowpower/sram_antenna.tcl flow/grt_repair.tcl \
                            flow/lowpower/route_eco.tcl flow/eco_timing.tcl flow/extract.tcl" \
             ROUTE_REPAIR_TCL=$(CURDIR)/flow/lowpower/route_eco.tcl

.PHONY: cts_1_3 route_1_3 gds_1_3 eco2_1_3 final_checks_1_3 antenna_strict_1_3 check_eco2_cases_1_3
.PHONY: pad_ring_drc_1_3
.PHONY: power_estimate

cts_1_3 route_1_3 gds_1_3: $(BUILD)/1_synth.v
	$(MAKE) $(LOWPOWER) $(patsubst %_1_3,%,$@)

# ECO 2 (eco/eco2.mk) on the final database: release 1.3's final views,
# its GDS and its parasitics. The final checks and the stricter
# antenna deck judge these views.
ECO2_1_3 = $(BUILD_1_3)/7_eco2

eco2_1_3: gds_1_3
	$(MAKE) $(LOWPOWER) eco2_gds eco2_extract

check_eco2_cases_1_3: gds_1_3
	$(MAKE) $(LOWPOWER) check_eco2_cases

final_checks_1_3: eco2_1_3
	$(MAKE) $(LOWPOWER) final_checks FINAL_DB=$(ECO2_1_3).odb FINAL_SPEF=$(abspath $(BUILD_1_3))/eco2

antenna_strict_1_3: eco2_1_3
	$(MAKE) $(LOWPOWER) check_antenna_strict STRICT_GDS=$(ECO2_1_3).gds STRICT_DB=$(ECO2_1_3).odb

# The kit's DRC decks on the pad ring strips of the ECO's GDS
pad_ring_drc_1_3: eco2_1_3
	$(MAKE) $(LOWPOWER) check_pad_ring PAD_RING_DB=$(ECO2_1_3).odb PAD_RING_GDS=$(ECO2_1_3).gds

ESTIMATE_DB       ?= $(BUILD_1_3)/4_3_repair.odb
ESTIMATE_ACTIVITY ?= build/signoff/pearlite/activity/activity.tcl

power_estimate:
	POWER_DB=$(ESTIMATE_DB) POWER_ACTIVITY=$(ESTIMATE_ACTIVITY) \
		$(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/power_estimate.tcl

# Sign-off power of a run by group, unit and clock-tree stage, from its
# power files and final database (release 1.3's by default). With
# BREAKDOWN_FLAGS="--summary FILE" it keeps a summary that a later run
# compares with (--compare FILE).
BREAKDOWN_RUN      ?= r32
BREAKDOWN_SIGNOFF  ?= build/signoff/pearlite
BREAKDOWN_DB       ?= $(BUILD_1_3)/7_eco2
BREAKDOWN_OUT      ?= $(BUILD)/reports/power_breakdown.rst
BREAKDOWN_FLAGS    ?=

.PHONY: power_breakdown

power_breakdown:
	mkdir -p $(dir $(BREAKDOWN_OUT))
	scripts/power_breakdown.py --run $(BREAKDOWN_RUN) --report $(BREAKDOWN_SIGNOFF)/report.json \
		--instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv --clocks $(BREAKDOWN_SIGNOFF)/power/clocks.log \
		--activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl --odb $(BREAKDOWN_DB).odb \
		--netlist $(BREAKDOWN_DB).v --output $(BREAKDOWN_OUT) $(BREAKDOWN_FLAGS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# make signoff builds release 1.4 (release 1.3's flow with the mended pad
# ring order) in its own folder with ECO 2, and runs
# the ECO's configuration (signoff/pearlite.toml), the
# project's own checks on its database, and the stricter antenna deck and
# the kit's DRC decks on the pad ring of its GDS. The sign-off verdict
# decides, and the own checks stand beside it. Releases 1.0 to 1.3, and
# release 1.3's layout before ECO 2, are made
# and signed off by make signoff at the commits that the README names
# (ECO 1 and its configuration stay in eco/ and signoff/).
SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff_1_3 final_checks check_floorplan_final check_floorplan_final_cases

signoff: signoff_1_3

# The own checks run whatever the sign-off verdict, and the target fails
# if either fails. The stricter deck (one thread) and the pad ring DRC
# (four decks of two threads) run beside the sign-off.
signoff_1_3: eco2_1_3
	status=0; \
	$(MAKE) antenna_strict_1_3 > $(BUILD_1_3)/antenna_strict.log 2>&1 & strict=$$!; \
	$(MAKE) pad_ring_drc_1_3 > $(BUILD_1_3)/pad_ring_drc.log 2>&1 & pads=$$!; \
	$(SIGNOFF) run signoff/pearlite.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final_checks_1_3 || status=1; \
	wait $$strict || status=1; \
	cat $(BUILD_1_3)/antenna_strict.log; \
	wait $$pads || status=1; \
	cat $(BUILD_1_3)/pad_ring_drc.log; \
	exit $$status

# The project's checks on a final layout, with the route stage's
# parasitics: those of $(BUILD) by default (make final_checks_1_3 runs them
# on release 1.3's ECO 2 views). FINAL_DB and FINAL_SPEF (a folder holding slow.spef and
# fast.spef) name another. The starting utilization is judged on the
# placed database, and every other floorplan target on the final one.
FINAL_DB   ?= $(BUILD)/6_final.odb
FINAL_SPEF ?= $(abspath $(BUILD))/eco

final_checks: $(FINAL_DB) $(if $(filter $(abspath $(BUILD))/eco,$(FINAL_SPEF)),$(BUILD)/5_3_eco.odb,$(FINAL_SPEF)/slow.spef)
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_final FLOORPLAN_DB=$(FINAL_DB)
	$(PYTHON_ODB) scripts/check_tm2_spacing.py $(FINAL_DB)
	$(MAKE) check_signal_layers LAYER_DB=$(FINAL_DB) LAYER_FLAGS=--routed
	$(MAKE) check_clocks CLOCK_DB=$(FINAL_DB) CLOCK_SPEF_DIR=$(FINAL_SPEF)
	$(MAKE) check_scan_shift SCAN_DB=$(FINAL_DB)
	$(MAKE) check_sram_hold SRAM_DB=$(FINAL_DB) SRAM_SPEF=$(FINAL_SPEF)/fast.spef
	$(MAKE) report_macro_inputs MACRO_DB=$(FINAL_DB) MACRO_SPEF=$(FINAL_SPEF)/slow.spef
	$(MAKE) check_reset_x

# Floorplan and scan targets of a layout after scan stitching: the pads,
# SRAMs, halos and notch as on the placed database, and plain flip-flops
# only where flow/scan_kept_out.txt names them. CI runs it on the stitched
# database.
FLOORPLAN_DB ?= $(BUILD)/6_final.odb
KEPT_OUT      = flow/scan_kept_out.txt

check_floorplan_final: $(FLOORPLAN_DB) $(BUILD)/3_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --pin-order flow/pin_order.txt --final --kept-out $(KEPT_OUT) \
		--placed $(BUILD)/3_place.odb $(FLOORPLAN_DB)

# The same check with one name left out of the list must fail on it.
check_floorplan_final_cases: $(BUILD)/4_1_scan.odb $(BUILD)/3_place.odb
	mkdir -p $(CASES)
	name=$$(grep -v '^#' $(KEPT_OUT) | head -n 1) && test -n "$$name" && \
	grep -v -x -F "$$name" $(KEPT_OUT) > $(CASES)/kept_out_missing.txt && \
	if $(PYTHON_ODB) scripts/check_floorplan.py --pin-order flow/pin_order.txt --final \
		--kept-out $(CASES)/kept_out_missing.txt --placed $(BUILD)/3_place.odb $(BUILD)/4_1_scan.odb \
		> $(CASES)/kept_out_missing.log 2>&1; then exit 1; fi && \
	grep -F "FAIL  scan flops" $(CASES)/kept_out_missing.log | grep -F "$$name"
