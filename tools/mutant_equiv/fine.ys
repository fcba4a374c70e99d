read_liberty -lib {libraries}
read_verilog -icells in/mutated_coarse.v
hierarchy -top matlock_nce
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr in/mutated.v
