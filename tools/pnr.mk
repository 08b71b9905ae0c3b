# Place and route by laypnr, pictures by OpenROAD

# The thread count is fixed, so a stage run twice gives the same database.
PNR_THREADS := 6
PNR := laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_VERSION := laypnr --version

# Procedures that wrap laypnr's own options, sourced by every timed stage
export TOOL_COMMANDS := tools/commands.tcl
# laypnr's wiring check, sourced by the finishing and metal stages
export WIRING_COMMANDS := tools/wiring.tcl

# OpenROAD reads the DEF that laypnr writes, since it cannot read laypnr's database.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 2
