# ======================================================================
# physical.mk    Floorplan, placement, routing and GDS stages
# ======================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_DIR     ?= $(CURDIR)/flow
OPENROAD     ?= openroad
PYTHON_ODB   ?= $(OPENROAD) -no_splash -python

export PLATFORM_DIR SRAM_DIR FLOW_DIR

LOGS = $(BUILD)/logs

# One OpenROAD session a stage, at four threads, with its own log
run_stage = mkdir -p $(LOGS) && $(OPENROAD) -no_init -no_splash -threads 4 \
	-exit -log $(LOGS)/$(1).log $(FLOW_DIR)/$(2)

.PHONY: floorplan place check_tm2 check_floorplan check_signal_layers check_cases placement_image
.PHONY: route eco finish gds

# Tool versions and kit views of the OpenROAD stages. Each stage pins its
# thread count, so THREADS is left out of the keys.
$(KEYS)/openroad.tool: FORCE
	@mkdir -p $(@D)
	@tmp=$@.$$$$; { $(OPENROAD) -version && echo "$(PLATFORM_DIR) $(SRAM_DIR)"; } > $$tmp \
		|| { rm -f $$tmp; exit 1; }; \
	$(update_key)

# ----------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------

floorplan: $(BUILD)/2_3_pdn.odb

STAGE_INPUTS = flow/liberty.tcl $(KEYS)/openroad.tool

$(KEYS)/2_1_floorplan.key: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pin_order.txt $(STAGE_INPUTS)
$(BUILD)/2_1_floorplan.odb: $(KEYS)/2_1_floorplan.key
	$(call run_stage,2_1_floorplan,floorplan.tcl)

$(KEYS)/2_2_scan.key: $(BUILD)/2_1_floorplan.odb flow/scan_replace.tcl $(STAGE_INPUTS)
$(BUILD)/2_2_scan.odb: $(KEYS)/2_2_scan.key
	$(call run_stage,2_2_scan,scan_replace.tcl)

$(KEYS)/2_3_pdn.key: $(BUILD)/2_2_scan.odb flow/pdn.tcl $(STAGE_INPUTS)
$(BUILD)/2_3_pdn.odb: $(KEYS)/2_3_pdn.key
	$(call run_stage,2_3_pdn,pdn.tcl)

check_tm2: $(BUILD)/2_3_pdn.odb
	$(PYTHON_ODB) scripts/check_tm2_spacing.py $<

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

place: $(BUILD)/3_place.odb

BEAM_SDC = sdc/beam.sdc sdc/functional.tcl sdc/environment.tcl

$(KEYS)/3_place.key: $(BUILD)/2_3_pdn.odb flow/place.tcl $(BEAM_SDC) $(STAGE_INPUTS)
$(BUILD)/3_place.odb: $(KEYS)/3_place.key
	$(call run_stage,3_place,place.tcl)

check_floorplan: $(BUILD)/3_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --pin-order flow/pin_order.txt $<

# Signals stay on Metal1 to Metal5. A placed database, which has no signal
# wires yet, is checked with LAYER_FLAGS empty: its ports and pins alone.
LAYER_DB    ?= $(BUILD)/6_final.odb
LAYER_FLAGS ?= --routed

check_signal_layers: $(LAYER_DB)
	$(PYTHON_ODB) scripts/check_signal_layers.py $(LAYER_FLAGS) $(LAYER_DB)

# The picture for the documents is drawn without a display.
placement_image: $(BUILD)/3_place.odb
	mkdir -p $(LOGS) doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(CURDIR)/doc/images $(OPENROAD) -no_init -no_splash \
		-threads 4 -exit -log $(LOGS)/placement_image.log $(FLOW_DIR)/placement_image.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The route stage repairs twice in its own session: electrical misses
# at global route, and setup, hold and electrical misses on the extracted
# detailed route (the ECO), whose nets are then routed again. The ECO
# stays in the routing session, because a detailed route started in a new
# session took every routed net for a new one (run r11).
CTS_DB           ?= $(BUILD)/4_3_repair.odb
GRT_REPAIR_TCL   ?= $(FLOW_DIR)/grt_repair.tcl
ROUTE_REPAIR_TCL ?= $(FLOW_DIR)/route_eco.tcl

export CTS_DB GRT_REPAIR_TCL ROUTE_REPAIR_TCL

# ROUTE_SCRIPTS names the stage script first and the scripts it sources.
ROUTE_SCRIPTS ?= flow/route.tcl flow/grt_repair.tcl flow/route_eco.tcl flow/eco_timing.tcl flow/extract.tcl
ROUTE_INPUTS   = $(CTS_DB) $(ROUTE_SCRIPTS) $(wildcard sdc/*)

route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb

KEY_OUTPUTS_5_route = $(BUILD)/5_1_grt.odb $(BUILD)/5_2_route.odb $(BUILD)/5_3_eco.odb

$(KEYS)/5_route.key: $(ROUTE_INPUTS) $(KEYS)/openroad.tool
$(BUILD)/5_1_grt.odb $(BUILD)/5_2_route.odb $(BUILD)/5_3_eco.odb &: $(KEYS)/5_route.key
	export ROUTE_LOG=$(abspath $(LOGS))/5_route.log && \
	$(call run_stage,5_route,$(patsubst flow/%,%,$(firstword $(ROUTE_SCRIPTS))))

# ----------------------------------------------------------------------
# Final database and layout picture
# ----------------------------------------------------------------------

finish: $(BUILD)/6_final.odb

KEY_OUTPUTS_6_finish = $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v

$(KEYS)/6_finish.key: $(BUILD)/5_3_eco.odb flow/finish.tcl $(STAGE_INPUTS)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(KEYS)/6_finish.key
	mkdir -p doc/images
	export QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(CURDIR)/doc/images && \
	$(call run_stage,6_finish,finish.tcl)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The DEF is streamed with the platform layer map and the full LEF paths,
# then the kit adds its seal ring around the die and the fill goes inside.
KLAYOUT      ?= klayout
KIT_KLAYOUT  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_MACROS   = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS  = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
              $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

gds: $(BUILD)/6_final.gds

$(KEYS)/klayout.tool: FORCE
	@mkdir -p $(@D)
	@tmp=$@.$$$$; { $(KLAYOUT) -v && echo "$(PLATFORM_DIR) $(SRAM_DIR) $(KIT_KLAYOUT)"; } > $$tmp \
		|| { rm -f $$tmp; exit 1; }; \
	$(update_key)

# $(call stream_gds,DEF,GDS,NAME): the DEF streamed, sealed and filled
# into GDS, with the steps' files and logs named from NAME.
define stream_gds
	mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(1) \
		-rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd top=pearlite \
		-rd output=$(BUILD)/$(3)_stream.gds > $(LOGS)/$(3)_stream.log 2>&1
	set -- $$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print ($$7 - $$3) / units, ($$8 - $$4) / units}' $(1)) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
		-r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 \
		-rd input=$(BUILD)/$(3)_stream.gds -rd output=$(BUILD)/$(3)_seal.gds > $(LOGS)/$(3)_seal.log 2>&1
	$(KLAYOUT) -zz -r $(FLOW_DIR)/fill.py -rd input_file=$(BUILD)/$(3)_seal.gds -rd output_file=$(2) \
		> $(LOGS)/$(3)_fill.log 2>&1
	grep '^Density' $(LOGS)/$(3)_fill.log
endef

KEY_OUTPUTS_6_gds = $(BUILD)/6_final.gds

$(KEYS)/6_gds.key: $(BUILD)/6_final.def flow/stream.py flow/fill.py $(KEYS)/klayout.tool
$(BUILD)/6_final.gds: $(KEYS)/6_gds.key
	$(call stream_gds,$(BUILD)/6_final.def,$@,6)

# ----------------------------------------------------------------------
# Macro inputs
# ----------------------------------------------------------------------

# Slew and load margin of every net into an SRAM or pad input, in beam
# mode at the slow corner with maximum RC. A report, beside sign-off's
# electrical check.
MACRO_DB   ?= $(BUILD)/6_final.odb
MACRO_SPEF ?= $(BUILD)/eco/slow.spef

.PHONY: report_macro_inputs

report_macro_inputs: $(MACRO_DB)
	mkdir -p $(BUILD)/reports
	MACRO_DB=$(MACRO_DB) MACRO_SPEF=$(MACRO_SPEF) MACRO_REPORT=$(abspath $(BUILD))/reports/macro_inputs.rpt \
		$(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/macro_input_report.tcl

# Antenna ratios by a stricter copy of the kit's antenna deck, made at run
# time from the kit's own file (nothing of the kit is kept here). The copy
# gives a gate no credit for a diode that joins it only through a higher
# metal, and counts a net with a diode of over 0.16 um2 as protected. It
# finds gates whose ratio the kit's deck passes, such as SRAM inputs whose
# abstract hides the macro's own metal. The copy marks every gate from a
# cumulative ratio of STRICT_MARK (150) up, so that the gates close to the
# rule are listed, and the check fails on a gate over STRICT_LIMIT (200,
# the rule). About 40 minutes on one thread.
STRICT_GDS   ?= $(BUILD)/6_final.gds
STRICT_DB    ?= $(BUILD)/6_final.odb
STRICT_DIR   ?= $(BUILD)/reports/antenna_strict
STRICT_MARK  ?= 150
STRICT_LIMIT ?= 200
KIT_DRC       = $(KIT_KLAYOUT)/tech/drc/rule_decks

.PHONY: check_antenna_strict

# The gates that the copy marks inside an SRAM are named by the SRAM pin
# behind them (scripts/antenna_gate_pins.py, with the pin boxes of
# STRICT_DB, the database that the GDS was made from). The console shows
# the gates over the limit and the counts; summary.txt lists every gate.
# The copy of the deck that marks from ratio $(1), written to $(2)
strict_deck = sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" \
		-e "s|^ant_b_ratio = drc_rules\['Ant_b'\].to_f *$$|ant_b_ratio = $(1).to_f|" \
		$(KIT_DRC)/antenna.drc > $(2) && \
	{ test $$(diff $(KIT_DRC)/antenna.drc $(2) | grep -c '^>') -eq 5 || \
		{ echo "FAIL antenna_strict: the kit's deck no longer takes the five edits"; exit 1; }; }

check_antenna_strict: $(STRICT_GDS) $(STRICT_DB)
	mkdir -p $(STRICT_DIR)
	$(call strict_deck,$(STRICT_MARK),$(STRICT_DIR)/strict.drc)
	rm -f $(STRICT_DIR)/antenna.lyrdb
	$(KLAYOUT) -b -r $(STRICT_DIR)/strict.drc -rd input=$(abspath $(STRICT_GDS)) -rd topcell=pearlite \
		-rd report=$(abspath $(STRICT_DIR))/antenna.lyrdb > $(STRICT_DIR)/klayout.log 2>&1
	$(PYTHON_ODB) scripts/sram_pin_boxes.py $(STRICT_DB) > $(STRICT_DIR)/pin_boxes.txt
	status=0; $(PYTHON) scripts/check_antenna_strict.py $(STRICT_DIR)/antenna.lyrdb \
		--mark $(STRICT_MARK) --limit $(STRICT_LIMIT) > $(STRICT_DIR)/summary.txt || status=1; \
	$(PYTHON_EXE) scripts/antenna_gate_pins.py $(STRICT_GDS) $(STRICT_DIR)/antenna.lyrdb \
		$(STRICT_DIR)/pin_boxes.txt > $(STRICT_DIR)/gate_pins.txt || status=1; \
	grep -v '^  within' $(STRICT_DIR)/summary.txt; grep -v 'outside the macros$$' $(STRICT_DIR)/gate_pins.txt; \
	exit $$status

# The naming of SRAM pins behind marked gates, on a bad pin list: the
# report and pin boxes of an earlier make check_antenna_strict, with the
# box of the first named pin taken out. The gates behind it must then fail
# for reaching no listed pin.
.PHONY: check_antenna_gate_pins_cases

check_antenna_gate_pins_cases:
	@test -s $(STRICT_DIR)/antenna.lyrdb -a -s $(STRICT_DIR)/gate_pins.txt || \
		{ echo "FAIL  no report of make check_antenna_strict in $(STRICT_DIR)"; exit 1; }
	mkdir -p $(CASES)
	pin=$$(sed -n 's/.* pin \([^ ]*\) .*/\1/p' $(STRICT_DIR)/gate_pins.txt | head -n 1) && \
	test -n "$$pin" && \
	grep -v -F "pin $$pin " $(STRICT_DIR)/pin_boxes.txt > $(CASES)/gate_pins_missing_box.txt && \
	if $(PYTHON_EXE) scripts/antenna_gate_pins.py $(STRICT_GDS) $(STRICT_DIR)/antenna.lyrdb \
		$(CASES)/gate_pins_missing_box.txt > $(CASES)/gate_pins_missing_box.log 2>&1; then exit 1; fi && \
	grep '^FAIL  gate .*reaches no listed pin' $(CASES)/gate_pins_missing_box.log && \
	grep '^FAIL  antenna_gate_pins: [0-9]* gates without a pin' $(CASES)/gate_pins_missing_box.log

# ----------------------------------------------------------------------
# Pad ring DRC
# ----------------------------------------------------------------------

# The sign-off DRC takes the kit's I/O cells as black boxes. This check
# runs the kit's main deck and its extra rules on the pad ring alone
# (scripts/check_pad_ring_drc.py): on the ring of PAD_RING_DB assembled
# from the kit's cell layouts, or with PAD_RING_GDS on the strips of that
# GDS between the die edge and the pad row's inner edge. A marker that the
# kit cell also carries when checked alone is listed, and any other fails.
PAD_RING_DB      ?= $(BUILD)/2_1_floorplan.odb
PAD_RING_GDS     ?=
PAD_RING_DIR     ?= $(BUILD)/reports/pad_ring_drc$(if $(PAD_RING_GDS),_gds)
# One thread a deck: KLayout's multi-threaded DRC has crashed at random
# elsewhere, and four decks run side by side anyway.
PAD_RING_THREADS ?= 1

.PHONY: check_pad_ring check_pad_ring_cases

check_pad_ring: $(PAD_RING_DB) $(PAD_RING_GDS)
	mkdir -p $(PAD_RING_DIR)
	$(PYTHON_ODB) scripts/pad_ring_cells.py $(PAD_RING_DB) $(PAD_RING_DIR)/cells.txt
	$(PYTHON_EXE) scripts/check_pad_ring_drc.py --cells $(PAD_RING_DIR)/cells.txt --out $(PAD_RING_DIR) \
		$(if $(PAD_RING_GDS),--gds $(PAD_RING_GDS) --top pearlite) --threads $(PAD_RING_THREADS)

# The ring with iovdd_0 and iovss_0 in each other's place, so that the
# IOVdd pad has the IOVss pad on its right, must fail on Cnt.b between
# the two.
check_pad_ring_cases: $(BUILD)/2_1_floorplan.odb
	mkdir -p $(CASES)/pad_ring_swapped
	$(PYTHON_ODB) scripts/pad_ring_cells.py $< $(CASES)/pad_ring_swapped/cells_floorplan.txt
	awk '$$1 == "u_pad_iovdd_0" {$$2 = "sg13g2_IOPadIOVss"} $$1 == "u_pad_iovss_0" {$$2 = "sg13g2_IOPadIOVdd"} {print}' \
		$(CASES)/pad_ring_swapped/cells_floorplan.txt > $(CASES)/pad_ring_swapped/cells.txt
	test $$(diff $(CASES)/pad_ring_swapped/cells_floorplan.txt $(CASES)/pad_ring_swapped/cells.txt | grep -c '^>') -eq 2
	if $(PYTHON_EXE) scripts/check_pad_ring_drc.py --cells $(CASES)/pad_ring_swapped/cells.txt \
		--out $(CASES)/pad_ring_swapped --threads $(PAD_RING_THREADS) > $(CASES)/pad_ring_swapped.log 2>&1; \
		then cat $(CASES)/pad_ring_swapped.log; exit 1; fi
	grep -E "^FAIL  'Cnt.b' at .*: (u_pad_iovdd_0 u_pad_iovss_0|inside sg13g2_IOPadIOVdd.*)$$" \
		$(CASES)/pad_ring_swapped.log | head -n 3
	grep "^FAIL  pad_ring_drc: [0-9]* markers from the ring ('Cnt.b' [0-9]*);" $(CASES)/pad_ring_swapped.log || \
		{ echo "FAIL  check_pad_ring_cases: the swapped ring did not fail on Cnt.b alone. Its log, without Cnt.b lines:"; \
		  grep -v "^FAIL  'Cnt.b' at" $(CASES)/pad_ring_swapped.log | tail -n 30; exit 1; }

# The same check with its main deck on the reference crashed once, which
# it must run again, and twice, which must fail it
# (tests/cases/pad_ring_crash.sh; by hand, not in CI).
.PHONY: check_pad_ring_crash
check_pad_ring_crash: $(BUILD)/2_1_floorplan.odb
	mkdir -p $(CASES)/pad_ring_crash
	$(PYTHON_ODB) scripts/pad_ring_cells.py $< $(CASES)/pad_ring_crash/cells_floorplan.txt
	awk '$$1 == "u_pad_iovdd_0" {$$2 = "sg13g2_IOPadIOVss"} $$1 == "u_pad_iovss_0" {$$2 = "sg13g2_IOPadIOVdd"} {print}' \
		$(CASES)/pad_ring_crash/cells_floorplan.txt > $(CASES)/pad_ring_crash/cells.txt
	tests/cases/pad_ring_crash.sh $(CASES)/pad_ring_crash/cells.txt $(CASES)/pad_ring_crash/once 1 & once=$$!; \
	tests/cases/pad_ring_crash.sh $(CASES)/pad_ring_crash/cells.txt $(CASES)/pad_ring_crash/twice 2; twice=$$?; \
	wait $$once && test $$twice -eq 0

# ----------------------------------------------------------------------
# Checks on known bad inputs
# ----------------------------------------------------------------------

# Each case must fail its check for the reason that it was built for.
CASES = $(BUILD)/cases

check_cases: $(BUILD)/3_place.odb
	mkdir -p $(CASES)
	CASE_OUT=$(CASES)/tm2_spacing_bad.odb $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/tm2_spacing_bad.tcl > $(CASES)/tm2_spacing_bad.build.log
	if $(PYTHON_ODB) scripts/check_tm2_spacing.py $(CASES)/tm2_spacing_bad.odb \
		> $(CASES)/tm2_spacing_bad.log 2>&1; then exit 1; fi
	grep '^FAIL  TM2.bR' $(CASES)/tm2_spacing_bad.log
	CASE_OUT=$(CASES)/floorplan_rotated_macro.odb $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/floorplan_rotated_macro.tcl > $(CASES)/floorplan_rotated_macro.build.log
	if $(PYTHON_ODB) scripts/check_floorplan.py --pin-order flow/pin_order.txt \
		$(CASES)/floorplan_rotated_macro.odb > $(CASES)/floorplan_rotated_macro.log 2>&1; then exit 1; fi
	grep '^FAIL  macro orientation.*R90' $(CASES)/floorplan_rotated_macro.log
	CASE_OUT=$(CASES)/signal_layer_topmetal.odb $(PYTHON_ODB) tests/cases/signal_layer_topmetal.py \
		> $(CASES)/signal_layer_topmetal.build.log
	if $(PYTHON_ODB) scripts/check_signal_layers.py --routed $(CASES)/signal_layer_topmetal.odb \
		> $(CASES)/signal_layer_topmetal.log 2>&1; then exit 1; fi
	grep "^FAIL  net $$(sed -n 's/^Net \([^:]*\):.*/\1/p' $(CASES)/signal_layer_topmetal.build.log): wire on TopMetal1" \
		$(CASES)/signal_layer_topmetal.log

# ----------------------------------------------------------------------
# Scan chains and clock trees
# ----------------------------------------------------------------------

SDC_DIR ?= $(CURDIR)/sdc
export SDC_DIR

.PHONY: scan cts

scan: $(BUILD)/4_1_scan.odb

KEY_OUTPUTS_4_1_scan = $(BUILD)/4_1_scan.odb $(BUILD)/scan_chains.txt

$(KEYS)/4_1_scan.key: $(BUILD)/3_place.odb flow/scan_stitch.tcl sdc/shift.sdc sdc/environment.tcl \
                      $(STAGE_INPUTS)
$(BUILD)/4_1_scan.odb $(BUILD)/scan_chains.txt &: $(KEYS)/4_1_scan.key
	$(call run_stage,4_1_scan,scan_stitch.tcl)

cts: $(BUILD)/4_3_repair.odb

# CTS_SCRIPTS names the stage script first and the scripts it sources.
CTS_SCRIPTS ?= flow/cts.tcl flow/clock_trunk.tcl

$(KEYS)/4_2_cts.key: $(BUILD)/4_1_scan.odb $(CTS_SCRIPTS) $(BEAM_SDC) $(STAGE_INPUTS)
$(BUILD)/4_2_cts.odb: $(KEYS)/4_2_cts.key
	$(call run_stage,4_2_cts,$(patsubst flow/%,%,$(firstword $(CTS_SCRIPTS))))

# Timing is repaired one mode and one corner a session, setup at slow and
# hold at both. Beam setup comes again last, because shift hold repair
# costs beam setup.
repair_stage = mkdir -p $(LOGS) && REPAIR_MODE=$(1) REPAIR_CORNER=$(2) REPAIR_INPUT=$(3) \
	REPAIR_OUTPUT=$(4) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	-log $(LOGS)/$(basename $(4)).log $(FLOW_DIR)/timing_repair.tcl

REPAIR_SDC = sdc/beam.sdc sdc/standalone.sdc sdc/shift.sdc sdc/functional.tcl sdc/environment.tcl

$(KEYS)/4_3_repair.key: $(BUILD)/4_2_cts.odb flow/timing_repair.tcl $(REPAIR_SDC) $(KEYS)/openroad.tool
$(BUILD)/4_3_repair.odb: $(KEYS)/4_3_repair.key
	$(call repair_stage,beam,slow,4_2_cts.odb,4_3_1_beam_slow.odb)
	$(call repair_stage,beam,fast,4_3_1_beam_slow.odb,4_3_2_beam_fast.odb)
	$(call repair_stage,standalone,slow,4_3_2_beam_fast.odb,4_3_3_standalone_slow.odb)
	$(call repair_stage,standalone,fast,4_3_3_standalone_slow.odb,4_3_4_standalone_fast.odb)
	$(call repair_stage,shift,slow,4_3_4_standalone_fast.odb,4_3_5_shift_slow.odb)
	$(call repair_stage,shift,fast,4_3_5_shift_slow.odb,4_3_6_shift_fast.odb)
	$(call repair_stage,beam,slow,4_3_6_shift_fast.odb,4_3_repair.odb)

# ----------------------------------------------------------------------
# Clock tree checks
# ----------------------------------------------------------------------

# A routed database is checked with CLOCK_DB and CLOCK_SPEF_DIR (holding
# slow.spef and fast.spef) given on the command line.
CLOCK_DB    ?= $(BUILD)/4_3_repair.odb
CLOCK_CHECK  = $(OPENROAD) -no_init -no_splash -threads 1 -exit

export CLOCK_DB
ifdef CLOCK_SPEF_DIR
export CLOCK_SPEF_DIR
endif

.PHONY: check_clocks check_clock_cases

check_clocks: $(CLOCK_DB)
	$(CLOCK_CHECK) scripts/clock_skew_insertion.tcl
	$(CLOCK_CHECK) scripts/clock_slew_check.tcl

check_clock_cases: $(BUILD)/4_3_repair.odb
	mkdir -p $(CASES)
	CASE_OUT=$(CASES)/clock_long_branch.odb $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/clock_long_branch.tcl > $(CASES)/clock_long_branch.build.log
	if CLOCK_DB=$(CASES)/clock_long_branch.odb $(CLOCK_CHECK) scripts/clock_skew_insertion.tcl \
		> $(CASES)/clock_long_branch.log 2>&1; then exit 1; fi
	grep '^FAIL  beam slow skew' $(CASES)/clock_long_branch.log
	CASE_OUT=$(CASES)/clock_slew_weak_leaf.odb $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/clock_slew_weak_leaf.tcl > $(CASES)/clock_slew_weak_leaf.build.log
	if CLOCK_DB=$(CASES)/clock_slew_weak_leaf.odb $(CLOCK_CHECK) scripts/clock_slew_check.tcl \
		> $(CASES)/clock_slew_weak_leaf.log 2>&1; then exit 1; fi
	grep '^FAIL  beam slow slew' $(CASES)/clock_slew_weak_leaf.log

# ----------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------

# The final database is checked with SCAN_DB=$(BUILD)/6_final.odb.
SCAN_DB     ?= $(BUILD)/4_1_scan.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
PYTHON      ?= python3

.PHONY: check_scan_shift check_reset_x check_scan_shift_cases check_reset_x_cases

check_scan_shift: $(SCAN_DB) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_sim.py --database $(SCAN_DB) --chains $(SCAN_CHAINS) \
		--work $(BUILD)/scan_shift

check_reset_x:
	$(PYTHON) scripts/reset_x_check.py --work $(BUILD)/reset_x

check_scan_shift_cases: $(SCAN_DB) $(SCAN_CHAINS)
	mkdir -p $(CASES)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) CASE_OUT=$(CASES)/scan_swapped_scd.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/scan_swapped_scd.tcl \
		> $(CASES)/scan_swapped_scd.build.log
	if $(PYTHON) scripts/scan_shift_sim.py --database $(CASES)/scan_swapped_scd.odb \
		--chains $(SCAN_CHAINS) --work $(CASES)/scan_swapped_scd \
		> $(CASES)/scan_swapped_scd.log 2>&1; then exit 1; fi
	grep '^FAIL  chain 2 ' $(CASES)/scan_swapped_scd.log
	test $$(grep -c '^PASS  chain [013] ' $(CASES)/scan_swapped_scd.log) -eq 3

check_reset_x_cases:
	mkdir -p $(CASES)/reset_x_tx_valid
	CASE_OUT=$(CASES)/reset_x_tx_valid/tx_output.sv $(PYTHON) tests/cases/reset_x_tx_valid.py \
		> $(CASES)/reset_x_tx_valid.build.log
	if $(PYTHON) scripts/reset_x_check.py --work $(CASES)/reset_x_tx_valid \
		--replace rtl/tx_output.sv=$(CASES)/reset_x_tx_valid/tx_output.sv \
		> $(CASES)/reset_x_tx_valid.log 2>&1; then exit 1; fi
	grep '^FAIL  tx_valid ' $(CASES)/reset_x_tx_valid.log
	test $$(grep -c '^PASS  ' $(CASES)/reset_x_tx_valid.log) -eq 7

# ----------------------------------------------------------------------
# SRAM input hold on the routed layout
# ----------------------------------------------------------------------

# A report for the design review: worst hold slack at each SRAM's inputs
# in every mode at the fast corner, with the ECO stage's parasitics.
SRAM_DB   ?= $(BUILD)/6_final.odb
SRAM_SPEF ?= $(BUILD)/eco/fast.spef

.PHONY: check_sram_hold check_sram_hold_cases

check_sram_hold: $(SRAM_DB)
	SRAM_DB=$(SRAM_DB) SRAM_SPEF=$(SRAM_SPEF) $(CLOCK_CHECK) scripts/sram_hold_report.tcl

check_sram_hold_cases: $(SRAM_DB)
	mkdir -p $(CASES)
	CASE_OUT=$(CASES)/sram_hold_tight_sdc $(PYTHON) tests/cases/sram_hold_tight_sdc.py \
		> $(CASES)/sram_hold_tight_sdc.build.log
	if SDC_DIR=$(abspath $(CASES))/sram_hold_tight_sdc SRAM_DB=$(SRAM_DB) SRAM_SPEF=$(SRAM_SPEF) \
		$(CLOCK_CHECK) scripts/sram_hold_report.tcl > $(CASES)/sram_hold_tight_sdc.log 2>&1; then exit 1; fi
	grep '^beam .*FAIL' $(CASES)/sram_hold_tight_sdc.log
