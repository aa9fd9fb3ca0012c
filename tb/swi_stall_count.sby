# STALL_COUNT counter proof

[tasks]
prove_z3
prove_pdr
cover

[options]
prove_z3: mode prove
prove_z3: depth 4
prove_pdr: mode prove
cover: mode cover
cover: depth 4

[engines]
prove_z3: smtbmc z3
prove_pdr: abc pdr
cover: smtbmc z3

[script]
read_verilog -sv -formal swi_stall_count.sv
read_verilog -sv -formal swi_stall_count_proof.sv
prep -top swi_stall_count_proof

[files]
rtl/swi_stall_count.sv
tb/swi_stall_count_proof.sv
