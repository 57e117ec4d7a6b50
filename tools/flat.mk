# ----------------------------------------------------------------------
# flat.mk  Layout tool command of the flat timing run
# ----------------------------------------------------------------------

# Flat timing of the top with the slices' netlists and parasitics
# $(call flat_cmd,MODE,CORNER,REPORT)
flat_cmd = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3) \
  FLAT_LIBS="$(LIBS_$(2)) $(MACRO_LIBS)" \
  FLAT_TOP_NETLIST=$(BUILD)/pe_top/6_final.v FLAT_TOP_SPEF=$(BUILD)/pe_top/6_final.spef \
  FLAT_SLICE_NETLIST=$(BUILD)/pe_slice/6_final.v FLAT_SLICE_SPEF=$(BUILD)/pe_slice/6_final.spef \
  FLAT_SLICES="$(foreach port,0 1 2 3 4 5 6 7,u_slice_$(port))" \
  laypnr -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl \
  > $(BUILD)/flat/$(1)_$(2).log 2>&1 \
  || { tail -n 20 $(BUILD)/flat/$(1)_$(2).log; exit 1; }
