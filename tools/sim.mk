# Four-state simulation for the project checks

# Run netlists with zero delay, and the RTL without the SRAM models' timing checks, which
# zero-delay clocks trip. Plusargs can follow the call.
SIMULATOR := poppy sim --threads $(THREADS) --seed 1
simulate_rtl = $(SIMULATOR) +notimingchecks -f $(1) --top $(2)
simulate_netlist = $(SIMULATOR) -nospecify -f $(1) --top $(2)
