create_clock -name clk -period 904.0000 [get_ports {clk}]
set_false_path -hold\
    -from [get_ports {reset_n}]
set_case_analysis 0 [get_ports {reset_n}]
