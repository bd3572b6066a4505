# ============================================================================
# rx.insertion.py
# Routed clock and data delays at the lane cells
# ============================================================================
# Run by nextpnr-ecp5 after routing. Prints every sink of the link clocks and
# of the DELAYF outputs with its routed delay in ps.

for name, net in ctx.nets:
    if "clk_p" not in name and "delayed" not in name:
        continue
    driver = f"{net.driver.cell.name}.{net.driver.port}" if net.driver.cell else "pin"
    for user in net.users:
        if user.cell.type in ("DCCA", "IOLOGIC"):
            delay = ctx.getNetinfoRouteDelay(net, user)
            print(f"ROUTE {name} from {driver} to {user.cell.type}.{user.port} {delay} ps")
