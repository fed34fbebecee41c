# simulator for the four-state testbench runs, and the start states of the design's own flops for the reset runs
BENCH_FOUR_STATE = poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top
BENCH_FOUR_STATE_START = --two-state=$(1) --two-state-module wcb
BENCH_FOUR_STATE_STARTS = random:1 random:2 random:3 1
BENCH_FOUR_STATE_VERSION = poppy --version

# simulator for the macro edge count on a routed netlist
MACRO_POWER_SIM = poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(MACRO_POWER_THREADS) --build-threads $(MACRO_POWER_THREADS) --top
