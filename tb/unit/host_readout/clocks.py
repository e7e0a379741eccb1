# Clocks of the host bridge, each a third above its operating frequency
ctx.addClock("host_clk", 80.0)
ctx.addClock("core_clk", 67.0)
ctx.addClock("sdram_clk", 133.0)
