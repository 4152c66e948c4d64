# tool commands and their fixed options, included by the flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# core sets follow the machine, thread counts do not
# each run keeps its fixed thread count, so that its results repeat exactly, and is pinned to
# cores of its own where the machine has enough of them, else to all of its cores
core_set = $(shell n=$$(nproc); last=$$(($(1) + $(2) - 1)); if [ $$last -lt $$n ]; then echo $(1)-$$last; else echo 0-$$((n - 1)); fi)

THREADS := 8
CORES := $(call core_set,0,$(THREADS))
PINNED := taskset -c $(CORES)
export CORES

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
CHECK_THREADS := 3
CHECK_CORES := $(call core_set,8,$(CHECK_THREADS))
CHECK_LAYOUT = taskset -c $(CHECK_CORES) laypnr -exit -no_splash -threads $(CHECK_THREADS)
CHECK_SIMULATE = taskset -c $(CHECK_CORES) poppy sim --threads $(CHECK_THREADS)
# options that laypnr adds to OpenROAD's commands in the layout scripts
export LAYOUT_HOOKS := tools/layout_hooks.tcl
