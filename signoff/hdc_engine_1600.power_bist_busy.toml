# HDC engine 1.6 GHz grade, BIST power workload

[power]
workload = "test=bist_busy"
mode = "bist"
# Take the first BIST run alone, while bist_active is high, as the run prints its start and end. Every time in the run
# moves with the clk period, and the weight loading and TAP polling around it would dilute the figure.
from_ns = "bist_busy_from_ns"
to_ns = "bist_busy_to_ns"
