export DESIGN_NAME = ldpc_engine
export PLATFORM = asap7

ENGINE_RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# sources
# The clock gate wrapper is replaced by its ICG view, and the macros come in
# as Liberty black boxes.
export VERILOG_FILES = $(sort $(wildcard $(ENGINE_RTL_DIR)/ldpc_engine*.sv)) \
                       $(ENGINE_RTL_DIR)/ldpc_gf16_mul.sv \
                       $(ENGINE_RTL_DIR)/ldpc_cand_ram.sv \
                       $(ENGINE_RTL_DIR)/ldpc_dec_rf.sv \
                       $(FLOW_SCRIPTS)/ldpc_clock_gate_icg.v
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/ldpc_engine_flow.sdc
export ENGINE_SDC_DIR = $(PROJECT_DIR)/flow/sdc
export ENGINE_SCAN_SDC = $(PROJECT_DIR)/flow/sdc/ldpc_engine_scan_shift.sdc

# libraries
# RVT is loaded for ICGx1_ASAP7_75t_R only. LVT is named first, so it gives
# the flops, the clock buffers and the hold buffers.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical view is written for the top's sign-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# No adder map and -noabc leave the arithmetic to ABC's speed script, which
# places the engine within 40 ps of the period in LVT alone. ABC_AREA = 1
# (delay mapping at much more area) is not needed.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# floorplan
# Synthesis gives 5,457 um2 of cells (44,373 cells, 4,615 flops) and the
# macros 3,043 um2 (four 16.72 x 42 um banks and one 8.36 x 28 um regfile).
# Placement, with the scan flops swapped in and port and repair buffers,
# brings the cells to 5,815 um2. At 53% the core is
# (5,815 + 3,043) / 0.53 = 16,713 um2. The core is 133.92 x 125.28 um
# (16,777 um2, aspect 1.07), a multiple of 0.432 um across and 2.16 um up so
# that macros on that grid keep their pins on track, with a 2.16 um margin.
export DIE_AREA = 0 0 138.24 129.6
export CORE_AREA = 2.16 2.16 136.08 127.44
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan_engine.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_engine.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Repair keeps slews 20% inside the limits. The scan_en tree is sized on
# placement estimates, and routing can take its scan enable pins about 10%
# past the 320 ps limit.
export SLEW_MARGIN = 20

# clock tree
# The tree is built on an estimate of M5 wires (flow/scripts/cts_pre.tcl).
# The macros' clock pins are taken off for the build and hung on the nearest
# leaf of the register tree afterwards, so that banks and registers see one
# arrival. Timing repair waits until the SDC is read again with the tree
# built (flow/scripts/cts_post.tcl), since the port budgets follow the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LDPC_SDC = $(SDC_FILE)
export LDPC_DETACH_CLOCK_MASTERS = fakeram_256x64 fakeregfile_64x64
# the input slew in ps that the engine's SDC assumes at every input, written
# into its timing views as their slew limit (flow/scripts/write_abstract.tcl),
# 20 ps under the kit's 320 for the wire from a pin to its port buffer
export LDPC_VIEW_MAX_TRANSITION = 300
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold inside a partition reads a few picoseconds worse in flat timing than
# alone, and routing takes up to 12 ps of hold off a bank's write data, so
# the engine keeps 20 ps of hold margin.
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
# clock pin slew limit at the typical corner in ps, checked on the stage
# reports (flow/scripts/clock_slew_typical.tcl)
export LDPC_CLOCK_SLEW_TYPICAL = 60

# routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
