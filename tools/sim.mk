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

# ----------------------------------------------------------------------
# Jumbo sweep
# ----------------------------------------------------------------------

# The top bench's 9,000-byte line-rate load at each arrival seed, run by
# hand outside CI, SWEEP_JOBS runs at a time. A seed that loses a frame
# or a run that ends without its verdict fails the target.
JUMBO_SEEDS  ?= $(shell seq 1 40)
JUMBO_CYCLES ?= 60000
SWEEP_JOBS   ?= 2
JUMBO_DIR     = $(BUILD)/checks/jumbo_sweep

.PHONY: jumbo-sweep
jumbo-sweep:
	@mkdir -p $(JUMBO_DIR)
	@rm -f $(JUMBO_DIR)/seed_* $(JUMBO_DIR)/summary.txt
	@printf '%s\n' $(call rtl_files,pe_top) $(wildcard models/*.sv) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	  > $(JUMBO_DIR)/bench.f
	@start=$$(date +%s); \
	printf '%s\n' $(JUMBO_SEEDS) | xargs -P $(SWEEP_JOBS) -I SEED sh -c \
	  '$(call sim_args_cmd,$(JUMBO_DIR)/bench.f,pe_top_tb,+test=jumbo +jumbo_seed=SEED +jumbo_cycles=$(JUMBO_CYCLES),$(JUMBO_DIR)/seed_SEED.log); \
	   echo $$? > $(JUMBO_DIR)/seed_SEED.status'; \
	failed=0; delivered=0; sent=0; \
	for seed in $(JUMBO_SEEDS); do \
	  log=$(JUMBO_DIR)/seed_$$seed.log; \
	  count=$$(sed -n 's/^INFO .* jumbo: .*; \([0-9]*\) of \([0-9]*\) frames delivered.*/\1 \2/p' $$log | tail -n 1); \
	  set -- $$count 0 0; delivered=$$((delivered + $$1)); sent=$$((sent + $$2)); \
	  if [ "$$(cat $(JUMBO_DIR)/seed_$$seed.status)" = 0 ] && [ -n "$$count" ] && [ $$1 -eq $$2 ] \
	     && [ "$$(tail -n 5 $$log | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS jumbo/$$seed: $$1 of $$2 frames delivered"; \
	  elif [ -n "$$count" ]; then \
	    echo "FAIL jumbo/$$seed: $$1 of $$2 frames delivered, see $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "FAIL jumbo/$$seed: no count of frames, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done > $(JUMBO_DIR)/summary.txt; \
	echo "jumbo sweep: $$delivered of $$sent frames delivered over $(words $(JUMBO_SEEDS)) seeds of $(JUMBO_CYCLES) cycles, $$failed failed, in $$(( $$(date +%s) - start )) s" \
	  >> $(JUMBO_DIR)/summary.txt; \
	cat $(JUMBO_DIR)/summary.txt; \
	[ $$failed -eq 0 ]
