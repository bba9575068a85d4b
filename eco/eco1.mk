# ======================================================================
# eco1.mk    ECO 1 on release 1.0's final database, and its sign-off
# ======================================================================
#
# Included by the Makefile of commit 7bdb0b8 (release 1.1), where release
# 1.0's stages still build its 6_final.odb. Later layouts are new runs that
# do not need the ECO, and the Makefile no longer includes this file. ECO 1
# starts from that database in a session of its own and writes its own
# views (7_eco1.odb, .def, .v and .gds); it never writes a stage's output.

ECO1        = $(BUILD)/7_eco1
ECO1_PATCH  = eco/eco1_jumpers.txt
ECO1_SPEF   = $(abspath $(BUILD))/eco1

.PHONY: eco1 eco1_gds eco1_extract check_eco1_cases

eco1: $(ECO1).odb
eco1_gds: $(ECO1).gds
eco1_extract: $(ECO1_SPEF)/slow.spef

# ----------------------------------------------------------------------
# The drawn change
# ----------------------------------------------------------------------

KEY_OUTPUTS_7_eco1 = $(ECO1).odb $(ECO1).def $(ECO1).v

$(KEYS)/7_eco1.key: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v flow/liberty.tcl eco/eco1.py $(ECO1_PATCH) $(KEYS)/openroad.tool
$(ECO1).odb $(ECO1).def $(ECO1).v &: $(KEYS)/7_eco1.key
	mkdir -p $(LOGS)
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(LOGS)/7_eco1.log -python eco/eco1.py \
		$(BUILD)/6_final.odb $(BUILD)/6_final.def $(ECO1_PATCH) $(ECO1)

# ----------------------------------------------------------------------
# GDS: stream, seal ring and fill, as for release 1.0
# ----------------------------------------------------------------------

KEY_OUTPUTS_7_eco1_gds = $(ECO1).gds

$(KEYS)/7_eco1_gds.key: $(ECO1).def flow/stream.py flow/fill.py $(KEYS)/klayout.tool
$(ECO1).gds: $(KEYS)/7_eco1_gds.key
	mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(ECO1).def \
		-rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd top=pearlite \
		-rd output=$(ECO1)_stream.gds > $(LOGS)/7_eco1_stream.log 2>&1
	set -- $$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print ($$7 - $$3) / units, ($$8 - $$4) / units}' $(ECO1).def) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
		-r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 \
		-rd input=$(ECO1)_stream.gds -rd output=$(ECO1)_seal.gds > $(LOGS)/7_eco1_seal.log 2>&1
	$(KLAYOUT) -zz -r $(FLOW_DIR)/fill.py -rd input_file=$(ECO1)_seal.gds -rd output_file=$@ \
		> $(LOGS)/7_eco1_fill.log 2>&1
	grep '^Density' $(LOGS)/7_eco1_fill.log

# ----------------------------------------------------------------------
# Parasitics of the ECO's layout, for the project's own checks
# ----------------------------------------------------------------------

KEY_OUTPUTS_7_eco1_extract = $(ECO1_SPEF)/slow.spef $(ECO1_SPEF)/fast.spef

$(KEYS)/7_eco1_extract.key: $(ECO1).odb flow/extract.tcl $(KEYS)/openroad.tool
$(ECO1_SPEF)/slow.spef $(ECO1_SPEF)/fast.spef &: $(KEYS)/7_eco1_extract.key
	mkdir -p $(ECO1_SPEF) $(LOGS)
	EXTRACT_DB=$(ECO1).odb EXTRACT_DIR=$(ECO1_SPEF) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
		-log $(LOGS)/7_eco1_extract.log $(FLOW_DIR)/extract.tcl

# ----------------------------------------------------------------------
# The patched nets before and after
# ----------------------------------------------------------------------

# Capacitance, slew and slack at each patched SRAM pin, on release 1.0's
# database (route stage parasitics) and on the ECO's, every mode at the
# slow and the fast corner, one session each, six at a time.
ECO1_NETS = $(BUILD)/reports/eco1_nets.txt

.PHONY: eco1_net_report

eco1_net_report: $(ECO1).odb $(ECO1_SPEF)/slow.spef $(BUILD)/5_3_eco.odb
	mkdir -p $(BUILD)/reports/eco1_nets
	status=0; for layout in release_1_0 eco1; do \
		if [ $$layout = eco1 ]; then db=$(ECO1).odb; spef=$(ECO1_SPEF); \
		else db=$(BUILD)/6_final.odb; spef=$(abspath $(BUILD))/eco; fi; \
		pids=""; for mode in beam standalone shift; do for corner in slow fast; do \
			NET_DB=$$db NET_SPEF=$$spef/$$corner.spef NET_MODE=$$mode NET_CORNER=$$corner \
			NET_PATCH=$(ECO1_PATCH) $(OPENROAD) -no_init -no_splash -threads 1 -exit eco/eco1_net_report.tcl \
				> $(BUILD)/reports/eco1_nets/$${layout}_$${mode}_$$corner.log 2>&1 & \
			pids="$$pids $$!"; \
		done; done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; exit $$status
	for layout in release_1_0 eco1; do for mode in beam standalone shift; do for corner in slow fast; do \
		grep -q '^pin ' $(BUILD)/reports/eco1_nets/$${layout}_$${mode}_$$corner.log || \
			{ echo "FAIL  eco1_net_report: no result in $${layout}_$${mode}_$$corner.log"; exit 1; }; \
		sed -n "s/^pin /$$layout /p" $(BUILD)/reports/eco1_nets/$${layout}_$${mode}_$$corner.log; \
	done; done; done > $(ECO1_NETS)
	cat $(ECO1_NETS)

# ----------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------

# The ECO's configuration to its verdict, the project's final checks on
# the ECO's database, the patched nets' timing, and the stricter antenna deck on its GDS, which runs
# beside the sign-off (one thread, about 40 minutes). The target fails if
# any of the three fails.
signoff_eco1: $(ECO1).gds $(ECO1_SPEF)/slow.spef
	status=0; \
	$(MAKE) check_antenna_strict STRICT_GDS=$(ECO1).gds STRICT_DB=$(ECO1).odb STRICT_DIR=$(BUILD)/reports/antenna_strict_eco1 \
		> $(BUILD)/antenna_strict_eco1.log 2>&1 & strict=$$!; \
	$(SIGNOFF) run signoff/pearlite-eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final_checks FINAL_DB=$(ECO1).odb FINAL_SPEF=$(ECO1_SPEF) || status=1; \
	$(MAKE) eco1_net_report || status=1; \
	wait $$strict || status=1; \
	cat $(BUILD)/antenna_strict_eco1.log; \
	exit $$status

# ----------------------------------------------------------------------
# The ECO script on a bad patch
# ----------------------------------------------------------------------

# A copy of the patch whose BEFORE text names a wrong Metal3 end point
# must stop the ECO before it writes anything.
ECO1_CASE = $(BUILD)/cases/eco1_bad_before

check_eco1_cases: $(BUILD)/6_final.odb $(BUILD)/6_final.def
	mkdir -p $(ECO1_CASE)
	sed '0,/NEW Metal3 ( 1260000 2516640 ) ( 1428960 \* )/s//NEW Metal3 ( 1260000 2516640 ) ( 1428480 * )/' \
		$(ECO1_PATCH) > $(ECO1_CASE)/patch.txt
	! cmp -s $(ECO1_PATCH) $(ECO1_CASE)/patch.txt
	rm -f $(ECO1_CASE)/out.odb
	if $(OPENROAD) -no_init -no_splash -threads 4 -exit -python eco/eco1.py $(BUILD)/6_final.odb \
		$(BUILD)/6_final.def $(ECO1_CASE)/patch.txt $(ECO1_CASE)/out > $(ECO1_CASE).log 2>&1; then exit 1; fi
	grep '^FAIL  eco1: net32951: the start DEF.s routing differs from BEFORE' $(ECO1_CASE).log
	test ! -e $(ECO1_CASE)/out.odb
