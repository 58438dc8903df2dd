"""Draw a placed or routed database as a PNG: macros, cells, flops by unit and pins.

Run with openroad -python -no_splash -exit scripts/layout_picture.py DATABASE PICTURE [CELLS...].
Each CELLS file lists an ECO's cells as 'added NAME MASTER' lines, and those cells are marked.
"""
import struct
import sys
import zlib

import odb

SCALE = 4.0  # pixels per um

UNIT_COLOURS = [
    ("g_lane", (40, 90, 220)),
    ("u_window", (230, 120, 0)),
    ("u_ingest", (200, 0, 0)),
    ("u_store", (200, 0, 0)),
    ("u_err", (0, 150, 60)),
    ("u_est", (0, 150, 150)),
    ("u_sched", (150, 0, 150)),
    ("u_coef", (120, 80, 0)),
    ("u_reg", (90, 90, 90)),
]
LOGIC = (185, 200, 230)
MACRO = (110, 110, 110)
CORE = (242, 242, 242)
ADDED = (255, 0, 200)


def main(database, picture, cell_lists=()):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour):
        x1 = int(box.xMin() / dbu * SCALE)
        y1 = int(box.yMin() / dbu * SCALE)
        x2 = max(x1 + 1, int(box.xMax() / dbu * SCALE))
        y2 = max(y1 + 1, int(box.yMax() / dbu * SCALE))
        for y in range(max(0, y1), min(height, y2)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # CORE AND CELLS
    fill(block.getCoreArea(), CORE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.isFiller() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        colour = LOGIC
        if master.isSequential():
            name = inst.getName()
            colour = next((c for prefix, c in UNIT_COLOURS if name.startswith(prefix)), (60, 60, 60))
        fill(inst.getBBox(), colour)

    # MACROS
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)

    # ECO CELLS
    # Each added cell is drawn as a 2 um square, so that a single gate shows at this scale.
    for cell_list in cell_lists:
        for line in open(cell_list):
            fields = line.split(" ")
            if fields[0] != "added":
                continue
            inst = block.findInst(fields[1])
            if inst is None:
                raise SystemExit(f"{fields[1]} is not in {database}")
            box = inst.getBBox()
            centre_x = (box.xMin() + box.xMax()) // 2
            centre_y = (box.yMin() + box.yMax()) // 2
            fill(odb.Rect(centre_x - dbu, centre_y - dbu, centre_x + dbu, centre_y + dbu), ADDED)

    # PINS
    for term in block.getBTerms():
        name = term.getName()
        colour = (200, 0, 0) if name.startswith(("pil", "crd")) else (0, 120, 200) if name.startswith("est") else (0, 0, 0)
        for pin in term.getBPins():
            box = pin.getBBox()
            centre_x = (box.xMin() + box.xMax()) // 2
            centre_y = (box.yMin() + box.yMax()) // 2
            fill(odb.Rect(centre_x - dbu // 2, centre_y - dbu // 2, centre_x + dbu // 2, centre_y + dbu // 2), colour)

    # PNG
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
