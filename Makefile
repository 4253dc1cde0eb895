include flow/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD   ?= build/$(TOP)
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps

export TOP VERILOG_FILES THREADS PLATFORM_DIR LIB_FILES MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export PRIMARY_TAG CLOCK_PERIOD_PS DONT_USE_CELLS FLOP_LIB LCU_MAP SLVT_LIMIT_PCT
export CORE_UTILIZATION ASPECT_RATIO DIE_MARGIN MACRO_CHANNEL MACRO_HALO MACRO_MIN_GAP
export PIN_LAYER_HOR PIN_LAYER_VER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TRACE_LAYER
export PLACE_DENSITY SCAN_CHAINS FAST_LIB_FILES CTS_BUFFERS CTS_ROOT_BUFFER SRAM_CLOCK_GATE CTS_PAD_DELAY_PS HOLD_MARGIN_PS HOLD_MARGIN_GRT_PS SRAM_HOLD_MARGIN_PS
export CTS_WIRE_LAYERS CTS_WIRE_FITTED CTS_SCAN_REORDER HOLD_DELAY_CELLS
export ROUTE_ADJUSTMENT DETAIL_ROUTE_ITERATIONS FILL_CELLS
export SETUP_MARGIN_CTS_PS SETUP_MARGIN_GRT_PS SLEW_MARGIN_PCT CAP_MARGIN_PCT MAX_FANOUT_GRT ECO_SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_NEIGHBOUR_HALO_UM CLOCK_BALANCE_RANGE_PS FINAL_FROM
export BUILD_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# The stages after placement run with more threads, pinned as well.
LATE_THREADS ?= 8
OPENROAD_LATE := openroad -no_init -no_splash -exit -threads $(LATE_THREADS)
ROUTE_THREADS ?= 12

.PHONY: all synth floorplan place cts route eco gds views signoff report ci-flow check-floorplan check-scan placement-picture unit-flow clean FORCE
all: report

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_6_scan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
gds: $(BUILD)/final.gds
report: $(REPORTS)/summary.txt

# A stage runs again when the content of its inputs or settings changes, not
# their dates: each stamp holds a hash and is rewritten only when it differs.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sha: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# $(call run,LOG,COMMAND)
run = mkdir -p $(LOGS) $(REPORTS) && $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }

KIT                := $(LIB_FILES) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SETTINGS_SYNTH     := $(TOP) $(KIT) $(FLOP_LIB) $(LCU_MAP) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS)
SETTINGS_FLOORPLAN := $(CORE_UTILIZATION) $(ASPECT_RATIO) $(DIE_MARGIN)
SETTINGS_MACROS    := $(MACRO_CHANNEL) $(MACRO_HALO) $(MACRO_MIN_GAP)
SETTINGS_PINS      := $(PIN_LAYER_HOR) $(PIN_LAYER_VER)
SETTINGS_PLACE     := $(PLACE_DENSITY) $(SCAN_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                      $(MIN_CLK_ROUTING_LAYER) $(TRACE_LAYER)
COMMON             := flow/load.tcl

$(eval $(call stamp,synth,flow/synth.tcl $(VERILOG_FILES),$(SETTINGS_SYNTH)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(COMMON) $(BUILD)/synth.v,$(KIT) $(SETTINGS_FLOORPLAN)))
$(eval $(call stamp,macros,flow/macros.tcl $(COMMON) $(BUILD)/2_1_floorplan.odb,$(SETTINGS_MACROS)))
$(eval $(call stamp,pins,flow/pins.tcl $(COMMON) $(BUILD)/2_2_macros.odb,$(SETTINGS_PINS)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(COMMON) $(BUILD)/2_3_pins.odb,$(MACRO_HALO)))
$(eval $(call stamp,taps,flow/taps.tcl $(COMMON) $(BUILD)/2_4_pdn.odb,$(MACRO_HALO)))
$(eval $(call stamp,scan,flow/scan_replace.tcl $(COMMON) $(BUILD)/2_5_taps.odb,))
$(eval $(call stamp,place,flow/place.tcl $(COMMON) constraints/flow.sdc $(BUILD)/2_6_scan.odb,$(KIT) $(SETTINGS_PLACE)))
$(eval $(call stamp,stitch,flow/scan_stitch.tcl $(COMMON) constraints/flow.sdc $(BUILD)/3_1_global.odb $(BUILD)/synchronizers.txt,$(KIT) $(SETTINGS_PLACE)))
LATE   := flow/corners.tcl $(COMMON) constraints/flow.sdc
CLOCK  := flow/clock_wire.tcl flow/clock_levels.tcl flow/scan_reorder.tcl flow/hold_cells.tcl
$(eval $(call stamp,cts,flow/cts.tcl $(CLOCK) $(LATE) $(BUILD)/3_place.odb $(BUILD)/synchronizers.txt,$(KIT) $(FAST_LIB_FILES) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(SRAM_CLOCK_GATE) $(CTS_PAD_DELAY_PS) $(CTS_WIRE_LAYERS) $(CTS_WIRE_FITTED) $(CTS_SCAN_REORDER) $(LATE_THREADS)))
$(eval $(call stamp,cts_repair,flow/cts_repair.tcl $(CLOCK) $(LATE) $(BUILD)/4_1_cts.odb,$(KIT) $(FAST_LIB_FILES) $(HOLD_MARGIN_PS) $(SRAM_HOLD_MARGIN_PS) $(SETUP_MARGIN_CTS_PS) $(CTS_WIRE_LAYERS) $(CTS_WIRE_FITTED) $(HOLD_DELAY_CELLS) $(LATE_THREADS)))
$(eval $(call stamp,grt,flow/grt.tcl flow/grt_rc.tcl $(CLOCK) $(LATE) $(BUILD)/4_cts.odb,$(KIT) $(FAST_LIB_FILES) $(HOLD_MARGIN_GRT_PS) $(SRAM_HOLD_MARGIN_PS) $(SETUP_MARGIN_GRT_PS) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(MAX_FANOUT_GRT) $(ROUTE_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(HOLD_DELAY_CELLS) $(LATE_THREADS)))
$(eval $(call stamp,drt,flow/drt.tcl $(LATE) $(BUILD)/5_1_grt.odb,$(DETAIL_ROUTE_ITERATIONS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_THREADS)))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_route.sh flow/hold_cells.tcl flow/clock_balance.tcl flow/clock_levels.tcl $(LATE) $(BUILD)/5_2_route.odb,$(KIT) $(FAST_LIB_FILES) $(CLOCK_BALANCE_RANGE_PS) $(HOLD_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SLEW_MARGIN_PCT) $(ECO_NEIGHBOUR_HALO_UM) $(ROUTE_ADJUSTMENT) $(DETAIL_ROUTE_ITERATIONS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(HOLD_DELAY_CELLS) $(LATE_THREADS) $(ROUTE_THREADS)))
$(eval $(call stamp,final,flow/final.tcl $(CLOCK) $(LATE) $(BUILD)/$(FINAL_FROM).odb,$(FILL_CELLS) $(FINAL_FROM)))
$(eval $(call stamp,gds,$(BUILD)/final.def $(GDS_FILES),$(GDS_ALLOW_EMPTY)))
$(eval $(call stamp,report,flow/report.tcl $(COMMON) $(wildcard constraints/*.sdc) $(BUILD)/3_place.odb,$(KIT) $(SLVT_LIMIT_PCT)))

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@echo "synth: $(words $(VERILOG_FILES)) files"
	@$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@grep -A3 'Chip area for module' $(REPORTS)/synth_stat.txt | head -3

$(BUILD)/synchronizers.txt: $(BUILD)/synth.v

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	@$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/2_2_macros.odb: $(STAMPS)/macros.sha
	@$(call run,2_2_macros,$(OPENROAD) flow/macros.tcl)

$(BUILD)/2_3_pins.odb: $(STAMPS)/pins.sha
	@$(call run,2_3_pins,$(OPENROAD) flow/pins.tcl)

$(BUILD)/2_4_pdn.odb: $(STAMPS)/pdn.sha
	@$(call run,2_4_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/2_5_taps.odb: $(STAMPS)/taps.sha
	@$(call run,2_5_taps,$(OPENROAD) flow/taps.tcl)

$(BUILD)/2_6_scan.odb: $(STAMPS)/scan.sha
	@$(call run,2_6_scan,$(OPENROAD) flow/scan_replace.tcl)

$(BUILD)/3_1_global.odb: $(STAMPS)/place.sha
	@$(call run,3_1_global,$(OPENROAD) flow/place.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/stitch.sha
	@$(call run,3_2_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts.sha
	@$(call run,4_1_cts,THREADS=$(LATE_THREADS) $(OPENROAD_LATE) flow/cts.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts_repair.sha
	@$(call run,4_2_cts_repair,THREADS=$(LATE_THREADS) $(OPENROAD_LATE) flow/cts_repair.tcl)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	@$(call run,5_1_grt,THREADS=$(LATE_THREADS) $(OPENROAD_LATE) flow/grt.tcl)

$(BUILD)/5_2_route.odb: $(STAMPS)/drt.sha
	@$(call run,5_2_route,THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/drt.tcl)

# Post-route ECO in three sessions: extraction, repair, and routing of the
# changed nets
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	@$(call run,5_3_eco_extract,ECO_STEP=extract THREADS=$(LATE_THREADS) $(OPENROAD_LATE) flow/eco.tcl)
	@$(call run,5_3_eco_repair,ECO_STEP=repair THREADS=$(LATE_THREADS) $(OPENROAD_LATE) flow/eco.tcl)
	@mkdir -p $(LOGS) && THREADS=$(ROUTE_THREADS) flow/eco_route.sh $(LOGS)/5_3_eco_route.log openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

$(BUILD)/final.odb: $(STAMPS)/final.sha
	@$(call run,6_final,THREADS=$(LATE_THREADS) $(OPENROAD_LATE) flow/final.tcl)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is generated beside it.
$(BUILD)/final.gds: $(STAMPS)/gds.sha
	@$(call run,6_lyt,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD))
	@$(call run,6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(BUILD)/final.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@mv -f $(BUILD)/final.tmp.gds $@
	@ls -l $@

# Everything to GDS, the project's own checks on the final database and
# netlist, then the full sign-off run. Every step runs, so that one failure
# hides nothing; the summary names each that failed.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds
	@mkdir -p $(LOGS); failed=""; \
	for check in physical clock views scan latency reset_x; do \
	  case $$check in \
	    physical) command="bash scripts/check_physical.sh" ;; \
	    clock)    command="bash scripts/check_clock.sh" ;; \
	    views)    command="$(MAKE) --no-print-directory views" ;; \
	    scan)     command="bash scripts/check_scan.sh $(BUILD)/final.v $(REPORTS)/scan_chains.txt" ;; \
	    latency)  command="bash scripts/check_latency.sh" ;; \
	    reset_x)  command="bash scripts/check_reset_x.sh" ;; \
	  esac; \
	  if $$command > $(LOGS)/check_$$check.log 2>&1; then echo "$$check: PASS"; \
	  else echo "$$check: FAIL, see $(LOGS)/check_$$check.log"; failed="$$failed $$check"; fi; \
	done; \
	signoff run signoff/tse_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1; \
	tail -1 $(LOGS)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || failed="$$failed signoff"; \
	echo "failed:$${failed:- none}"; [ -z "$$failed" ]

# Timing and checks in each mode: flow.sdc is the flow's own, func.sdc and
# shift.sdc are sign-off's.
$(REPORTS)/summary.txt: $(STAMPS)/report.sha
	@mkdir -p $(LOGS) $(REPORTS); rm -f $@; status=0; \
	for mode in flow func shift; do \
	  MODE=$$mode $(OPENROAD) flow/report.tcl > $(LOGS)/4_report_$$mode.log 2>&1 || status=1; \
	  cat $(REPORTS)/summary_$$mode.txt >> $@.new; \
	done; \
	cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# Everything through global placement, failing on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an open supply pin.
ci-flow: report check-floorplan

# Shifts a pattern through every chain of the placed netlist
check-scan: $(BUILD)/3_place.odb
	@$(call run,3_place_netlist,STAGE=3_place $(OPENROAD) flow/netlist.tcl)
	@bash scripts/check_scan.sh $(BUILD)/3_place.v $(REPORTS)/scan_chains.txt

check-floorplan: $(BUILD)/3_place.odb
	@$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@tail -3 $(LOGS)/check_floorplan.log

# Cells coloured by unit on any placed or later database. The database is
# not a prerequisite, so that asking for a picture never starts the flow.
PICTURE_ODB ?= $(BUILD)/3_place.odb
PICTURE     ?= $(BUILD)/placed.png
placement-picture:
	@test -f $(PICTURE_ODB) || { echo "placement-picture: $(PICTURE_ODB) does not exist"; exit 1; }
	@$(call run,placement_dump,ODB=$(PICTURE_ODB) DUMP_DIR=$(BUILD)/placement_dump $(OPENROAD) scripts/placement_dump.tcl)
	@$(PYTHON_EXE) scripts/placement_png.py $(BUILD)/placement_dump $(PICTURE)

# Unit geometry, wire length and setup slack between the units of the
# routed database
FLOW_PAIRS := tables:evaluator evaluator:tables evaluator:accumulators evaluator:buffer accumulators:buffer \
              buffer:accumulators buffer:normalizers normalizers:register_file register_file:solver \
              solver:register_file solver:evaluator solver:sequencer sequencer:evaluator sequencer:result_buffer
unit-flow:
	@for file in $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef $(REPORTS)/loops.txt; do \
	  test -f $$file || { echo "unit-flow: $$file does not exist"; exit 1; }; done
	@$(call run,unit_dump,ODB=$(BUILD)/final.odb DUMP_DIR=$(BUILD)/unit_dump $(OPENROAD) scripts/placement_dump.tcl)
	@python3 scripts/placement_units.py $(BUILD)/unit_dump $(BUILD)/unit_dump/units.tsv
	@python3 scripts/unit_flow.py $(BUILD)/unit_dump --def $(BUILD)/final.def --pairs "$(FLOW_PAIRS)" \
	  --loops $(REPORTS)/loops.txt --out $(REPORTS)/unit_flow.txt > /dev/null
	@$(call run,unit_timing,ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef UNITS=$(BUILD)/unit_dump/units.tsv \
	  TIMING_DIR=$(REPORTS)/unit_timing PAIRS="$(FLOW_PAIRS)" $(OPENROAD) scripts/unit_timing.tcl)
	@cat $(REPORTS)/unit_timing/pairs.tsv

# Hand-off views of the final layout, each read back against the final
# database. The loop table comes from the physical check, so views run
# after it.
VIEWS     := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
STA       := sta -no_init -no_splash -exit -threads $(THREADS)

# The model is compared at the block's own loads and input slews, so only
# the Liberty number format and the interpolation of the clock-to-output
# tables between load points are left, well within a fifth of the 10 ps
# hold uncertainty.
MODEL_TOLERANCE_PS ?= 2
export MODEL_TOLERANCE_PS

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v _pg.v _ss.spef _ff.spef _ss.lib _ff.lib _func.sdc _shift.sdc) \
              $(VIEWS)/loops.txt
VIEW_CHECKS := $(addprefix $(REPORTS)/views_,gds.txt lef.txt netlist_spef.txt pg.txt sdc_func.txt sdc_shift.txt \
               timing_ss.txt timing_ff.txt loops.txt)

.PHONY: views
views: $(REPORTS)/views.txt

$(eval $(call stamp,views_physical,flow/views_physical.tcl $(COMMON) $(BUILD)/final.odb,$(KIT)))
$(eval $(call stamp,views_sdc,flow/views_sdc.tcl $(LATE) constraints/func.sdc constraints/shift.sdc $(BUILD)/final.odb $(BUILD)/final.spef,$(KIT) $(FAST_LIB_FILES)))
$(eval $(call stamp,views_model,flow/views_model.tcl scripts/views_ports.tcl $(BUILD)/final.odb $(BUILD)/final.spef constraints/func.sdc,$(KIT) $(FAST_LIB_FILES)))

# GDS and SPEF as written by the flow. The kit has one extraction rules
# file, so both corners' SPEFs are the same extraction.
$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp -p $< $@

$(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef: $(BUILD)/final.spef
	@mkdir -p $(VIEWS)
	cp -p $< $@

$(VIEWS)/$(TOP).lef: $(STAMPS)/views_physical.sha
	@$(call run,views_physical,$(OPENROAD) flow/views_physical.tcl)

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v $(VIEW_WORK)/pins_database.txt $(VIEW_WORK)/cells_database.txt: $(VIEWS)/$(TOP).lef

$(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/views_sdc.sha $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef
	@$(call run,views_sdc_$*,MODE=$* $(OPENROAD) flow/views_sdc.tcl)

# One session per corner, with that corner's libraries only
$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views_model.sha $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_%.spef
	@$(call run,views_model_$*,VIEW_CORNER=$* $(OPENROAD) flow/views_model.tcl)

# Read-back checks. Each removes its report first and may fail without
# stopping the others, and the summary below fails on any report that is
# missing or does not end in a pass.
$(REPORTS)/views_gds.txt: $(VIEWS)/$(TOP).gds $(VIEW_WORK)/cells_database.txt scripts/views_gds_check.py
	-@rm -f $@; $(call run,views_gds,$(PYTHON_EXE) scripts/views_gds_check.py $< $(VIEW_WORK)/cells_database.txt $(TOP) $(GDS_ALLOW_EMPTY) $@)

$(REPORTS)/views_lef.txt: $(VIEWS)/$(TOP).lef scripts/views_lef_check.tcl doc/interface.rst
	-@rm -f $@; $(call run,views_lef,$(OPENROAD) scripts/views_lef_check.tcl)

$(REPORTS)/views_netlist_spef.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef scripts/views_netlist_check.tcl
	-@rm -f $@; $(call run,views_netlist_spef,$(STA) scripts/views_netlist_check.tcl)

$(REPORTS)/views_pg.txt: $(VIEWS)/$(TOP)_pg.v scripts/views_pg_check.py
	-@rm -f $@; $(call run,views_pg,$(PYTHON_EXE) scripts/views_pg_check.py $< $(VIEW_WORK)/cells_database.txt $@)

$(REPORTS)/views_sdc_%.txt: $(VIEWS)/$(TOP)_%.sdc $(VIEWS)/$(TOP).v scripts/views_sdc_check.tcl
	-@rm -f $@; $(call run,views_sdc_check_$*,MODE=$* $(STA) scripts/views_sdc_check.tcl)

$(REPORTS)/views_timing_%.txt: $(VIEWS)/$(TOP)_%.lib scripts/views_model_check.tcl scripts/views_ports.tcl
	-@rm -f $@; $(call run,views_timing_$*,VIEW_CORNER=$* $(STA) scripts/views_model_check.tcl)

$(VIEWS)/loops.txt: $(REPORTS)/loops.txt $(BUILD)/final.odb $(BUILD)/final.spef scripts/views_loops.sh
	-@rm -f $@ $(REPORTS)/views_loops.txt; $(call run,views_loops,bash scripts/views_loops.sh $< $(BUILD)/final.odb \
	  $(BUILD)/final.spef $@ $(REPORTS)/views_loops.txt)

$(REPORTS)/views_loops.txt: $(VIEWS)/loops.txt

# The summary is written on every run, so that a report left by a failed
# check is never taken for a pass.
$(REPORTS)/views.txt: $(VIEW_FILES) $(VIEW_CHECKS) FORCE
	@rm -f $@ $@.failed; failed=""; \
	{ echo "Views of $(TOP) from $(BUILD)/final.odb; both SPEF corners come from the kit's one extraction rules file ($(notdir $(PLATFORM_DIR))/rcx_patterns.rules)"; \
	  for view in $(VIEW_FILES); do \
	    if [ -s $$view ]; then printf '%-12s %s\n' "$$(du -h $$view | cut -f1)" $$view; \
	    else echo "MISSING $$view"; failed="$$failed $$view"; fi; \
	  done; \
	  for check in $(VIEW_CHECKS); do \
	    verdict=$$(tail -1 $$check 2>/dev/null); echo "$$(basename $$check .txt): $${verdict:-no verdict}"; \
	    case "$$verdict" in "RESULT PASS"*) ;; *) failed="$$failed $$check" ;; esac; \
	  done; \
	  echo "failed:$${failed:- none}"; } > $@.new; \
	cat $@.new; if [ -z "$$failed" ]; then mv $@.new $@; else mv $@.new $@.failed; exit 1; fi

clean:
	rm -rf $(BUILD)

FORCE:
