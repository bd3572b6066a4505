# ============================================================================
# sched.py
# nextpnr clock targets for the scheduler and output path
# ============================================================================

# required frequencies in MHz, overridden by the run script's environment
import os

targets = {
    "clk_dec": float(os.environ.get("DEC_MHZ", "66.67")),
    "clk_sys": float(os.environ.get("SYS_MHZ", "100")),
    "clk_sys90": float(os.environ.get("SYS_MHZ", "100")),
}

for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz)
