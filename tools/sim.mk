# Simulator command lines

# Two-state bench build, with the options and compiler levels of the sign-off bench check
SIM_BUILD = verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SIM_BUILD_TOP = --top-module
SIM_BUILD_FOLDER = --Mdir
SIM_BUILD_PROGRAM = -o
SIM_BUILD_DEFINE = -D

# Four-state run, compiled and simulated in one call, which exits 1 on $error
SIM_FOUR_STATE = poppy sim --threads 1
SIM_FOUR_STATE_TOP = --top
SIM_FOUR_STATE_SEED = --seed
