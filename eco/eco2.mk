# ======================================================================
# eco2.mk    ECO 2 on release 1.3's final database
# ======================================================================
#
# Included by the Makefile and run in release 1.3's build folder (the
# targets of the Makefile pass BUILD=$(BUILD_1_3)). ECO 2 redraws the
# wiring of the nets in eco/eco2_jumpers.txt on the final database, a
# metal-only change, and writes its own views (7_eco2.odb, .def, .v, .gds
# and the parasitics in eco2/); it never writes a stage's output. These
# views are release 1.3's final layout: make signoff judges them and make
# handoff_1_3 describes them.

ECO2       = $(BUILD)/7_eco2
ECO2_PATCH = eco/eco2_jumpers.txt
ECO2_SPEF  = $(abspath $(BUILD))/eco2

.PHONY: eco2 eco2_gds eco2_extract check_eco2_cases

eco2: $(ECO2).odb
eco2_gds: $(ECO2).gds
eco2_extract: $(ECO2_SPEF)/slow.spef

# ----------------------------------------------------------------------
# The drawn change
# ----------------------------------------------------------------------

KEY_OUTPUTS_7_eco2 = $(ECO2).odb $(ECO2).def $(ECO2).v

$(KEYS)/7_eco2.key: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v flow/liberty.tcl \
                    eco/jumpers.py $(ECO2_PATCH) $(KEYS)/openroad.tool
$(ECO2).odb $(ECO2).def $(ECO2).v &: $(KEYS)/7_eco2.key
	mkdir -p $(LOGS)
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python eco/jumpers.py eco2 \
		$(BUILD)/6_final.odb $(BUILD)/6_final.def $(ECO2_PATCH) $(ECO2) > $(LOGS)/7_eco2.log 2>&1 || \
		{ grep -v '^\[INFO ODB' $(LOGS)/7_eco2.log | tail -n 20; exit 1; }
	grep '^eco2: ' $(LOGS)/7_eco2.log

# ----------------------------------------------------------------------
# GDS: stream, seal ring and fill, as for the final database
# ----------------------------------------------------------------------

KEY_OUTPUTS_7_eco2_gds = $(ECO2).gds

$(KEYS)/7_eco2_gds.key: $(ECO2).def flow/stream.py flow/fill.py $(KEYS)/klayout.tool
$(ECO2).gds: $(KEYS)/7_eco2_gds.key
	$(call stream_gds,$(ECO2).def,$@,7_eco2)

# ----------------------------------------------------------------------
# Parasitics of the ECO's layout, for the project's own checks
# ----------------------------------------------------------------------

KEY_OUTPUTS_7_eco2_extract = $(ECO2_SPEF)/slow.spef $(ECO2_SPEF)/fast.spef

$(KEYS)/7_eco2_extract.key: $(ECO2).odb flow/extract.tcl $(KEYS)/openroad.tool
$(ECO2_SPEF)/slow.spef $(ECO2_SPEF)/fast.spef &: $(KEYS)/7_eco2_extract.key
	mkdir -p $(ECO2_SPEF) $(LOGS)
	EXTRACT_DB=$(ECO2).odb EXTRACT_DIR=$(ECO2_SPEF) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
		-log $(LOGS)/7_eco2_extract.log $(FLOW_DIR)/extract.tcl

# ----------------------------------------------------------------------
# The ECO script on a bad patch
# ----------------------------------------------------------------------

# A copy of the patch whose BEFORE text names a wrong end of the long
# Metal4 run must stop the ECO before it writes anything.
ECO2_CASE = $(CASES)/eco2_bad_before

check_eco2_cases: $(BUILD)/6_final.odb $(BUILD)/6_final.def
	mkdir -p $(ECO2_CASE)
	sed '0,/NEW Metal4 ( 1234080 2069340 ) ( \* 2304000 )/s//NEW Metal4 ( 1234080 2069340 ) ( * 2303520 )/' \
		$(ECO2_PATCH) > $(ECO2_CASE)/patch.txt
	! cmp -s $(ECO2_PATCH) $(ECO2_CASE)/patch.txt
	rm -f $(ECO2_CASE)/out.odb
	if $(OPENROAD) -no_init -no_splash -threads 4 -exit -python eco/jumpers.py eco2 $(BUILD)/6_final.odb \
		$(BUILD)/6_final.def $(ECO2_CASE)/patch.txt $(ECO2_CASE)/out > $(ECO2_CASE).log 2>&1; then exit 1; fi
	grep '^FAIL  eco2: scan_enable_tree_0_1489_net: the start DEF.s routing differs from BEFORE' $(ECO2_CASE).log
	test ! -e $(ECO2_CASE)/out.odb
