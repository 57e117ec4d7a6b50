# ----------------------------------------------------------------------
# sim.mk  Simulator commands of the own checks
# ----------------------------------------------------------------------

SIM_THREADS ?= 2
SIM_SEED    ?= 1

# Four-state run of a bench, which ends with exit 1 on $error
# $(call sim_cmd,FILE_LIST,BENCH,LOG)
sim_cmd = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# The same on a netlist with the kit's cell models, timing checks off
# $(call sim_netlist_cmd,FILE_LIST,BENCH,LOG)
sim_netlist_cmd = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# A bench run with its own plusargs
# $(call sim_args_cmd,FILE_LIST,BENCH,PLUSARGS,LOG)
sim_args_cmd = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1
