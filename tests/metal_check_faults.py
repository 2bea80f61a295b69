#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "metal_fix"
START_DEF = CASES / "spares_start.def"
END_DEF = CASES / "spares_metal_fix.def"


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script)] + [str(argument) for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited(source, target, *replacements):
    text = Path(source).read_text()
    for old, new in replacements:
        if old not in text:
            raise SystemExit(f"faults: {old!r} is not in {source}")
        text = text.replace(old, new)
    Path(target).write_text(text)
    return target


def truncated(source, target):
    data = Path(source).read_bytes()
    Path(target).write_bytes(data[:len(data) // 2])
    return target


def write_gds(path, extra=None, child_extra=None):
    """A top cell with two instances of one child and a wire, plus optional extra boxes."""
    layout = db.Layout()
    layout.dbu = 0.001
    child = layout.create_cell("sg13g2_inv_2")
    top = layout.create_cell("draytonite")
    child.shapes(layout.layer(1, 0)).insert(db.Box(200, 300, 1700, 1200))
    child.shapes(layout.layer(8, 0)).insert(db.Box(0, -240, 1920, 240))
    child.shapes(layout.layer(8, 25)).insert(db.Text("A", db.Trans(500, 1500)))
    if child_extra:
        child.shapes(layout.layer(*child_extra[0])).insert(child_extra[1])
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(4800, 0)))
    top.shapes(layout.layer(10, 0)).insert(db.Path([db.Point(500, 1500), db.Point(5300, 1500)], 200))
    if extra:
        top.shapes(layout.layer(*extra[0])).insert(extra[1])
    layout.write(str(path))
    return path


class Faults:
    def __init__(self):
        self.failures = 0

    def expect(self, label, status, output, passes, pattern):
        """Check one run: its exit status and a line that names the outcome."""
        matched = re.search(pattern, output, re.MULTILINE)
        if passes and status == 0 and matched:
            print(f"faults: {label}: passed as expected")
        elif not passes and status != 0 and matched:
            print(f"faults: {label}: caught: {matched.group(0).strip()}")
        else:
            print(output)
            print(f"faults: {label}: exit {status}, expected {'a pass' if passes else 'a failure'} matching {pattern!r}")
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--allow", required=True, help="layers that a metal-only change may touch")
    parser.add_argument("--def", dest="real_def", help="a routed DEF without spare cells")
    parser.add_argument("--gds", dest="real_gds", help="a routed GDS to add one Activ shape to")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = Faults()

    # SPARE CELLS
    status, output = run("spare_cells.py", END_DEF, "--start", START_DEF)
    faults.expect("spare report of the metal fix case", status, output, True,
                  r"^total +11 +170\.55 +3 +8$(?s:.*)^spare-cells: 5 spare cells changed")
    wrong = edited(END_DEF, work / "wrong_master.def",
                   ("spare_east_3_inv1 sg13g2_inv_2", "spare_east_3_inv1 sg13g2_inv_1"))
    status, output = run("spare_cells.py", wrong)
    faults.expect("spare with a wrong master", status, output, False, r"^spare-cells: .*where inv spares must be sg13g2_inv_2$")
    text = END_DEF.read_text()
    bad_name = work / "bad_name.def"
    bad_name.write_text(text.replace("spare_east_3_inv1", "spare_north_3_inv1"))
    status, output = run("spare_cells.py", bad_name)
    faults.expect("spare name that does not parse", status, output, False, r"^spare-cells: .*spare_north_3_inv1 does not parse")
    no_spares = work / "no_spares.def"
    no_spares.write_text(text.replace("spare_", "kept_"))
    status, output = run("spare_cells.py", no_spares)
    faults.expect("layout without spares", status, output, False, r"^spare-cells: .* has no spare cells$")
    status, output = run("spare_cells.py", truncated(END_DEF, work / "truncated.def"))
    faults.expect("truncated layout", status, output, False, r"^SPARE CELLS FAIL$")
    if args.real_def:
        stripped = work / "real_no_spares.def"
        stripped.write_text(Path(args.real_def).read_text().replace("spare_", "extra_"))
        status, output = run("spare_cells.py", stripped)
        faults.expect("routed layout with its spares renamed", status, output, False,
                      r"^spare-cells: .* has no spare cells$")

    # NET CHANGES
    status, output = run("net_changes.py", START_DEF, END_DEF, "--metal-only")
    faults.expect("metal-only rewiring", status, output, True,
                  r"^nets rewired +4$(?s:.*)^net-changes: net added n_eco_1: spare_east_3_buf_large1/X u_load/B$")
    moved = edited(END_DEF, work / "moved.def", ("PLACED ( 62400 15120 ) FS", "PLACED ( 62880 15120 ) FS"))
    status, output = run("net_changes.py", START_DEF, moved, "--metal-only")
    faults.expect("moved spare under --metal-only", status, output, False,
                  r"^net-changes: component moved spare_east_3_inv1 \(62400 15120\) FS -> \(62880 15120\) FS$")
    grid = edited(END_DEF, work / "grid.def", ("+ ROUTED Metal1 480 ", "+ ROUTED Metal1 520 "))
    status, output = run("net_changes.py", START_DEF, grid, "--metal-only")
    faults.expect("supply wiring changed under --metal-only", status, output, False,
                  r"^net-changes: 1 lines of supply wiring differ, where a metal-only change keeps the grid$")
    status, output = run("net_changes.py", START_DEF, work / "truncated.def", "--metal-only")
    faults.expect("truncated layout", status, output, False, r"^NET CHANGES FAIL$")
    unparsed = edited(END_DEF, work / "unparsed.def", ("( u_driver X ) ( u_load A )", "( u_driver X ) u_load A )"))
    status, output = run("net_changes.py", START_DEF, unparsed)
    faults.expect("unparsed connection", status, output, False, r"^net-changes: .*unparsed connection")
    if args.real_def:
        real_moved = work / "real_moved.def"
        lines = Path(args.real_def).read_text().splitlines(keepends=True)
        for index, line in enumerate(lines):
            match = re.match(r"^(\s*- \S+ sg13g2_(?!fill)\S+ .*PLACED \( )(\d+)( \d+ \) \S+ ;)$", line.rstrip("\n"))
            if match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}\n"
                break
        real_moved.write_text("".join(lines))
        status, output = run("net_changes.py", args.real_def, real_moved, "--metal-only")
        faults.expect("routed layout with one moved cell", status, output, False, r"^net-changes: component moved .*$")

    # GDS LAYERS
    start_gds = write_gds(work / "start.gds")
    metal_gds = write_gds(work / "metal.gds", extra=((8, 0), db.Box(3000, 2000, 3300, 2400)))
    activ_gds = write_gds(work / "activ.gds", extra=((1, 0), db.Box(3000, 2000, 3300, 2400)))
    child_gds = write_gds(work / "child.gds", child_extra=((5, 0), db.Box(800, 100, 930, 1400)))
    status, output = run("gds_layers.py", start_gds, metal_gds, "--allow", args.allow)
    faults.expect("Metal1 shape added", status, output, True, r"^8/0 .*0/1 +0\.120 +1 +0  differs, allowed$")
    status, output = run("gds_layers.py", start_gds, activ_gds, "--allow", args.allow)
    faults.expect("Activ shape added", status, output, False, r"^gds-layers: layers outside the allowed list differ: 1/0$")
    status, output = run("gds_layers.py", start_gds, child_gds, "--allow", args.allow)
    faults.expect("GatPoly added inside a cell", status, output, False,
                  r"^gds-layers: layers outside the allowed list differ: 5/0$")
    status, output = run("gds_layers.py", start_gds, truncated(metal_gds, work / "truncated.gds"), "--allow", args.allow)
    faults.expect("truncated GDS", status, output, False, r"^gds-layers: cannot read GDS .*$")
    status, output = run("gds_layers.py", start_gds, metal_gds, "--top", "absent", "--allow", args.allow)
    faults.expect("missing top cell", status, output, False, r"^gds-layers: GDS .* has no cell absent$")
    if args.real_gds:
        layout = db.Layout()
        layout.read(args.real_gds)
        top = layout.top_cell()
        # The northeast keep-out holds no cells, so a shape there cannot merge into one below.
        corner = top.bbox().p2
        top.shapes(layout.layer(1, 0)).insert(db.Box(corner.x - 50300, corner.y - 50400, corner.x - 50000, corner.y - 50000))
        real_activ = work / "real_activ.gds"
        layout.write(str(real_activ))
        status, output = run("gds_layers.py", args.real_gds, real_activ, "--allow", args.allow)
        faults.expect("routed GDS with one Activ shape added", status, output, False,
                      r"^gds-layers: layers outside the allowed list differ: 1/0$")

    if faults.failures:
        print(f"METAL CHECK FAULTS FAIL {faults.failures}")
        return 1
    print("METAL CHECK FAULTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
