# The top's GDS must hold the partition's layout itself: four ubm_chan placements with its outline and SRAMs
import sys
import klayout.db as db

top_file, chan_file = sys.argv[1:3]
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def children(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


problems = []
top = load(top_file)
chan = load(chan_file)
if [cell.name for cell in top.top_cells()] != ["ubm_top"]:
    problems.append(f"{top_file}: top cells {[cell.name for cell in top.top_cells()]}, expected ubm_top alone")
if [cell.name for cell in chan.top_cells()] != ["ubm_chan"]:
    problems.append(f"{chan_file}: top cells {[cell.name for cell in chan.top_cells()]}, expected ubm_chan alone")

placed = top.cell("ubm_chan")
if placed is None:
    problems.append(f"{top_file}: no ubm_chan cell")
elif top.cell("ubm_top") is not None:
    count = children(top.cell("ubm_top")).get("ubm_chan", 0)
    if count != 4:
        problems.append(f"{top_file}: ubm_chan placed {count} times, expected 4")
    outline = chan.cell("ubm_chan").bbox()
    if placed.bbox() != outline:
        problems.append(f"{top_file}: ubm_chan outline {placed.bbox()}, the partition's is {outline}")
    inside = children(placed)
    for sram in srams:
        if inside.get(sram, 0) == 0:
            problems.append(f"{top_file}: ubm_chan holds no {sram}")
    cells = sum(number for name, number in inside.items() if name.startswith("sg13g2_"))
    print(f"{top_file}: ubm_chan placed {count} times, outline {placed.bbox()}, {cells} standard cells, "
          + ", ".join(f"{inside.get(sram, 0)} {sram}" for sram in srams))

for problem in problems:
    print(problem)
sys.exit(1 if problems else 0)
