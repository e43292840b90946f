# Routed-layout gate bad case

# Raise the core clock's setup uncertainty by 100 ps, which the routed layout cannot meet
source constraints/func.sdc
set_clock_uncertainty -setup 120 [get_clocks core_clk]
