# one bank controller out of context, a third above the SRAM clock
ctx.addClock("clock", 200)
ctx.addClock("clock_device", 200)
