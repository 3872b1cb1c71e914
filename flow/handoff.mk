# Hand-off views of the final database and the pin table, included from the top Makefile
VIEWS_DIR := $(BUILD)/views
HANDOFF_THREADS := 3

# corners of the timing models, as the kit names its libraries
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBS := $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
SLOW_CORNER := slow_1p08V_125C
TYP_CORNER := typ_1p20V_25C
FAST_CORNER := fast_1p32V_m40C

HANDOFF_ENV = THREADS=$(HANDOFF_THREADS) VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) TYP_LIB=$(TYP_LIB) \
  SRAM_TYP_LIBS="$(SRAM_TYP_LIBS)" SLOW_CORNER=$(SLOW_CORNER) TYP_CORNER=$(TYP_CORNER) FAST_CORNER=$(FAST_CORNER)

define views_check
	@mkdir -p $(VIEWS_DIR)/log
	$(PYTHON_EXE) $(FLOW_DIR)/handoff_check.py --views $(VIEWS_DIR) --design $(DESIGN) \
	  --corners $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER) --rc-max $(RC_SCALE_SLOW) --rc-min $(RC_SCALE_FAST) \
	  2>&1 | tee $(VIEWS_DIR)/log/check.log
	for part in abstract func shift; do \
	  $(HANDOFF_ENV) READBACK=$$part $(OPENROAD) $(FLOW_DIR)/handoff_readback.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/log/readback_$$part.log || exit 1; \
	done
endef

.PHONY: views views_check pin_table handoff_tables check_views_bad check_tables_bad

# views of $(FINAL_DB) into $(VIEWS_DIR), for 1.0 here and for the ECO's
# database under its own target-specific names
define write_views
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/log
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	$(HANDOFF_ENV) $(OPENROAD) $(FLOW_DIR)/handoff_views.tcl 2>&1 | tee $(VIEWS_DIR)/log/views.log
	$(HANDOFF_ENV) MODE=func MODE_SDC=$(SDC) $(OPENROAD) $(FLOW_DIR)/handoff_timing.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/log/timing_func.log
	$(HANDOFF_ENV) MODE=shift MODE_SDC=$(SHIFT_SDC) $(OPENROAD) $(FLOW_DIR)/handoff_timing.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/log/timing_shift.log
	for corner in slow typ fast; do \
	  $(HANDOFF_ENV) MODE=func MODE_SDC=$(SDC) MODEL_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/handoff_timing.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/log/model_$$corner.log || exit 1; \
	done
	$(views_check)
endef

views: $(FINAL_DB) $(FINAL_GDS)
	$(write_views)

# the read-backs alone, on views already written
views_check:
	$(views_check)

# pin table of the final database, committed as doc/pin_table.rst
# (make pin_table PIN_TABLE_RUN=R11 names the run in its heading)
PIN_TABLE ?= doc/pin_table.rst
PIN_TABLE_RUN ?=

pin_table: $(FINAL_DB)
	PIN_TABLE_DB=$(FINAL_DB) PIN_TABLE=$(PIN_TABLE) PIN_TABLE_RUN="$(PIN_TABLE_RUN)" $(OPENROAD) scripts/pin_table.tcl

# clock and power tables of the integration notes, from the own checks' reports
# (make handoff_tables HANDOFF_RUN=R14 names the run in their captions)
HANDOFF_RUN ?= this run
HANDOFF_TABLES = $(PYTHON_EXE) scripts/handoff_tables.py --run "$(HANDOFF_RUN)" --power-limit $(POWER_LIMIT)

handoff_tables: $(CHECKS_DIR)/clock.rpt $(CHECKS_DIR)/power_ratio/good/regions.txt
	$(HANDOFF_TABLES) --clock-report $(CHECKS_DIR)/clock.rpt --power-dir $(CHECKS_DIR)/power_ratio/good \
	  --clock-out doc/clock_report.rst --power-out doc/power_report.rst

# a clock report without its clk_adc lines
check_tables_bad: $(CHECKS_DIR)/clock.rpt $(CHECKS_DIR)/power_ratio/good/regions.txt
	@mkdir -p $(BAD_DIR)
	grep -v 'clk_adc' $(CHECKS_DIR)/clock.rpt > $(BAD_DIR)/clock_no_adc.rpt
	$(call expect_failure,handoff_tables,$(HANDOFF_TABLES) --clock-report $(BAD_DIR)/clock_no_adc.rpt \
	  --power-dir $(CHECKS_DIR)/power_ratio/good --clock-out $(BAD_DIR)/clock.rst --power-out $(BAD_DIR)/power.rst,^HANDOFF_TABLES FAIL)

# bad views, each a copy of the good ones with one file broken
COMMA := ,
define bad_views
	@rm -rf $(BAD_DIR)/views_$(1)
	@mkdir -p $(BAD_DIR)/views_$(1)/log
	@for file in $(VIEWS_DIR)/*; do [ -f $$file ] && ln -s $$(realpath $$file) $(BAD_DIR)/views_$(1)/; done; true
	@rm $(BAD_DIR)/views_$(1)/$(2)
	$(3) > $(BAD_DIR)/views_$(1)/$(2)
endef

check_views_bad:
	@mkdir -p $(BAD_DIR)
	$(call bad_views,spef,$(DESIGN)_rc_min.spef,true)
	$(call expect_failure,views_spef,$(MAKE) views_check VIEWS_DIR=$(BAD_DIR)/views_spef,^VIEWS FAIL $(DESIGN)_rc_min.spef is missing or empty)
	$(call bad_views,lef,$(DESIGN).lef,sed '/^  PIN VDD/$(COMMA)/^  END VDD/s/TopMetal1/Metal5/' $(VIEWS_DIR)/$(DESIGN).lef)
	$(call expect_failure,views_lef,$(MAKE) views_check VIEWS_DIR=$(BAD_DIR)/views_lef,supply pin VDD is on Metal5)
	$(call bad_views,sdc,$(DESIGN)_func.sdc,sed 's/mac_dec_valid/mac_dec_vld/' $(VIEWS_DIR)/$(DESIGN)_func.sdc)
	$(call expect_failure,views_sdc,$(MAKE) views_check VIEWS_DIR=$(BAD_DIR)/views_sdc,warnings from .read_sdc)
	$(call bad_views,model,$(DESIGN)_$(FAST_CORNER).lib,sed -e 's/\(nom_voltage *: *\)[0-9.]*/\11.32/' -e 's/$(SLOW_CORNER)/$(FAST_CORNER)/g' $(VIEWS_DIR)/$(DESIGN)_$(SLOW_CORNER).lib)
	$(call expect_failure,views_model,$(MAKE) views_check VIEWS_DIR=$(BAD_DIR)/views_model,clk_core insertion does not fall)
