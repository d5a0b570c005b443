# Tighten the core clock by 30% in functional mode and to 3 ns in shift
s/-name clk -period 1000 /-name clk -period 700 /
s/-name clk -period 10000 /-name clk -period 3000 /
