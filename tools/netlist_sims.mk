# gate-level runs of the scan, reset and BIST benches
# the cells' specify blocks are left out, so the netlists run in zero delay,
# in four states with every register starting at X
NETLIST_SIM = $(SIM) sim -nospecify --threads 2
NETLIST_SIM_ENV = NETLIST_SIM='$(NETLIST_SIM)'
