# Tighten the core clock by 30% in copies of both sets of functional constraints
s/-name clk -period 1000 /-name clk -period 700 /
s/-name clk -period 1000\.0000 /-name clk -period 700.0000 /
