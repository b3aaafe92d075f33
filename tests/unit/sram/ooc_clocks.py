# Clock targets for the out-of-context timing runs, a third above the real clocks
ctx.addClock("sram_clk", 200)
ctx.addClock("core_clk", 120)
ctx.addClock("clk", 120)
