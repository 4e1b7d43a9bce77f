# Runs repeat only at a fixed thread count, so the project Makefile passes NUM_CORES.
ifeq ($(strip $(NUM_CORES)),)
  $(error NUM_CORES is not set: pass it on the flow's command line)
endif
ifeq ($(strip $(FLOW_DIR)),)
  $(error FLOW_DIR is not set: config.mk sets it before including timing.mk)
endif

# CONSTRAINTS
# SDC_FILE is erased after synthesis, so the hooks find the constraints by these names.
export BLOCK_SDC_FILE = $(FLOW_DIR)/constraints/barometer_uge.sdc
export REPAIR_SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export SDC_FILE = $(REPAIR_SDC_FILE)

# SYNTHESIS
# The RTL uses packages and packed arrays that only the slang reader takes.
export SYNTH_HDL_FRONTEND = slang
# The flow reads the period for ABC from the SDC by pattern, which finds nothing in flow.sdc.
export ABC_CLOCK_PERIOD_IN_PS = 833
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis keeps the RTL's register paths (gen_bank[0].u_sram_bank.addr_q) as
# flat instance names, which the floorplan, scan, depth and crossing checks look up.
export SYNTH_HIERARCHICAL = 0

# Vt ORDER
# The first Vt gives the flip-flops, ties, fill and hold buffers. SLVT is named last,
# and scripts/check_vt_share.tcl holds it to 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# CELLS
# The platform assigns DONT_USE_CELLS after this file is read, so the project Makefile
# gives the flow DONT_USE_CELLS='$$(SCAN_DONT_USE_CELLS)' on its command line.
# DFFHQx4 has no scan twin. SDFH stays free so that repair can size the swapped flops.
export SCAN_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# The plan's clock tree targets. With one buffer size, 50 um leaf clusters and gated
# branches free to differ in depth, the port registers spread 51 ps after the tree of
# R07 and 67 ps at sign-off. Leaves of at most 20 sinks within 30 um and balanced levels
# brought that to 32 ps on the same placement (run R08).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 30

# REPAIR
# The hooks repair after the tree, once the port delays follow it.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 15 ps at both corners. R07 lost up to 13 ps of hold between global
# route and sign-off's extracted timing on the SRAM inputs, and under 10 ps elsewhere.
export HOLD_SLACK_MARGIN = 15
# Setup is repaired to 10 ps before routing. R07 lost 7 ps between global route and
# sign-off's extracted timing.
export SETUP_SLACK_MARGIN = 10
# Slew and capacitance are repaired with margins, because placement estimates ran
# 5 to 10% under the extracted slews of R07.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# TIMING ECO
# The routed database is repaired by Vt swap alone. Late clock leaves are swapped until
# the core_clk port registers spread by at most 55 ps at the slow corner, 5 ps inside the
# plan's 60, which leaves room for the fast corner. Setup is then swapped to 5 ps, and a
# swap is kept only while hold stays at 2 ps or at its value before, if lower. On R10's
# routed database the ECO's own extraction read the same spread (60.3 ps) and setup slack
# (-5.1 ps) as the own clock check and sign-off, and a fast-corner hold 0.6 ps under
# sign-off's.
export ECO_PORT_SKEW = 55
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_FLOOR = 2
export ECO_ROUNDS = 20
