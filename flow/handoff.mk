# ======================================================================
# handoff.mk    Hand-off views of the final database
# ======================================================================

.PHONY: handoff handoff_1_3 handoff_cases handoff_notch handoff_pin_table

HANDOFF_THREADS = 2
HANDOFF_SDC     = beam.sdc standalone.sdc shift.sdc functional.tcl environment.tcl

# The layout that the views describe: release 1.3's database and GDS after
# ECO 2 by default. The views go to a folder beside the database.
HANDOFF_DB  ?= $(BUILD_1_3)/7_eco2.odb
HANDOFF_GDS ?= $(BUILD_1_3)/7_eco2.gds
HANDOFF      = $(patsubst %/,%,$(dir $(HANDOFF_DB)))/handoff

export HANDOFF HANDOFF_THREADS HANDOFF_DB

handoff_session = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The views are made from the final database as it stands, which the
# target checks for instead of naming it as a prerequisite. A change to a
# flow script must never make the hand-off rebuild the layout that it
# describes.
handoff:
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS); do \
		test -s $$file || { echo "FAIL  $$file missing or empty (make eco2_1_3 or gds builds it)"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/netlist $(HANDOFF)/liberty $(HANDOFF)/sdc $(HANDOFF)/logs
	cp $(HANDOFF_GDS) $(HANDOFF)/pearlite.gds
	cmp $(HANDOFF_GDS) $(HANDOFF)/pearlite.gds
	cd $(SDC_DIR) && cp $(HANDOFF_SDC) $(abspath $(HANDOFF))/sdc/
	EXTRACT_DB=$(HANDOFF_DB) EXTRACT_DIR=$(HANDOFF)/spef EXTRACT_THREADS=$(HANDOFF_THREADS) \
		$(handoff_session) -log $(HANDOFF)/logs/extract.log $(FLOW_DIR)/extract.tcl
	HANDOFF_STEP=physical $(handoff_session) -log $(HANDOFF)/logs/physical.log $(FLOW_DIR)/handoff.tcl
	for corner in slow typ fast; do \
		HANDOFF_CORNER=$$corner $(handoff_session) -log $(HANDOFF)/logs/port_timing_$$corner.log \
			scripts/handoff_port_timing.tcl || exit 1; \
		for mode in beam standalone; do \
			HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(handoff_session) \
				-log $(HANDOFF)/logs/model_$${mode}_$$corner.log $(FLOW_DIR)/handoff.tcl || exit 1; \
		done; \
	done
	status=0; \
	$(PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF) --threads $(HANDOFF_THREADS) \
		> $(HANDOFF)/logs/readback.log 2>&1 || status=1; \
	cat $(HANDOFF)/logs/readback.log; \
	echo "Hand-off views in $(abspath $(HANDOFF))"; \
	exit $$status

handoff_1_3:
	$(MAKE) handoff HANDOFF_DB=$(BUILD_1_3)/7_eco2.odb HANDOFF_GDS=$(BUILD_1_3)/7_eco2.gds

# ----------------------------------------------------------------------
# Readback on bad views
# ----------------------------------------------------------------------

# The case needs the views of make handoff. It passes only when the
# readback fails on the empty model and on the cut abstract for those
# reasons.
HANDOFF_CASE = $(HANDOFF)/cases/handoff_empty_view

handoff_cases:
	mkdir -p $(HANDOFF)/cases
	$(PYTHON) tests/cases/handoff_empty_view.py --handoff $(HANDOFF) --case $(HANDOFF_CASE) \
		> $(HANDOFF_CASE).build.log
	if $(PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF_CASE) --only lef,liberty_beam_slow \
		> $(HANDOFF_CASE).log 2>&1; then exit 1; fi
	grep '^FAIL  liberty_beam_slow .*empty file$$' $(HANDOFF_CASE).log
	grep '^FAIL  lef .*read_lef.*ODB-0292' $(HANDOFF_CASE).log

# ----------------------------------------------------------------------
# Notch and pad tables for the integration notes
# ----------------------------------------------------------------------

handoff_notch:
	@test -s $(HANDOFF_DB) -a -s $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)/logs
	$(PYTHON_ODB) scripts/handoff_notch.py $(HANDOFF_DB) > $(HANDOFF)/logs/notch_database.log 2>&1 || \
		{ cat $(HANDOFF)/logs/notch_database.log; exit 1; }
	cat $(HANDOFF)/logs/notch_database.log
	set -- $$(awk '/^NOTCH/ {print $$2, $$3, $$4, $$5}' $(HANDOFF)/logs/notch_database.log) && \
	$(PYTHON_EXE) scripts/handoff_read_gds.py $(HANDOFF_GDS) --region $$1 $$2 $$3 $$4 \
		--layer-properties $(KIT_KLAYOUT)/tech/sg13g2.lyp > $(HANDOFF)/logs/notch_gds.log 2>&1 || \
		{ cat $(HANDOFF)/logs/notch_gds.log; exit 1; }
	cat $(HANDOFF)/logs/notch_gds.log

handoff_pin_table:
	@test -s $(HANDOFF_DB)
	$(PYTHON_ODB) scripts/handoff_pin_table.py --pin-order flow/pin_order.txt \
		--update doc/integration.rst $(HANDOFF_DB)
