# Release 1.1: the functional ECO on release 1.0's final database,
# included from the top Makefile. The RTL and bench changes are the patches
# in eco/, applied to a copy under $(ECO_BUILD)/src; rtl/, tb/ and the 1.0
# flow stay as they are, so the 1.0 stages above still rebuild 1.0.
ECO_BUILD := $(BUILD)/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_SRC)/design.json
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_TB_FILES := $(shell find tb -type f | sort)

.PHONY: eco_src eco_before eco_synth

eco_src: $(ECO_DESIGN_JSON)
eco_before: $(ECO_BUILD)/before/design.json
eco_synth: $(ECO_SYNTH_NETLIST)

# The patched copy: rtl/, tb/ and the design description, patched in order,
# with the description's paths pointed at the copy.
$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(DESIGN_JSON) $(ECO_PATCHES) eco/copy.py)

$(ECO_DESIGN_JSON): $(ECO_BUILD)/src.sha
	python3 eco/copy.py --out $(ECO_SRC) --design $(DESIGN_JSON) $(ECO_PATCHES)

# the ECO's bench on release 1.0's RTL: every patch but the RTL's
$(ECO_BUILD)/before.sha: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(DESIGN_JSON) $(ECO_PATCHES) eco/copy.py)

$(ECO_BUILD)/before/design.json: $(ECO_BUILD)/before.sha
	python3 eco/copy.py --out $(ECO_BUILD)/before --design $(DESIGN_JSON) $(filter-out eco/rtl%,$(ECO_PATCHES))

# the patched RTL, synthesized by the 1.0 script: files.synth of the ECO's
# sign-off configuration, and the source of the changed logic
$(ECO_BUILD)/synth/inputs.sha: $(ECO_DESIGN_JSON) FORCE
	$(call stamp,$(ECO_DESIGN_JSON) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON) 2>/dev/null) $(FLOW_DIR)/synth.tcl $(ABC_SCRIPT),$(SYNTH_VARS))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha
	BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) TMPDIR=/tmp yosys -c $(FLOW_DIR)/synth.tcl > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth/summary.rpt

# layout stages and own checks of the ECO
include eco/physical.mk
