# ---------------------------------------------------------------------------
# sim.mk : simulator command lines of the own checks
# ---------------------------------------------------------------------------

# Poppy runs in four states and on at most four threads. A gate netlist runs
# with the kit's cell models and their specify blocks off, without delays.
# $(1) file list, $(2) top module
SIM_THREADS := 4
SIM_RTL      = $(SIM) sim --threads $(SIM_THREADS) --top $(2) -f $(1)
SIM_NETLIST  = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(2) -f $(1)
