# CLOCK TREE
# With spare clock gates, flow/spares.tcl holds them off clk while it runs flow/pre_cts.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)$(if $(filter gate,$(SPARE_CLOCK)),spares.tcl,pre_cts.tcl)
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
# Timing is repaired in the hook, once the SDC has been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers, as for the flops and clock gates. The tree builder's own choice was RVT, with 40 ps more latency
# and more late derate on the unshared branches below the unit gates. Without BUFx16f and BUFx24 the tree of one
# layout took 4.64 mW at full load in place of 5.44, at the same clock pin slew (run 013).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
