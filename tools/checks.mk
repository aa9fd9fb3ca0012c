# Tool commands of the project's own checks

CHECK_THREADS := 4

# Four-state simulation of a file list; the check fills in {list} and {top}.
# Cell models run without their specify blocks, so netlists simulate with no delay.
export CHECK_SIM := poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify --timescale 1ns/1ps -f {list} --top {top}

# One timer session of a corner and mode; six of them run side by side
export CHECK_STA := sta -no_init -no_splash -threads 1 -exit {script}

# The top with the lane's timing view at one corner; two of them run side by side
export CHECK_VIEW_STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit {script}

# Netlist and estimated parasitics of a level's database, from checks/export.tcl
export CHECK_EXPORT := laypnr -exit -no_splash -threads $(CHECK_THREADS) -log {log} {script}

# Static drop of the top's supply nets, from checks/ir_drop.tcl
export CHECK_IR := laypnr -exit -no_splash -threads $(CHECK_THREADS) -log {log} {script}
