# tse_engine flow settings, by stage

TOP            ?= tse_engine
RTL_DIR        ?= rtl
VERILOG_FILES  ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
THREADS        ?= 4

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# Vt plan: the first flavour gives flops, ties and clock buffers
VT_LIST        ?= LVT RVT SLVT
VT_TAGS        := $(patsubst %VT,%,$(VT_LIST))
PRIMARY_TAG    := $(firstword $(VT_TAGS))
LIB_FILES      := $(foreach t,$(VT_TAGS),\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(t)VT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(t)VT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS     := $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
MACRO_LEFS     := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# synthesis
CLOCK_PERIOD_PS ?= 1250
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOP_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_TAG)VT_SS_nldm_220123.lib
LCU_MAP        := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
SLVT_LIMIT_PCT ?= 32

# floorplan
CORE_UTILIZATION ?= 0.54
ASPECT_RATIO   ?= 1.5
DIE_MARGIN     ?= 2.16

# macros
MACRO_CHANNEL  ?= 18
MACRO_HALO     ?= 2
MACRO_MIN_GAP  ?= 14

# pins
PIN_LAYER_HOR  ?= M4
PIN_LAYER_VER  ?= M5

# routing
MIN_ROUTING_LAYER     ?= M2
MAX_ROUTING_LAYER     ?= M7
MIN_CLK_ROUTING_LAYER ?= M4
TRACE_LAYER           ?= M6

# placement
PLACE_DENSITY  ?= 0.62
SCAN_CHAINS    ?= 16

# corners after placement: slow for setup, fast for hold
FAST_LIB_FILES := $(foreach t,$(VT_TAGS),\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(t)VT_FF_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_FF_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(t)VT_FF_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_FF_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_FF_nldm_211120.lib.gz)

# clock tree
CTS_BUFFERS    ?= BUFx12_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx4_ASAP7_75t_$(PRIMARY_TAG)
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_$(PRIMARY_TAG)
SRAM_CLOCK_GATE ?= ICGx5_ASAP7_75t_$(PRIMARY_TAG)
# delay of one BUFx12 delay buffer at SS, rounded, for padding early gates
CTS_PAD_DELAY_PS ?= 20
# layers whose resistance and capacitance the clock wire estimate takes, and
# whether those are the fitted values of flow/grt_rc.tcl (1) or the platform's
CTS_WIRE_LAYERS ?= M5
CTS_WIRE_FITTED ?= 0
# scan chains regrouped by leaf of the tree after it is built (1) or not
CTS_SCAN_REORDER ?= 1
# the kit's delay cells, freed for hold repair (flow/hold_cells.tcl)
HOLD_DELAY_CELLS ?= $(foreach n,1 2 3 4,HB$(n)xp67_ASAP7_75t_$(HOLD_CELL_TAG))
HOLD_CELL_TAG := R
HOLD_MARGIN_PS ?= 10
# Hold at global route. Runs r2 and r3 lost 14.5 ps (SRAM inputs) and 12.6 ps
# (a scan input) from this estimate to the routed hold at the worst endpoint,
# and releases up to 1.1 kept 15 ps here. In run r6, from the global-route
# estimate to extraction at FF, scan inputs lost 0.5 ps at the median, 4.7 ps
# at the 99th percentile and 14.9 ps at most, data inputs 1.2, 13.7 and
# 23.9 ps (scripts/hold_loss.py). Applied to r6's endpoints, a margin of 10 ps
# leaves the same one data input under 5 ps after routing as 15 ps did (the
# ECO's repair on extracted parasitics takes it), and 6 ps would leave 67, so
# the repair keeps 10 ps. SRAM inputs keep their own margin below.
HOLD_MARGIN_GRT_PS ?= 10
SRAM_HOLD_MARGIN_PS ?= 25
SETUP_MARGIN_CTS_PS ?= 20

# routing and fill
ROUTE_ADJUSTMENT ?= 0.25
SETUP_MARGIN_GRT_PS ?= 15
SLEW_MARGIN_PCT ?= 30
CAP_MARGIN_PCT  ?= 20
MAX_FANOUT_GRT  ?= 64

# post-route ECO on the routed database. Its routing keeps every net's guides,
# so that the router can move kept wires next to its markers; on run r4's
# database it ended with no violation (run r5). The final stage takes the
# ECO's database; FINAL_FROM = 5_2_route skips the ECO.
ECO_SLEW_MARGIN_PCT ?= 20
# hold margin of the ECO's repair: sign-off's goal is 5 ps at FF, and in run
# r5 the worst endpoint ended 0.7 ps above the 3 ps used then
ECO_HOLD_MARGIN_PS ?= 6
ECO_NEIGHBOUR_HALO_UM ?=
# width of the window into which the ECO balances core_clk's flops at SS by
# stepping clock cells between Vt flavours (flow/clock_balance.tcl), below
# the clock range target of 35 ps to leave room for the ECO's own wires
CLOCK_BALANCE_RANGE_PS ?= 30
FINAL_FROM     ?= 5_3_eco
DETAIL_ROUTE_ITERATIONS ?= 64
FILL_CELLS     := $(foreach t,$(VT_TAGS),DECAPx10_ASAP7_75t_$(t) DECAPx6_ASAP7_75t_$(t) DECAPx4_ASAP7_75t_$(t) \
                    DECAPx2_ASAP7_75t_$(t) DECAPx1_ASAP7_75t_$(t) FILLER_ASAP7_75t_$(t) FILLERxp5_ASAP7_75t_$(t))

# stream out: the SRAM has no layout in the kit, so it stays an empty cell
GDS_FILES      := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram_256x64
PYTHON_EXE     ?= python3
