import sys

from verdict import judge, microns, read_block

CHECK, DATABASE = sys.argv[1], sys.argv[2]

# The specification gives 54% without a band. The final lane is held to the band of 51 to 57% that the
# placed lane is held to. Clock tree and repair cells count, as do taps and banks. Filler and decap
# cells only fill what is left, so they do not.
UTILIZATION = (51.0, 57.0)

# The lane core is sized at 1.2:1 on the row and site grid. The pin ring around it moves the outline
# ratio by less than 0.005, and rounding to rows by less than 0.002.
OUTLINE = (1.19, 1.21)

# Lane outlines of 144 to 156 um, the window in which the specification's channel rules hold, give the
# top 3.47:1 to 3.70:1 at its planned core height and channels.
ASPECT = (3.4, 3.7)

CHANNEL_UM = 12.0
WEST_REGION_UM = 85.0


def utilization():
    block = read_block(DATABASE)
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            raise RuntimeError(f"{inst.getName()} is not placed")
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / (core.dx() * core.dy())
    low, high = UTILIZATION
    return low <= percent <= high, f"{percent:.1f}%"


def outline():
    block = read_block(DATABASE)
    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    low, high = OUTLINE
    figure = f"{ratio:.3f} ({microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um)"
    return low <= ratio <= high, figure


def lanes_of(block):
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vpe_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(lanes) != 4:
        raise RuntimeError(f"{len(lanes)} vpe_lane instances, not 4")
    return lanes


def channels():
    block = read_block(DATABASE)
    core = block.getCoreArea()
    lanes = lanes_of(block)
    boxes = [inst.getBBox() for inst in lanes]
    west_edge = core.xMin() + WEST_REGION_UM * block.getDbUnitsPerMicron()

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39"]
    outside = [inst.getName() for inst in srams if inst.getBBox().xMax() > west_edge]
    if len(srams) != 2 or outside:
        raise RuntimeError(f"the error-buffer SRAMs are not both in the {WEST_REGION_UM:.0f} um west region")

    gaps = {"west region to " + lanes[0].getName(): boxes[0].xMin() - west_edge}
    for west, east, west_box, east_box in zip(lanes, lanes[1:], boxes, boxes[1:]):
        gaps[f"{west.getName()} to {east.getName()}"] = east_box.xMin() - west_box.xMax()
    gaps[f"{lanes[-1].getName()} to east edge"] = core.xMax() - boxes[-1].xMax()
    for inst, box in zip(lanes, boxes):
        gaps[f"{inst.getName()} to south edge"] = box.yMin() - core.yMin()
        gaps[f"{inst.getName()} to north edge"] = core.yMax() - box.yMax()

    for where, gap in gaps.items():
        print(f"  channel {where}: {microns(block, gap):.2f} um")
    widest = max(gaps, key=gaps.get)
    width = microns(block, gaps[widest])
    figure = f"{width:.2f} um ({widest})"
    narrowest = min(gaps, key=gaps.get)
    if gaps[narrowest] < 0:
        figure += f", overlap of {microns(block, -gaps[narrowest]):.2f} um ({narrowest})"
    return width <= CHANNEL_UM and gaps[narrowest] >= 0, figure


def aspect():
    block = read_block(DATABASE)
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    low, high = ASPECT
    figure = f"{ratio:.2f} ({microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um)"
    return low <= ratio <= high, figure


checks = {
    "vpe_lane_utilization": (utilization, f"{UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%, 54% specified"),
    "vpe_lane_outline": (outline, f"height to width {OUTLINE[0]} to {OUTLINE[1]}, 1.2:1 specified"),
    "vpe_top_channels": (channels, f"at most {CHANNEL_UM:.0f} um"),
    "vpe_top_aspect": (aspect, f"width to height {ASPECT[0]} to {ASPECT[1]}, about 3.5:1 specified"),
}
if CHECK not in checks:
    raise SystemExit(f"CHECK {CHECK} FAIL none (no such check) cannot run")
measure, limit = checks[CHECK]
judge(CHECK, limit, measure)
