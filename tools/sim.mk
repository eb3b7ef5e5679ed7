SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 60

# the kit's cell models run without their specify blocks, and its SRAM models in their functional form
SIM_KIT_OPTIONS := -nospecify -DFUNCTIONAL

sim_include = -I $(1)
sim_present = command -v $(SIM) > /dev/null || { echo "simulator $(SIM) is not installed"; exit 1; }

# every unit at 1 fs, for runs whose edges land on a scaled picosecond grid
SIM_FINE_TIME := --timescale-override 1ns/1fs

# simulation: $(call simulate,file list,top,seed,log,more options)
simulate = timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) \
  $(SIM_KIT_OPTIONS) $(5) > $(4) 2>&1
