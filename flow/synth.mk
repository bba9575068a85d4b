# ======================================================================
# synth.mk    ORFS synthesis of the chip netlist
# ======================================================================

ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/pearlite/base
ORFS_MAKE    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

# Synthesis reads the beam constraints alone.
SYNTH_INPUTS = $(wildcard rtl/*.sv) sdc/beam.sdc sdc/functional.tcl sdc/environment.tcl \
               flow/config.mk flow/orfs.sdc

.PHONY: synth clean-synth

synth: $(BUILD)/1_synth.v

# Tool versions
$(KEYS)/yosys.tool: FORCE
	@mkdir -p $(@D)
	@tmp=$@.$$$$; { yosys -V && echo "ORFS $(FLOW_HOME)"; } > $$tmp || { rm -f $$tmp; exit 1; }; \
	$(update_key)

KEY_OUTPUTS_1_synth = $(BUILD)/1_synth.v

# With SYNTH_NETLIST the netlist of another build folder is taken as it is.
ifdef SYNTH_NETLIST

$(KEYS)/1_synth.key: $(SYNTH_NETLIST)

$(BUILD)/1_synth.v: $(KEYS)/1_synth.key
	cp $(SYNTH_NETLIST) $@

else

$(KEYS)/1_synth.key: $(SYNTH_INPUTS) $(KEYS)/yosys.tool

# ORFS judges its results by date, which a new checkout renews, so they
# are cleared to make it synthesize whenever the key has changed. ABC
# writes its scratch files under TMPDIR, which must be a local folder.
$(BUILD)/1_synth.v: $(KEYS)/1_synth.key
	mkdir -p $(ORFS_WORK)
	$(ORFS_MAKE) clean_synth
	TMPDIR=/tmp $(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

endif

clean-synth:
	$(ORFS_MAKE) clean_synth
	rm -f $(BUILD)/1_synth.v

# ----------------------------------------------------------------------
# Logic size by unit
# ----------------------------------------------------------------------

# The RTL synthesized with its hierarchy kept, counted by unit; a report
# for the specification's size table, beside the flat flow.
.PHONY: unit_size

unit_size:
	mkdir -p $(BUILD)/unit_size
	UNIT_SIZE_DIR=$(abspath $(BUILD))/unit_size YOSYS_MAX_THREADS=$(THREADS) TMPDIR=/tmp \
		yosys -q -l $(BUILD)/unit_size/yosys.log -c scripts/unit_size.tcl
	scripts/unit_size.py --levels 2 $(addprefix $(BUILD)/unit_size/,unit_size.json crossing_match_6.json \
		crossing_match_8.json crossing_match_12.json) | tee $(BUILD)/unit_size/unit_size.txt
