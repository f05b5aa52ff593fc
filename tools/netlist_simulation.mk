# gate-level and bench runs of the four-state simulator
# the kit's cell models run without their specify blocks, which hold only zero
# delays and checks; every register of a netlist then starts from X
NETLIST_SIMULATION_THREADS ?= 3
NETLIST_SIMULATION_SEED ?= 1
NETLIST_SIMULATION_OPTIONS := -nospecify --timescale 1ns/1ps \
  --threads $(NETLIST_SIMULATION_THREADS) --seed $(NETLIST_SIMULATION_SEED)

# $(call netlist_simulation,BENCH,FILE_LIST,PLUSARGS)
netlist_simulation = $(simulate) -f $(2) --top $(1) $(NETLIST_SIMULATION_OPTIONS) $(3)
