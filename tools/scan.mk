# ----------------------------------------------------------------------
# scan.mk  Netlist writing and scan shift simulation commands
# ----------------------------------------------------------------------

# Netlist of a layout database
# $(call scan_netlist_cmd,DATABASE,NETLIST,LOG)
scan_netlist_cmd = SCAN_DATABASE=$(1) SCAN_NETLIST=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) scripts/scan_netlist.tcl \
  > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }

# Scan shift bench, four-state from unknown flops, without cell delays
# $(call scan_sim_cmd,INCLUDE_DIR,DEFINES,FILES,LOG)
scan_sim_cmd = poppy sim -nospecify --threads $(THREADS) --top scan_shift_tb \
  +incdir+$(1) $(2) $(3) > $(4) 2>&1
