# $(call simulate_netlist,FILELIST,TOP,SEED) runs a gate-level netlist without
# the cell models' specify blocks, whose delays and limits are all zero.
SCAN_THREADS ?= 4
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)
