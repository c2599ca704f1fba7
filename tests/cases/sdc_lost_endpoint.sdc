# A written SDC whose crossing bound lost its registers
create_clock -name clk_core -period 889 [get_ports clk_core]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}] 889.0000
