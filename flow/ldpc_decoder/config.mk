export DESIGN_NAME = ldpc_decoder
export PLATFORM = asap7

FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
ENGINE_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/ldpc_engine/abstract

# sources
# The engine comes in as its abstract, so its RTL stays out. The clock gate
# wrapper is replaced by its ICG view.
ENGINE_ONLY_RTL = ldpc_engine.sv ldpc_engine_%.sv ldpc_cand_ram.sv ldpc_dec_rf.sv ldpc_gf16_mul.sv
export VERILOG_FILES = $(sort $(filter-out $(addprefix $(PROJECT_DIR)/rtl/,$(ENGINE_ONLY_RTL) ldpc_clock_gate.sv), \
                         $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
                       $(FLOW_SCRIPTS)/ldpc_clock_gate_icg.v
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/ldpc_decoder_flow.sdc
export DECODER_SDC_DIR = $(PROJECT_DIR)/flow/sdc

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(ENGINE_ABSTRACT_DIR)/ldpc_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_ABSTRACT_DIR)/ldpc_engine_slow.lib
# The top's GDS takes in the engine's; the engine's own macros have no layout.
ENGINE_GDS ?= $(PROJECT_DIR)/build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_ABSTRACT_DIR)/ldpc_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_ABSTRACT_DIR)/ldpc_engine_fast.lib
# the typical view is written for hand-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ENGINE_ABSTRACT_DIR)/ldpc_engine_typical.lib

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/die_decoder.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace_decoder.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan_decoder.tcl
export DECODER_CHANNEL = 10
# The stream ports' strip along the north edge (flow/scripts/floorplan_decoder.tcl),
# taken from the spine: 24 rows, of which the rows' halo cuts 4, so that the
# M6 supply pair at 286.713 um stands in it; cells only under the north pins
# and this far beyond them (um).
export DECODER_PORT_STRIP = 6.48
export DECODER_PORT_STRIP_MARGIN = 10
# input port buffers in the strip and the spine's drivers of output port
# buffers (flow/scripts/port_strip.tcl)
export DECODER_PORT_BUFFER = BUFx12f_ASAP7_75t_L
# more than half the widest channel, so that no row sliver stays in a channel
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_decoder.tcl
# M7 power straps: width, VDD to VSS spacing, pitch, offset (um). The VDD
# strap's west edge stands 0.772 um west of an engine's centre line
# (69.12 um + k 148.608 um), so that the pair straddles it.
export DECODER_M7_STRAPS = 0.544 0.456 9.288 3.332
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch_decoder.tcl
# Port buffers and long-wire buffers land under the pins, over an engine or in
# a channel, up to 135 um from the nearest spine row. Legalization may move
# them that far into the spine (x and y in um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 140}
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies_decoder.tcl
export TNS_END_PERCENT = 100
# Slew is repaired on placement and global-route estimates to 70% of the
# limit of 320 ps, because routed nets in the spine read 1.08 to 1.34 times
# their global-route estimate at sign-off (one wire buffer's input 1.83
# times). A 50% margin would give about seven times as many pins to repair.
export SLEW_MARGIN = 30

# clock tree
# The engines' clock pins are macro sinks whose views give the engine's own
# insertion delay (min and max clock tree paths), which the tree builder
# takes into its balance. Timing repair waits until the SDC is read again
# with the tree built (flow/scripts/cts_post.tcl).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LDPC_SDC = $(PROJECT_DIR)/flow/sdc/ldpc_decoder_flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree's nets keep the default routing rule (-apply_ndr none). The tree
# builder would give its upper levels a double-spacing rule, and in the middle
# of the spine those nets share the clock layers (M4 to M7) with the strip
# and long port nets that strip_layers.tcl keeps there. The router then finds
# no path inside a net's layer range that meets the rule, and global routing
# stops with GRT-0183 (heap underflow during 3D maze routing). CTS_ARGS
# replaces the arguments that the flow would give, so they stand here too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -apply_ndr none
# each engine clock pin on a leaf buffer of its own (flow/scripts/cts_post.tcl)
export LDPC_OWN_CLOCK_BUFFER_MASTERS = ldpc_engine
# clock buffers more than 10 um from their sinks' box go back to them
# (flow/scripts/cts_post.tcl)
export LDPC_CLOCK_BUFFER_REACH = 10
# registers more than 40 um from their leaf buffer go to a leaf of the same
# tree less than half as far (flow/scripts/cts_post.tcl)
export LDPC_CLOCK_SINK_REACH = 40
# leaf buffers whose registers see more than this clock slew (ps, slow
# corner, placement estimate) go up one size (flow/scripts/cts_post.tcl)
export LDPC_CLOCK_LEAF_SLEW = 40
# clock gates whose port registers' mean clock arrival is more than this
# before the clock's mean (ps, slow corner) get delay buffers in front
# (flow/scripts/cts_post.tcl)
export LDPC_PORT_SKEW_CLOCK = clk
export LDPC_PORT_SKEW_GOAL = 10
# Routing costs up to 5 ps of hold at the top, and flat timing reads hold a
# few picoseconds worse than the views.
export HOLD_SLACK_MARGIN = 10
# The scan shift paths lose up to 15 ps of hold in routing.
export LDPC_SCAN_HOLD_MARGIN = 10
# Sign-off's extraction and port reference register differ from the flow's,
# and setup on the stream ports reads about 30 ps worse at sign-off than in
# the flow's final report. Global routing takes another 16 ps off the same
# paths after the tree. Repair leaves that much room.
export SETUP_SLACK_MARGIN = 40
export SKIP_REPORT_METRICS = 1
# clock pin slew limit at the typical corner in ps, checked on the stage
# reports (flow/scripts/clock_slew_typical.tcl)
export LDPC_CLOCK_SLEW_TYPICAL = 60
# the kit's slew limit in ps, written into this level's timing views
# (flow/scripts/write_abstract.tcl)
export LDPC_VIEW_MAX_TRANSITION = 320

# routing and final report
# the wires between the port strip and the spine on M4 to M7
# (flow/scripts/strip_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/strip_layers.tcl
# and port nets longer than this, pin to farthest cell (um); output port
# buffers farther than this from their pins become DECODER_PORT_BUFFER
# (flow/scripts/cts_post.tcl, flow/scripts/strip_procs.tcl)
export LDPC_PORT_WIRE_LAYER_LENGTH = 40
# corridors between the engines within this of a side's pins lose M3 for
# global routing, over the gap and this far over each engine's free edge
# (um; flow/scripts/strip_layers.tcl)
export LDPC_CORRIDOR_REACH = 30
export LDPC_CORRIDOR_MARGIN = 3
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# M8 and M9 have no resistance in the platform, which stops the drop analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layer_rc.tcl
