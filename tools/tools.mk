# synthesis, place and route, simulation and equivalence
SYNTH_THREADS := 8
PNR_THREADS := 8

SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -exit -threads $(PNR_THREADS)
export LAYOUT_HOOKS := tools/layout_hooks.tcl
SIM := poppy
EQUIV := eqcheck
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit
export EXTRACTOR := openroad -no_splash -no_init -exit -threads 1
TIMER := sta -no_splash -exit -threads 4

# one placement or synthesis job at a time holds the 8 threads
.NOTPARALLEL:
