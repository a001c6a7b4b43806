# commands of the project's own checks
CHECK_THREADS := 4

# four-state simulation of netlists with the Liberty cell models, and of the RTL
CHECK_SCAN_SIM := poppy sim --top scan_tb -nospecify --threads $(CHECK_THREADS)
CHECK_RESET_SIM := poppy sim --top reset_tb --timescale 1ns/1ps --threads $(CHECK_THREADS)

# timer for flat timing, parasitic estimates and clock arrivals
CHECK_TIMER := laypnr -exit -no_splash -threads $(CHECK_THREADS)
