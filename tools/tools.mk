# SYNTHESIS
# gatesyn runs tools/synth.tcl: top, SDC, output folder, then the RTL files that
# name the design; other modules are found in RTL_DIR.
SYNTHESIS = gatesyn --run-record $(@D)/run.json tools/synth.tcl

# PLACE AND ROUTE
# laypnr runs the OpenROAD scripts of flow/ at a pinned thread count.
LAYOUT = laypnr -threads $(THREADS) -exit

# EQUIVALENCE
EQUIVALENCE = eqcheck

# PICTURES AND STREAM-OUT
IMAGE = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
KLAYOUT = klayout

# FOUR-STATE BENCH
# tb/run_bench.sh runs the testbench in the four-state simulator with this line.
FOUR_STATE_BENCH = poppy sim --threads 4 --seed 1 --top hhd_tb -f tb/bench.f
