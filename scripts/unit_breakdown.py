import argparse
import collections
import json
import re
import sys

UNITS = [f"filter {index}" for index in range(8)] + [
    "crossbar", "enqueue", "partial chunk array", "chunk manager", "drain",
] + [f"egress {index}" for index in range(4)] + ["APB and core registers", "top glue"]

UNIT_PATHS = [
    (r"u_filter\[(\d)\]", "filter {}"),
    (r"u_egress\[(\d)\]", "egress {}"),
    (r"u_crossbar", "crossbar"),
    (r"u_enqueue", "enqueue"),
    (r"u_partial", "partial chunk array"),
    (r"u_chunk_manager", "chunk manager"),
    (r"u_drain", "drain"),
    (r"u_apb|u_core_registers", "APB and core registers"),
    (r"u_apb_reset|u_core_reset", "top glue"),
]

CELL_KINDS = ["flops", "clock gates", "buffers and inverters", "logic"]
LOGIC_KINDS = ["arith", "mux", "other", "own"]
LOGIC_TITLES = {
    "arith": "adders and comparators",
    "mux": "multiplexers and shifters",
    "other": "other logic",
    "own": "flop-side logic",
}
SHORT = {"flops": "flops", "clock gates": "gates", "buffers and inverters": "buf/inv", "logic": "logic", "total": "total",
         "arith": "arith", "mux": "mux", "other": "other", "own": "own"}

# coarse families, longest names first so that $macc_v2 is not read as $macc of width 2
ARITH_FAMILIES = ["macc_v2", "macc", "alu", "lcu", "add", "sub", "neg", "mul", "lt", "le", "gt", "ge",
                  "eqx", "nex", "eq", "ne"]
MUX_FAMILIES = ["shiftx", "shift", "sshl", "sshr", "shl", "shr", "pmux", "bmux", "demux", "bwmux", "mux"]
REPORTED_FAMILIES = ["add", "sub", "lt", "le", "gt", "ge", "alu", "macc", "macc_v2", "eq", "ne",
                     "shl", "shr", "shiftx", "mux", "pmux", "bmux", "demux"]


class BreakdownError(Exception):
    pass


def load_stat(path):
    text = open(path).read()
    match = re.search(r"^\{", text, re.M)
    if not match:
        raise BreakdownError(f"{path}: no JSON statistics")
    return json.loads(text[match.start():])


def instance_path(module):
    name = module.lstrip("\\")
    kind_suffix = re.search(r"_(arith|mux|other)$", name)
    if kind_suffix:
        name = name[:kind_suffix.start()]
    if name == "delta_scheduler":
        return ""
    if "$delta_scheduler." not in name:
        raise BreakdownError(f"module {module} names no instance path")
    return name.split("$delta_scheduler.", 1)[1]


def unit_of(module):
    path = instance_path(module)
    if path == "":
        return "top glue"
    for pattern, unit in UNIT_PATHS:
        match = re.match(rf"({pattern})(\.|$)", path)
        if match:
            return unit.format(*match.groups()[1:]) if "{}" in unit else unit
    raise BreakdownError(f"module {module} belongs to no unit")


def logic_kind_of(module):
    match = re.search(r"_(arith|mux|other)$", module)
    return match.group(1) if match else "own"


def cell_kind(cell_type):
    if cell_type.startswith("fakeram_"):
        return "macros"
    if not re.search(r"_ASAP7_75t_(L|SL|R)$", cell_type):
        return None
    if re.match(r"(DFF|SDF|DLL|DHL)", cell_type):
        return "flops"
    if cell_type.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|HB|INV|CKINV)", cell_type):
        return "buffers and inverters"
    if cell_type.startswith("TIE"):
        return "ties"
    return "logic"


def mapped_counts(path):
    """cells by unit and kind, checked against the design total"""
    stat = load_stat(path)
    modules = stat["modules"]
    names = {name.lstrip("\\") for name in modules}
    by_unit = collections.defaultdict(collections.Counter)
    by_logic = collections.defaultdict(collections.Counter)
    library_total = collections.Counter()
    for module, data in modules.items():
        unit = unit_of(module)
        for cell_type, count in data["num_cells_by_type"].items():
            kind = cell_kind(cell_type)
            if kind is None:
                if cell_type.lstrip("\\") not in names:
                    raise BreakdownError(f"{path}: {module} holds {count} cells of unknown type {cell_type}")
                continue
            by_unit[unit][kind] += count
            library_total[cell_type] += count
            if kind == "logic":
                by_logic[unit][logic_kind_of(module)] += count
    design_total = collections.Counter({cell_type: count for cell_type, count in stat["design"]["num_cells_by_type"].items()
                                        if cell_kind(cell_type) is not None})
    # the design section sums the hierarchy, so the modules' own counts must add up to it
    if design_total != library_total:
        differing = sorted(set(design_total) | set(library_total), key=lambda t: design_total[t] - library_total[t])
        raise BreakdownError(f"{path}: modules add up to {sum(library_total.values())} cells, the design to "
                             f"{sum(design_total.values())}; first differing type {differing[0]}")
    for unit in by_unit:
        if unit not in UNITS:
            raise BreakdownError(f"{path}: unit {unit} is not in the unit list")
    return by_unit, by_logic


def coarse_family(cell_type):
    for family in ARITH_FAMILIES + MUX_FAMILIES:
        match = re.fullmatch(rf"\${family}(?:_(\d+))?(?:_(\d+))?", cell_type)
        if match:
            return family, tuple(int(group) for group in match.groups() if group)
    return None, None


def coarse_cells(path):
    """coarse cells of the reported families by unit: family -> widths -> count"""
    stat = load_stat(path)
    cells = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    for module, data in stat["modules"].items():
        unit = unit_of(module)
        for cell_type, count in data["num_cells_by_type"].items():
            family, widths = coarse_family(cell_type)
            if family in REPORTED_FAMILIES:
                cells[unit][family][widths] += count
    return cells


def memory_bits(path):
    """bits of the memories that synthesis maps to flops, by unit"""
    bits = collections.Counter()
    for module, data in json.load(open(path))["modules"].items():
        for cell in data.get("cells", {}).values():
            if cell["type"] == "$mem_v2":
                parameters = cell["parameters"]
                bits[unit_of(module)] += int(parameters["WIDTH"], 2) * int(parameters["SIZE"], 2)
    return bits


def mux_legs(family, widths):
    """two-input multiplexer equivalents of one coarse cell"""
    if family == "mux":
        return widths[0]
    if family == "pmux":
        return widths[0] * widths[1]
    if family == "bmux":
        return widths[0] * (2 ** widths[1] - 1)
    if family == "demux":
        return widths[0] * 2 ** widths[1]
    return 0


def flat_counts(path):
    counts = collections.Counter()
    for line in open(path):
        match = re.fullmatch(r"(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+(\d+)", line.strip())
        if match:
            kind = cell_kind(match.group(1))
            if kind is None:
                raise BreakdownError(f"{path}: unknown cell type {match.group(1)}")
            counts[kind] += int(match.group(2))
    if not counts:
        raise BreakdownError(f"{path}: no cell counts")
    return counts


def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(item)) for item in column) for column in columns]
    rule = " ".join("=" * width for width in widths)

    def line(items):
        return " ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                        for index, (item, width) in enumerate(zip(items, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value):
    return f"{value:,}"


def change(value):
    return f"{value:+,}" if value else "0"


def widths_text(by_width):
    return " ".join(f"{by_width[widths]}x{'/'.join(map(str, widths)) or '?'}" for widths in sorted(by_width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="label=folder of scripts/unit_breakdown.tcl outputs")
    parser.add_argument("--filter-unit", default="filter 0")
    parser.add_argument("--flat", action="append", default=[], help="label=synth_cells.txt of flow/synth.tcl")
    args = parser.parse_args()
    runs = []
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        if not folder:
            raise BreakdownError(f"run {entry} is not label=folder")
        runs.append((label, folder))

    mapped = [mapped_counts(f"{folder}/mapped_stat.json") for _, folder in runs]
    kinds = [mapped_counts(f"{folder}/kinds_stat.json") for _, folder in runs]
    coarse = [coarse_cells(f"{folder}/coarse_stat.json") for _, folder in runs]
    arith = [coarse_cells(f"{folder}/arith_stat.json") for _, folder in runs]
    memories = [memory_bits(f"{folder}/memories.json") for _, folder in runs]
    labels = [label for label, _ in runs]
    first, last = 0, len(runs) - 1

    out = [".. written by scripts/unit_breakdown.py from the outputs of scripts/unit_breakdown.tcl", ""]

    # cells by unit and kind, each unit mapped as a whole
    header = ["unit"]
    for kind in CELL_KINDS + ["total"]:
        header += [f"{SHORT[kind]} {label}" for label in (labels[first], labels[last])]
    header.append("change")
    rows = []
    totals = [collections.Counter() for _ in runs]
    for unit in UNITS:
        row = [unit]
        for kind in CELL_KINDS:
            row += [number(mapped[index][0][unit][kind]) for index in (first, last)]
        unit_totals = [sum(mapped[index][0][unit][kind] for kind in CELL_KINDS) for index in (first, last)]
        row += [number(value) for value in unit_totals] + [change(unit_totals[1] - unit_totals[0])]
        rows.append(row)
        for index in range(len(runs)):
            totals[index].update({kind: mapped[index][0][unit][kind] for kind in CELL_KINDS + ["ties", "macros"]})
    row = ["total"]
    for kind in CELL_KINDS:
        row += [number(totals[index][kind]) for index in (first, last)]
    grand = [sum(totals[index][kind] for kind in CELL_KINDS) for index in (first, last)]
    row += [number(value) for value in grand] + [change(grand[1] - grand[0])]
    rows.append(row)
    out += ["Cells by unit and kind, each unit mapped as a whole", "", simple_table(header, rows), ""]
    for index, label in enumerate(labels):
        out.append(f"{label}: {number(sum(totals[index][kind] for kind in CELL_KINDS))} standard cells, "
                   f"{totals[index]['ties']} ties, {totals[index]['macros']} macros")
    out.append("")

    # against the flat synthesis of flow/synth.tcl
    flats = {}
    for entry in args.flat:
        label, _, path = entry.partition("=")
        if label not in labels:
            raise BreakdownError(f"flat count {entry} names no run")
        flats[label] = flat_counts(path)
    if flats:
        rows = []
        for label in labels:
            if label not in flats:
                continue
            index = labels.index(label)
            for name, counts in ((f"{label} flat", flats[label]), (f"{label} by unit", totals[index])):
                rows.append([name] + [number(counts[kind]) for kind in CELL_KINDS + ["ties"]]
                            + [number(sum(counts[kind] for kind in CELL_KINDS + ["ties"]))])
            whole = sum(totals[index][kind] for kind in CELL_KINDS + ["ties"])
            flat = sum(flats[label][kind] for kind in CELL_KINDS + ["ties"])
            rows.append([f"{label} change"] + [change(totals[index][kind] - flats[label][kind]) for kind in CELL_KINDS + ["ties"]]
                        + [f"{change(whole - flat)} ({100.0 * (whole - flat) / flat:+.1f}%)"])
        out += ["Standard cells against the flat synthesis", "",
                simple_table(["synthesis"] + CELL_KINDS + ["ties", "total"], rows), ""]

    # logic by kind, each kind mapped on its own
    header = ["unit"]
    for kind in LOGIC_KINDS + ["buffers and inverters"]:
        header += [f"{SHORT[kind]} {label}" for label in (labels[first], labels[last])]
    rows = []
    kind_totals = [collections.Counter() for _ in runs]
    for unit in UNITS:
        row = [unit]
        for kind in LOGIC_KINDS:
            row += [number(kinds[index][1][unit][kind]) for index in (first, last)]
        row += [number(kinds[index][0][unit]["buffers and inverters"]) for index in (first, last)]
        rows.append(row)
        for index in range(len(runs)):
            kind_totals[index].update(kinds[index][1][unit])
            kind_totals[index].update({kind: kinds[index][0][unit][kind] for kind in CELL_KINDS})
    row = ["total"]
    for kind in LOGIC_KINDS:
        row += [number(kind_totals[index][kind]) for index in (first, last)]
    row += [number(kind_totals[index]["buffers and inverters"]) for index in (first, last)]
    rows.append(row)
    out += ["Logic by kind, each kind mapped as a submodule of its unit", "",
            "Columns " + ", ".join(f"{kind} ({LOGIC_TITLES[kind]})" for kind in LOGIC_KINDS[:-1])
            + f" and {LOGIC_KINDS[-1]} ({LOGIC_TITLES[LOGIC_KINDS[-1]]}).", "",
            simple_table(header, rows), ""]
    for index, label in enumerate(labels):
        by_kind = sum(kind_totals[index][kind] for kind in CELL_KINDS)
        whole = sum(totals[index][kind] for kind in CELL_KINDS)
        out.append(f"{label}: {number(by_kind)} standard cells mapped by kind against {number(whole)} mapped by unit "
                   f"({change(by_kind - whole)}, {100.0 * (by_kind - whole) / whole:+.1f}%)")
    out.append("")

    # coarse arithmetic, shifters and multiplexers of one unit
    unit = args.filter_unit
    rows = []
    for family in REPORTED_FAMILIES:
        source = arith if family in ("add", "sub", "lt", "le", "gt", "ge") else coarse
        entries = [source[index][unit][family] for index in (first, last)]
        if not any(entries):
            continue
        rows.append([f"${family}"] + [f"{sum(entry.values())}: {widths_text(entry)}" if entry else "0" for entry in entries])
    out += [f"Coarse cells of {unit}, count: count x width", "",
            simple_table(["cell"] + [labels[first], labels[last]], rows), ""]

    # coarse cells by unit
    header = ["unit"] + [f"{family} {label}" for family in ("arith", "eq/ne", "shift", "mux2", "memory") for label in (labels[first], labels[last])]
    rows = []
    for unit in UNITS:
        row = [unit]
        for group in (("add", "sub", "lt", "le", "gt", "ge"), ("eq", "ne"), ("shl", "shr", "shiftx")):
            for index in (first, last):
                source = arith if group[0] == "add" else coarse
                row.append(number(sum(sum(source[index][unit][family].values()) for family in group)))
        for index in (first, last):
            row.append(number(sum(count * mux_legs(family, widths) for family in ("mux", "pmux", "bmux", "demux")
                                  for widths, count in coarse[index][unit][family].items())))
        for index in (first, last):
            row.append(number(memories[index][unit]))
        rows.append(row)
    out += ["Coarse cells by unit: adders and comparators before alumacc, equalities, shifters, "
            "multiplexers as two-input equivalents (a $pmux counts width times cases) and memory bits", "",
            simple_table(header, rows), ""]

    sys.stdout.write("\n".join(out))

    # full coarse listing per unit, for reading
    for index, (label, folder) in enumerate(runs):
        with open(f"{folder}/coarse_by_unit.txt", "w") as channel:
            channel.write("# written by scripts/unit_breakdown.py\n")
            for unit in UNITS:
                channel.write(f"{unit}\n")
                for family in REPORTED_FAMILIES:
                    source = arith if family in ("add", "sub", "lt", "le", "gt", "ge") else coarse
                    entry = source[index][unit][family]
                    if entry:
                        channel.write(f"    ${family:<8} {sum(entry.values()):5d}  {widths_text(entry)}\n")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"unit_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
