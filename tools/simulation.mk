# SIMULATION
# Poppy compiles and runs a four-state testbench in one call and exits 1 on an
# error. Netlists run from X with their cell models and no specify blocks.
# $(call simulate,TOP,DEFINES,INCLUDE FOLDERS,SOURCES,LOG): a source that ends in
# a slash is a folder of modules found by name.
CHECK_THREADS ?= 4
simulate = poppy sim --threads $(CHECK_THREADS) -nospecify --top $(1) $(addprefix +define+,$(2)) \
  $(addprefix +incdir+,$(3)) \
  $(foreach source,$(4),$(if $(filter %/,$(source)),-y $(source) +libext+.sv,$(source))) > $(5) 2>&1

# STATIC TIMING
# The timer of the layout tool runs the plain OpenROAD scripts of the checks.
TIMING = laypnr -threads $(CHECK_THREADS) -exit
