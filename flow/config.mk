FRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FRS_FLOW := $(FRS_ROOT)/flow
FRS_KIT  := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = frs
export PLATFORM    = asap7
export FRS_ROOT
export FRS_FLOW

# design
FLOW_BANKS ?= 6
FRS_RTL    ?= $(addprefix $(FRS_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FRS_ROOT)/design.json))
FRS_SDC    ?= $(FRS_ROOT)/constraints/func.sdc

export VERILOG_FILES      = $(FRS_RTL)
export VERILOG_TOP_PARAMS = FLOW_BANKS $(FLOW_BANKS)
export SDC_FILE           = $(FRS_SDC)
export FRS_SDC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
FRS_MACROS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(FRS_MACROS),$(FRS_KIT)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FRS_MACROS),$(FRS_KIT)/lib/NLDM/$(m).lib)

# libraries and corners
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FRS_FLOW)/frs/setup.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
# The core is 3:2 and holds the scan netlist of the first synthesis at six flow banks at 52%:
# 13,790 um2 of cells and 19,911 um2 of SRAMs in 311.742 x 207.9 um.
FRS_DIE_WIDTH   ?= 313.902
FRS_DIE_HEIGHT  ?= 210.06
FRS_CORE_MARGIN ?= 1.08
export FRS_DIE_WIDTH FRS_DIE_HEIGHT FRS_CORE_MARGIN
export DIE_AREA  = 0 0 $(FRS_DIE_WIDTH) $(FRS_DIE_HEIGHT)
export CORE_AREA = $(FRS_CORE_MARGIN) $(FRS_CORE_MARGIN) \
  $(shell echo "$(FRS_DIE_WIDTH) - $(FRS_CORE_MARGIN)" | bc) $(shell echo "$(FRS_DIE_HEIGHT) - $(FRS_CORE_MARGIN)" | bc)

# floorplan steps
export PRE_FLOORPLAN_TCL    = $(FRS_FLOW)/frs/scan.tcl
export FOOTPRINT_TCL        = $(FRS_FLOW)/frs/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FRS_FLOW)/frs/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FRS_FLOW)/frs/pass_through.tcl
export PDN_TCL              = $(FRS_FLOW)/frs/pdn.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FRS_FLOW)/frs/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FRS_FLOW)/frs/supplies.tcl

# clock tree
export PRE_CTS_TCL  = $(FRS_FLOW)/frs/clock.tcl
export POST_CTS_TCL = $(FRS_FLOW)/frs/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# routing
# Each detailed-route pass over the whole block takes about 50 minutes on 8 threads; later passes
# work only round the remaining faults. The pass count is bounded so that the stage always ends
# with a database, and what is left is repaired in the ECO stage or listed.
export DETAILED_ROUTE_END_ITERATION = 24
# The same arguments that the flow builds from that bound, with a fault report after every pass
# instead of every fifth, so that the faults left after the first passes can be read by place.
export DETAILED_ROUTE_ARGS = -droute_end_iter 24 -verbose 1 -drc_report_iter_step 1
export PRE_GLOBAL_ROUTE_TCL  = $(FRS_FLOW)/frs/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FRS_FLOW)/frs/supplies.tcl
export POST_FILLCELL_TCL     = $(FRS_FLOW)/frs/supplies.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FRS_FLOW)/frs/final.tcl

# timing repair
export SETUP_SLACK_MARGIN = 0
# Routed wires came out slower than the placement estimate: 90 pins over the 320 ps slew limit
# at the slow corner in route-1, the worst 352 ps on a port buffer and 351 ps at the far end of a
# 98-load net. Repair aims 20% under the limit.
export SLEW_MARGIN = 20
export TNS_END_PERCENT    = 100

# The metrics reports after each stage time every path of a flop-heavy netlist and take
# minutes; make timing reports a saved stage instead.
export SKIP_REPORT_METRICS = 1
