import sys

from verdict import is_physical, judge, read_block

LEVEL, DATABASE = sys.argv[1], sys.argv[2]
LIMIT_PCT = 35.0


# Every standard cell of the level counts, tie cells, clock and repair buffers included. Filler, decap
# and tap cells do no logic, and macros and hardened blocks have no threshold flavour, so they are left
# out. A block's own cells count at its own level.
def measure():
    block = read_block(DATABASE)
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise RuntimeError("no standard cells")
    share = 100.0 * slvt / cells
    return share <= LIMIT_PCT, f"{share:.1f}% ({slvt} of {cells} cells)"


judge(f"{LEVEL}_slvt_share", f"at most {LIMIT_PCT:.0f}%", measure)
