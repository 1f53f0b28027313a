# Out-of-context clocks of the register domain, each a third above its use
ctx.addClock("reg_clk", 67)
for k in range(8):
    ctx.addClock(f"link_clk[{k}]", 141)
for d in range(4):
    ctx.addClock(f"pix_clk[{d}]", 87)
