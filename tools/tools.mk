# tool commands and their fixed options, included by the flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# eight threads on eight pinned cores, so that runs repeat exactly
THREADS := 8
CORES := 0-7
PINNED := taskset -c $(CORES)

# synthesis
SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl
export SYNTH_THREADS := $(THREADS)
export SYNTH_VT := LVT RVT SLVT
# flops without a scan twin, latches, scan flops and clock gates are barred, so that every
# register maps to DFFHQN and the scan step can swap it for SDFH. The asynchronous clear flop
# stays for the reset synchronizers, which are kept off the chains
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*

# layout
LAYOUT = $(PINNED) laypnr -exit -no_splash -threads $(THREADS)

# equivalence
PROVE = tools/equivalence.sh
export THREADS
export WALL := 1200

# simulation
SIMULATE = poppy sim

# the project's own checks, on three cores of their own beside the flow
CHECK_CORES := 8-10
CHECK_THREADS := 3
CHECK_LAYOUT = taskset -c $(CHECK_CORES) laypnr -exit -no_splash -threads $(CHECK_THREADS)
CHECK_SIMULATE = taskset -c $(CHECK_CORES) poppy sim --threads $(CHECK_THREADS)
# options that laypnr adds to OpenROAD's commands in the layout scripts
export LAYOUT_HOOKS := tools/layout_hooks.tcl
