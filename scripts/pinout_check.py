import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
PINOUT_HEADER = ["Pad", "Cell", "Signal", "Direction", "x (um)", "y (um)"]
PAIRS_HEADER = ["Side", "Core pairs", "I/O pairs"]
SIDES = ["west", "north", "south", "east"]
SUPPLY_PINS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
PAIRS = {"core": ("VDD", "VSS"), "io": ("IOVDD", "IOVSS")}
TOLERANCE = 0.001  # um

misses = 0


def report(passed, item, text):
    global misses
    print(f"{'PASS' if passed else 'MISS'} {item}: {text}")
    if not passed:
        misses += 1


def give_up(item, text):
    report(False, item, text)
    print(f"pinout_check: cannot run, {misses} misses")
    sys.exit(1)


def read_tables(path):
    """Every simple table under a table directive, as (caption, header, rows)."""
    tables = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"(\s*)\.\. table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        indent = len(match.group(1))
        block = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            block.append(line)
            index += 1
        borders = [number for number, line in enumerate(block) if re.fullmatch(r"\s*=+( +=+)*\s*", line)]
        if len(borders) != 3:
            continue
        spans = [found.span() for found in re.finditer(r"=+", block[borders[0]])]

        def cells(line):
            ends = [start for start, _ in spans[1:]] + [len(line)]
            return [line[start:end].strip() for (start, _), end in zip(spans, ends)]

        header = cells(block[borders[0] + 1])
        rows = [cells(line) for line in block[borders[1] + 1:borders[2]] if line.strip()]
        tables.append((match.group(2).strip(), header, rows))
    return tables


def number(text):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(
        description="Pad pinout of the notes against the final database. "
                    "Run by OpenROAD: openroad -python -exit -no_init scripts/pinout_check.py")
    parser.add_argument("--odb", default=ROOT / "build/flow/final.odb", type=Path)
    parser.add_argument("--doc", default=ROOT / "doc/integration.rst", type=Path)
    args = parser.parse_args()
    for path in (args.odb, args.doc):
        if not path.is_file():
            give_up("inputs", f"{path} does not exist")

    # NOTES
    documented = {}
    documented_pairs = {}
    for caption, header, rows in read_tables(args.doc):
        if header == PINOUT_HEADER:
            side = caption.split(" ")[0].lower()
            if side not in SIDES or side in documented:
                give_up("notes", f"pinout table '{caption}' names no side, or a side twice")
            for row in rows:
                if len(row) != len(PINOUT_HEADER):
                    give_up("notes", f"a row of the {side} table has {len(row)} cells: {row}")
            documented[side] = rows
        elif header == PAIRS_HEADER:
            for row in rows:
                if len(row) != len(PAIRS_HEADER) or row[0].lower() not in SIDES:
                    give_up("notes", f"supply pair row not understood: {row}")
                documented_pairs[row[0].lower()] = (row[1], row[2])
    if sorted(documented) != sorted(SIDES):
        give_up("notes", f"{args.doc} has pinout tables for {sorted(documented) or 'no side'}, not all four sides")
    if sorted(documented_pairs) != sorted(SIDES):
        give_up("notes", f"{args.doc} has supply pairs for {sorted(documented_pairs) or 'no side'}, not all four sides")

    # DATABASE
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        give_up("inputs", f"{args.odb} holds no block")
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    bonds = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "COVER" and len(inst.getITerms()) == 1]
    found = {side: [] for side in SIDES}
    port_pads = {}
    for pad in block.getInsts():
        master = pad.getMaster()
        kind = master.getType()
        if not kind.startswith("PAD") or kind == "PAD_SPACER":
            continue
        box = pad.getBBox()
        touching = [bond for bond in bonds
                    if bond.getBBox().xMin() <= box.xMax() and bond.getBBox().xMax() >= box.xMin()
                    and bond.getBBox().yMin() <= box.yMax() and bond.getBBox().yMax() >= box.yMin()]
        if len(touching) != 1:
            report(False, pad.getName(), f"touches {len(touching)} bond pads")
            continue
        bond_box = touching[0].getBBox()
        net = touching[0].getITerms()[0].getNet()
        if net is None:
            report(False, pad.getName(), "its bond pad has no net")
            continue

        # The side is the die edge nearest the pad cell, and the position
        # is the centre of its bond pad.
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                     "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distances, key=distances.get)
        bond_x = (bond_box.xMin() + bond_box.xMax()) / 2 / microns
        bond_y = (bond_box.yMin() + bond_box.yMax()) / 2 / microns

        if kind == "PAD_POWER" or net.getSigType() in ("POWER", "GROUND"):
            direction = net.getSigType().lower()
        else:
            port = block.findBTerm(net.getName())
            direction = port.getIoType().lower() if port else "no port"
            expected = {"PAD_INPUT": "input", "PAD_OUTPUT": "output"}.get(kind)
            if direction != expected:
                report(False, pad.getName(), f"a {kind} cell on port {net.getName()} of direction {direction}")
            port_pads.setdefault(net.getName(), []).append(pad.getName())

        for terminal in pad.getITerms():
            wanted = SUPPLY_PINS.get(terminal.getMTerm().getName())
            if wanted and (terminal.getNet() is None or terminal.getNet().getName() != wanted):
                got = terminal.getNet().getName() if terminal.getNet() else "nothing"
                report(False, pad.getName(), f"supply pin {terminal.getMTerm().getName()} is on {got}, not {wanted}")

        along = bond_y if side in ("west", "east") else bond_x
        found[side].append((along, [pad.getName(), master.getName(), net.getName(), direction,
                                    bond_x, bond_y]))
    for side in SIDES:
        found[side] = [row for _, row in sorted(found[side], key=lambda item: item[0])]

    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        count = len(port_pads.get(port.getName(), []))
        if count != 1:
            report(False, port.getName(), f"the port is on {count} signal pads")

    # ROWS
    # Each documented row must name the pad that the database has at that
    # place along the side, with its cell, net, direction and bond pad centre.
    positions = {row[0]: (side, place) for side in SIDES for place, row in enumerate(found[side])}
    for side in SIDES:
        wrong = 0
        for place, row in enumerate(documented[side]):
            name = row[0]
            if name not in positions:
                report(False, side, f"row {place + 1} names {name}, which is no pad of the database")
                wrong += 1
                continue
            actual_side, actual_place = positions[name]
            actual = found[actual_side][actual_place]
            problems = []
            if (actual_side, actual_place) != (side, place):
                problems.append(f"it is pad {actual_place + 1} on the {actual_side} side")
            for column, written, value in zip(PINOUT_HEADER[1:4], row[1:4], actual[1:4]):
                if written != value:
                    problems.append(f"{column.lower()} {written}, database {value}")
            for column, written, value in zip(PINOUT_HEADER[4:], row[4:], actual[4:]):
                if number(written) is None or abs(number(written) - value) > TOLERANCE:
                    problems.append(f"{column} {written}, database {value:g}")
            if problems:
                report(False, side, f"row {place + 1} ({name}): " + "; ".join(problems))
                wrong += 1
        listed = {row[0] for row in documented[side]}
        for row in found[side]:
            if row[0] not in listed and not any(row[0] == other[0] for rows in documented.values() for other in rows):
                report(False, side, f"pad {row[0]} ({row[2]}) is missing from the notes")
                wrong += 1
        if not wrong:
            report(True, side, f"{len(found[side])} pads, every row matches")

    # SUPPLY PAIRS
    # A pair is a supply pad next to its return pad on the same side.
    for side in SIDES:
        nets = [row[2] for row in found[side]]
        counts = {}
        for kind, (supply, ground) in PAIRS.items():
            counts[kind] = sum(1 for first, second in zip(nets, nets[1:])
                               if {first, second} == {supply, ground})
            if counts[kind] != nets.count(supply) or counts[kind] != nets.count(ground):
                report(False, side, f"{nets.count(supply)} {supply} and {nets.count(ground)} {ground} pads "
                                    f"form only {counts[kind]} adjacent pairs")
        written = documented_pairs[side]
        if number(written[0]) != counts["core"] or number(written[1]) != counts["io"]:
            report(False, f"{side} pairs", f"notes give {written[0]} core and {written[1]} I/O pairs, "
                                           f"database {counts['core']} and {counts['io']}")
        else:
            report(True, f"{side} pairs", f"{counts['core']} core and {counts['io']} I/O pairs")

    pads = sum(len(rows) for rows in found.values())
    print(f"pinout_check: {misses} misses in {args.doc} against {args.odb}" if misses
          else f"pinout_check: {pads} pads of {args.odb} match {args.doc}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
