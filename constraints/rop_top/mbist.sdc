# rop_top at-speed memory BIST (ps, fF)

# The BIST controller drives the banks from its own registers, so this mode
# is timed with the functional constraints.
source constraints/rop_top/func.sdc
