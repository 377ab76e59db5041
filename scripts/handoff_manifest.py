# ============================================================================
# handoff_manifest.py : manifest and read-me of the hand-off views
# ============================================================================

import hashlib
import os
import re
import sys

CELL = "xeng"
GENERATOR = "scripts/handoff_manifest.py"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(name):
    """Kind, mode and corner of a view from its name."""
    rules = [
        (rf"^{CELL}\.gds$", "GDS", "-", "-"),
        (rf"^{CELL}\.lef$", "LEF abstract", "-", "-"),
        (rf"^{CELL}\.v$", "netlist", "-", "-"),
        (rf"^{CELL}_pins\.tcl$", "pin file", "-", "-"),
        (r"^slicing/", "slicing script", "-", "-"),
        (r"^sdc/(func|shift)\.sdc$", "block constraints", r"\1", "-"),
        (rf"^{CELL}_resets\.sdc$", "chip-top constraints", "func, shift", "-"),
        (rf"^{CELL}_clocks\.tsv$", "clock insertion table", "-", "SS, FF"),
        (rf"^{CELL}_spares\.tsv$", "spare-cell list", "-", "-"),
        (rf"^{CELL}_(SS|FF)\.spef$", "parasitics", "-", r"\1"),
        (rf"^{CELL}_(func|shift)_(SS|FF)\.lib$", "timing model", r"\1", r"\2"),
    ]
    for pattern, kind, mode, corner in rules:
        found = re.search(pattern, name)
        if found:
            return kind, found.expand(mode), found.expand(corner)
    raise SystemExit(f"{GENERATOR}: no kind for {name}")


def minimum_periods(path):
    text = open(path).read()
    periods = {}
    for pin in ("clk", "ring_clk"):
        start = text.find(f'pin("{pin}")')
        end = text.find("pin(", start + 1)
        found = re.search(r"minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\(\"([^\"]+)\"\)", text[start:end])
        if start < 0 or not found:
            raise SystemExit(f"{GENERATOR}: no minimum period of {pin} in {path}")
        periods[pin] = float(found.group(1))
    return periods


def reset_arcs(path):
    """Zero-transition rise and fall values of each reset pin's arcs."""
    text = open(path).read()
    arcs = {}
    for pin in ("rst_n", "ring_rst_n"):
        start = text.find(f'pin("{pin}")')
        end = text.find("pin(", start + 1)
        for clock, body in re.findall(r'related_pin\s*:\s*"(\w+)";\s*timing_type\s*:\s*setup_rising;(.*?)\n      \}', text[start:end], re.S):
            values = [float(group.split(",")[0]) for group in re.findall(r'values\("([^"]+)"\)', body)]
            if len(values) != 2:
                raise SystemExit(f"{GENERATOR}: unread arc of {pin} to {clock} in {path}")
            arcs[(pin, clock)] = max(values)
        if not any(key[0] == pin for key in arcs):
            raise SystemExit(f"{GENERATOR}: no arc of {pin} in {path}")
    return arcs


def spare_list(path):
    """Cells by kind and use, modules, and the free capacity of each region."""
    kinds = {}
    modules = set()
    used_modules = set()
    capacity = []
    for line in open(path):
        if line.startswith("#"):
            found = re.match(r"^#\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$", line)
            if found:
                capacity.append((found.group(1), *map(int, found.groups()[1:])))
            continue
        if line.startswith("instance\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9 or fields[6] not in ("used", "free"):
            raise SystemExit(f"{GENERATOR}: unread line in {path}: {line.strip()}")
        name, kind, master, status = fields[0], fields[1], fields[2], fields[6]
        module = name[:len(name) - len(name.split("_")[-1])]
        count, used, masters = kinds.get(kind, (0, 0, set()))
        kinds[kind] = (count + 1, used + (status == "used"), masters | {master})
        modules.add(module)
        if status == "used":
            used_modules.add(module)
    if not kinds:
        raise SystemExit(f"{GENERATOR}: no spare cell in {path}")
    if not capacity:
        raise SystemExit(f"{GENERATOR}: no free capacity of a region in {path}")
    return kinds, len(modules), len(used_modules), capacity


def main():
    arguments = sys.argv[1:]
    options = {}
    while arguments and arguments[0].startswith("--"):
        options[arguments[0][2:]] = arguments[1]
        arguments = arguments[2:]
    grade = options.get("grade", "")
    release = options.get("release", "")
    reset_bound = options.get("reset-bound", "1000")
    folder = arguments[0]
    views = arguments[1:]
    layout = [line.split() for line in open(os.path.join(folder, "layout.md5")) if line.strip()]
    source = next((path for digest, path in layout if path.endswith("final.def")), None)
    if source is None:
        raise SystemExit(f"{GENERATOR}: layout.md5 names no final.def")
    source_md5 = next(digest for digest, path in layout if path == source)

    # Manifest
    rows = []
    for view in sorted(views):
        name = os.path.relpath(view, folder)
        kind, mode, corner = classify(name)
        rows.append((name, kind, mode, corner, md5(view)))
    with open(os.path.join(folder, "manifest.tsv"), "w") as channel:
        channel.write(f"# Generated by {GENERATOR} from the views of this folder and layout.md5.\n")
        channel.write(f"# Every view comes from the layout whose final DEF is {source} (MD5 {source_md5}).\n")
        if release:
            channel.write(f"# Release: {release}.\n")
        if grade:
            channel.write(f"# Speed grade: {grade}.\n")
        channel.write("file\tkind\tmode\tcorner\tmd5\tlayout\n")
        for name, kind, mode, corner, digest in rows:
            channel.write(f"{name}\t{kind}\t{mode}\t{corner}\t{digest}\t{source_md5}\n")

    # Figures for the read-me
    clocks = [line.rstrip("\n").split("\t") for line in open(os.path.join(folder, f"{CELL}_clocks.tsv"))][1:]
    periods = {(mode, corner): minimum_periods(os.path.join(folder, f"{CELL}_{mode}_{corner}.lib"))
               for mode in ("func", "shift") for corner in ("SS", "FF")}
    arcs = {corner: reset_arcs(os.path.join(folder, f"{CELL}_func_{corner}.lib")) for corner in ("SS", "FF")}
    spares, modules, used_modules, capacity = spare_list(os.path.join(folder, f"{CELL}_spares.tsv"))
    used = sum(kind_used for _, kind_used, _ in spares.values())

    lines = [
        f"{CELL} hand-off views" + (f", release {release}" if release else "") + (f", {grade}" if grade else ""),
        "",
        f"Generated by {GENERATOR} from the views of this folder. Every view",
        f"comes from the routed layout whose final DEF has MD5 {source_md5};",
        "manifest.tsv gives each file with its kind, mode, corner and MD5.",
        "",
        "Models",
        "",
        "  Chip mode        Load                                   Constraints",
        f"  functional       {CELL}_func_SS.lib, {CELL}_func_FF.lib     sdc/func.sdc inside the block",
        f"  scan shift       {CELL}_shift_SS.lib, {CELL}_shift_FF.lib   sdc/shift.sdc inside the block",
        "",
        "Load one model a corner. Times are in ps and loads in fF. The models time",
        "every port from the clock at the block's pin, so the chip's tree must",
        "deliver clk and ring_clk early by the mean insertion below, in both modes.",
        "",
        "  Clock      Corner   Mean (ps)   Earliest (ps)   Latest (ps)",
    ]
    for clock, corner, mean, earliest, latest, count in clocks:
        lines.append(f"  {clock:<10} {corner:<8} {float(mean):>9.1f}   {float(earliest):>13.1f}   {float(latest):>11.1f}")
    lines += [
        "",
        "Shortest clock period at the pins, from the models' minimum_period:",
        "",
        "  Mode    Corner   clk (ps)   ring_clk (ps)",
    ]
    for (mode, corner), value in periods.items():
        lines.append(f"  {mode:<7} {corner:<8} {value['clk']:>8.1f}   {value['ring_clk']:>13.1f}")
    lines += [
        "",
        "The shift model leaves scan_en free, so its paths are timed at the shift",
        "period, and scan_en has a 4 ns budget against each clock.",
        "",
        "Reset pins",
        "",
        "rst_n and ring_rst_n reach only the first stages of the reset",
        "synchronizers. Their arcs to clk and ring_clk hold the delay from the pin",
        "to those stages plus their setup time, with no clock latency and no hold",
        f"arc. Source {CELL}_resets.sdc in the chip's constraints and call",
        "xeng_reset_constraints with the block's instance names. It bounds each",
        f"reset pin to {reset_bound} ps with the clock latency ignored, and removes the hold",
        "check. The chip's path to the pin counts inside that bound.",
        "",
        "  Pin          Clock      SS arc (ps)   FF arc (ps)",
    ]
    for pin, clock in sorted(arcs["SS"]):
        lines.append(f"  {pin:<12} {clock:<10} {arcs['SS'][(pin, clock)]:>11.1f}   {arcs['FF'].get((pin, clock), float('nan')):>11.1f}")
    lines += [
        "",
        "Abstract",
        "",
        f"{CELL}.lef closes M1 to M7 and the cuts between them over the whole block,",
        "but for an opening on each signal pin's own layer from the die edge. VDD",
        f"and VSS are on the M7 straps. Place the block unmirrored (R0). {CELL}_pins.tcl",
        "gives every pin's layer, centre and size.",
        "",
        "Spare cells",
        "",
        f"{CELL}_spares.tsv lists the {sum(count for count, _, _ in spares.values())} spare cells of the base layers, in {modules} modules.",
    ]
    if used:
        lines += [
            f"This layout is a metal-only change that uses {used} of them, in {used_modules} modules.",
            "The base layers are those of the layout that it changes, so the list",
            "gives the same cells at the same places.",
        ]
    lines += [
        "A line gives the instance, its kind and master, the lower-left corner in um",
        "in the block's coordinates, the orientation as in DEF, whether the cell is",
        "used or free, the role of a used cell, and the net of each connected pin.",
        "The role is what the change's patch list joins the cell's pins to, with",
        "scan where the cell is stitched into a chain. Every input of a free cell",
        "is tied low by a tie cell of its own module and every output is open, so",
        "a later metal-only change takes a free spare by rewiring its pins.",
        "",
        "  Kind     Cells   Used   Master",
    ]
    for kind, (count, kind_used, masters) in spares.items():
        lines.append(f"  {kind:<8} {count:>5}   {kind_used:>4}   {', '.join(sorted(masters))}")
    lines += [
        "",
        "The head of the list gives the free cells of the modules within 30 um of",
        "each region, which a later change can draw on near that region:",
        "",
        "  Region           Modules   Flops   Clock gates   Logic cells",
    ]
    for region, near, flops, gates, logic in capacity:
        lines.append(f"  {region:<16} {near:>7}   {flops:>5}   {gates:>11}   {logic:>11}")
    lines.append("")
    with open(os.path.join(folder, "README.txt"), "w") as channel:
        channel.write("\n".join(lines))
    print(f"manifest: {len(rows)} views from the layout of final.def {source_md5}")


main()
