# Cell density by floorplan zone

import argparse

import odb

# zones of the L-shaped core in um: lane band, north-west, hub and north-east
ZONES = [("lane band", 2.16, 2.16, 157.68, 108.0),
         ("north-west", 2.16, 108.0, 130.0, 209.52),
         ("hub and north-east", 130.0, 108.0, 317.52, 209.52)]
TILE = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--tiles", action="store_true", help="also print cell area per 10 um tile, in percent")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
cells = {zone[0]: 0.0 for zone in ZONES}
macros = {zone[0]: 0.0 for zone in ZONES}
pins = {zone[0]: 0 for zone in ZONES}
tiles = {}

# count each instance in the zone and tile of its centre, leaving out fill, decap and taps
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / scale
    y = (box.yMin() + box.yMax()) / 2 / scale
    area = master.getWidth() * master.getHeight() / scale / scale
    if not master.isBlock():
        tile = (int(x // TILE), int(y // TILE))
        tiles[tile] = tiles.get(tile, 0.0) + area
    for name, x0, y0, x1, y1 in ZONES:
        if x0 <= x < x1 and y0 <= y < y1:
            if master.isBlock():
                macros[name] += area
            else:
                cells[name] += area
                pins[name] += sum(1 for iterm in inst.getITerms()
                                  if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL")
            break

for name, x0, y0, x1, y1 in ZONES:
    free = (x1 - x0) * (y1 - y0) - macros[name]
    print(f"zone_density: {name}: cells {cells[name]:.0f} um2 of {free:.0f} um2 free ({100 * cells[name] / free:.1f}%), "
          f"{pins[name] / free:.1f} signal pins per um2")

# print the tile map, north row first, with '.' for a tile without cells
if args.tiles:
    columns = max(tile[0] for tile in tiles) + 1
    rows = max(tile[1] for tile in tiles) + 1
    print(f"zone_density: cell area in percent of each {TILE:.0f} um tile, from x 0 eastward")
    for row in range(rows - 1, -1, -1):
        values = [tiles.get((column, row)) for column in range(columns)]
        line = "".join(f"{100 * value / TILE / TILE:4.0f}" if value is not None else "   ." for value in values)
        print(f"{row * TILE:5.0f} {line}")
