# ============================================================================
# func.sdc    Slice clock with a clock path slew limit
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# Clock slew held to 50 ps everywhere on the clock network
set_max_transition 50 -clock_path [get_clocks clk]
