# ----------------------------------------------------------------------
# tools.mk  Tool commands and options of the flow
# ----------------------------------------------------------------------

# Synthesis, one level a run
# $(call synth_cmd,LEVEL)
synth_cmd = FLOW_TOP=$(TOP_$(1)) \
  FLOW_RTL="$(call rtl_files,$(1))" \
  FLOW_INCLUDES="$(call rtl_includes,$(1))" \
  FLOW_BLACKBOXES="$(BLACKBOX_$(1))" \
  FLOW_LIBS="$(LIBS_SS) $(MACRO_LIBS)" \
  FLOW_LEFS="$(KIT_LEFS)" \
  FLOW_DONT_USE="$(DONT_USE_SYNTH)" \
  FLOW_SDC=$(SDC_FUNC_$(1)) \
  FLOW_OUTPUT=$(BUILD)/$(1)/1_synth.v \
  FLOW_REPORTS=$(BUILD)/$(1)/reports \
  gatesyn tools/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }

# Layout stage from the previous stage's database
# CORNERS is one corner or a list (SS FF); the first one leads.
# $(call layout_cmd,LEVEL,STAGE,INPUT,OUTPUT,SCRIPTS[,CORNERS])
layout_cmd = FLOW_LEVEL=$(1) FLOW_STAGE=$(2) \
  FLOW_TOP=$(TOP_$(1)) \
  FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) \
  FLOW_SCRIPTS="$(5)" \
  FLOW_SETTINGS=flow/$(1)/settings.tcl \
  $(foreach corner,$(or $(6),SS),FLOW_LIBS_$(corner)="$(LIBS_$(corner)) $(MACRO_LIBS) $(EXTRA_LIBS_$(1)_$(corner))") \
  FLOW_LEFS="$(KIT_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS_$(1))" \
  FLOW_DONT_USE="$(DONT_USE_LAYOUT)" \
  FLOW_SDC=$(SDC_FUNC_$(1)) \
  FLOW_CORNERS="$(or $(6),SS)" \
  FLOW_CORNER=$(firstword $(or $(6),SS)) \
  FLOW_REPORTS=$(BUILD)/$(1)/reports \
  laypnr -exit -no_splash -threads $(THREADS) tools/stage.tcl \
  > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

# Tool versions for the record
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
