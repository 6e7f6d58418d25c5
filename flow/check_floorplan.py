#!/usr/bin/env python3
"""Floorplan check of a placed block"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

EDGES = ("south", "north", "west", "east")
PASS_CELLS = r"sg13g2_(buf|inv|dlygate\w*)_\d+$"


def dump(odb_path, out_path):
    """Write the facts of a database as JSON; runs inside openroad -python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    box = lambda rect: [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    # Describe each master once
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in masters:
            continue
        terms = {term.getName(): term.getIoType() for term in master.getMTerms()}
        masters[master.getName()] = {
            "block": master.isBlock(),
            "area": master.getWidth() * master.getHeight(),
            "register": master.isSequential() or ("CLK" in terms and ("Q" in terms or "Q_N" in terms)),
            "scan_pins": "SCD" in terms and "SCE" in terms,
        }

    # Collect instances, blockages, pins and layers
    facts = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "masters": masters,
        "instances": [{"name": inst.getName(), "master": inst.getMaster().getName(), "box": box(inst.getBBox()),
                       "orientation": inst.getOrient(), "status": inst.getPlacementStatus()} for inst in block.getInsts()],
        "blockages": [{"box": box(item.getBBox()), "soft": item.isSoft()} for item in block.getBlockages()],
        "pins": [{"name": term.getName(), "signal": term.getSigType(),
                  "boxes": [box(shape) + [shape.getTechLayer().getName()] for pin in term.getBPins() for shape in pin.getBoxes()]}
                 for term in block.getBTerms()],
        "routing_layers": [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"],
        "block_layers": [block.getMinRoutingLayer(), block.getMaxRoutingLayer()],
    }

    # Record the scan pins of each scan flop, every one-input cell that a chain
    # may pass, and the nets of the ports
    net_name = lambda iterm: iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else None
    facts["scan_flops"] = []
    facts["pass_cells"] = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if masters[name]["scan_pins"]:
            facts["scan_flops"].append({"name": inst.getName(), "scd": net_name(inst.findITerm("SCD")),
                                        "sce": net_name(inst.findITerm("SCE")),
                                        "outputs": [net_name(inst.findITerm(pin)) for pin in ("Q", "Q_N")]})
        elif re.match(PASS_CELLS, name):
            output = net_name(inst.findITerm("X") or inst.findITerm("Y"))
            if output:
                facts["pass_cells"][output] = net_name(inst.findITerm("A"))
    facts["port_nets"] = {term.getName(): term.getNet().getName() for term in block.getBTerms() if term.getNet() is not None}
    pathlib.Path(out_path).write_text(json.dumps(facts))


def read_facts(odb_path):
    """Run the dump in openroad and return its JSON."""
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder) / "facts.json"
        env = dict(os.environ, CHECK_FLOORPLAN_DUMP=f"{odb_path}:{out}")
        run = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__],
                             env=env, capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not out.is_file():
            sys.exit(f"check_floorplan: FAIL could not read {odb_path}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.loads(out.read_text())


def read_settings(path):
    """Plain make assignments of a flow settings file."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def matches(name, pattern):
    """Glob with '*' only, so that bus brackets are literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def clip(rect, core):
    return [max(rect[0], core[0]), max(rect[1], core[1]), min(rect[2], core[2]), min(rect[3], core[3])]


def union_area(rects):
    """Area of a union of rectangles by coordinate compression."""
    rects = [rect for rect in rects if area(rect) > 0]
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check(facts, targets, settings, chains=0):
    """Return (name, passed, message) for every rule."""
    results = []
    dbu = facts["dbu"]
    core, die = facts["core"], facts["die"]
    masters = facts["masters"]
    instances = facts["instances"]
    macros = [inst for inst in instances if masters[inst["master"]]["block"]]
    cells = [inst for inst in instances if not masters[inst["master"]]["block"]]
    hard = [item["box"] for item in facts["blockages"] if not item["soft"]]

    # Utilization of the free core area
    excluded = targets.get("excluded_from_utilization", [])
    placed = [inst for inst in cells if not any(matches(inst["master"], pattern) for pattern in excluded)]
    cell_area = sum(masters[inst["master"]]["area"] for inst in placed)
    kept_out = union_area([clip(inst["box"], core) for inst in macros] + [clip(rect, core) for rect in hard])
    free = area(core) - kept_out
    low, high = targets["utilization"]["band"]
    utilization = cell_area / free if free > 0 else float("inf")
    results.append(("utilization", low <= utilization <= high,
                    f"{100 * utilization:.1f}% of {free / dbu ** 2:.0f} um2 free ({cell_area / dbu ** 2:.0f} um2 of cells), band {100 * low:.0f} to {100 * high:.0f}%"))

    # Macro groups, counts and orientations
    groups = targets.get("macros", [])
    groups = [groups] if isinstance(groups, dict) else groups
    allowed = targets.get("orientations", ["R0", "MX"])
    bad = [f"{inst['name']} {inst['orientation']}" for inst in macros if inst["orientation"] not in allowed]
    results.append(("orientation", not bad, f"every macro in {allowed}" if not bad else "wrong: " + ", ".join(bad)))
    unplaced = [inst["name"] for inst in macros if inst["status"] not in ("FIRM", "LOCKED", "COVER")]
    results.append(("macros_fixed", not unplaced, "every macro fixed" if not unplaced else "not fixed: " + ", ".join(unplaced)))
    for group in groups:
        found = [inst for inst in macros if inst["master"] == group["master"]]
        results.append((f"count/{group['master']}", len(found) == group["count"], f"{len(found)} found, {group['count']} planned"))
        stack = group.get("stack", [])
        if stack:
            results.extend(check_stack(found, stack, group, core, targets, hard, cells))
    srams = [inst for inst in instances if inst["master"].startswith("RM_IHPSG13_")]
    planned_srams = sum(group["count"] for group in groups if group["master"].startswith("RM_IHPSG13_"))
    results.append(("sram_count", len(srams) == planned_srams, f"{len(srams)} SRAMs, {planned_srams} planned"))

    # Pins on their planned edges
    results.extend(check_pins(facts["pins"], targets.get("pins", {}), die))

    # Signal layers from the settings and from the database
    layers = facts["routing_layers"]
    lowest, highest = targets["routing_layers"]["lowest"], targets["routing_layers"]["highest"]
    for source, pair in (("settings", (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))),
                         ("database", tuple(layers[level - 1] if 0 < level <= len(layers) else None for level in facts["block_layers"]))):
        known = all(name in layers for name in pair)
        good = known and layers.index(lowest) <= layers.index(pair[0]) <= layers.index(pair[1]) and pair[1] == highest
        results.append((f"layers/{source}", good, f"signals on {pair[0]} to {pair[1]}, allowed {lowest} to {highest} with {highest} on top"))

    # Every register is a scan flop
    scan = targets["scan"]
    exempt = scan.get("exempt_masters", [])
    registers = [inst for inst in cells if masters[inst["master"]]["register"] and inst["master"] not in exempt]
    plain = [inst["name"] for inst in registers if inst["master"] not in scan["scan_masters"]]
    results.append(("scan", bool(registers) and not plain,
                    f"{len(registers)} registers, all scan flops" if registers and not plain
                    else "no register found" if not registers else f"{len(plain)} plain registers, first {plain[:5]}"))
    if chains:
        results.extend(check_chains(facts, chains))
    return results


def check_chains(facts, count):
    """Every scan flop on one of the chains from scan_in[k] to scan_out[k], and the chains balanced."""
    flops = facts["scan_flops"]
    loose = [flop["name"] for flop in flops if flop["scd"] is None or flop["sce"] is None]
    results = [("chains/connected", bool(flops) and not loose,
                f"{len(flops)} scan flops with SCD and SCE connected" if not loose else f"{len(loose)} with a free SCD or SCE, first {loose[:3]}")]

    # Find each flop by the net that feeds its SCD, behind buffers, inverters and delay cells
    def source(net):
        for _ in range(16):
            if net not in facts["pass_cells"]:
                break
            net = facts["pass_cells"][net]
        return net

    fed_by = {}
    for flop in flops:
        if flop["scd"] is not None:
            fed_by.setdefault(source(flop["scd"]), []).append(flop)
    lengths, broken = [], []
    for index in range(count):
        net = facts["port_nets"].get(f"scan_in[{index}]")
        end = facts["port_nets"].get(f"scan_out[{index}]")
        chain, current = [], None
        while net is not None and len(fed_by.get(net, [])) == 1 and len(chain) <= len(flops):
            current = fed_by[net][0]
            chain.append(current["name"])
            onward = [output for output in current["outputs"] if output in fed_by]
            net = onward[0] if len(onward) == 1 else None
        ends = current is not None and end is not None and source(end) in current["outputs"]
        lengths.append(len(chain))
        if not chain or not ends or len(set(chain)) != len(chain):
            broken.append(f"chain {index} has {len(chain)} flops and {'reaches' if ends else 'misses'} scan_out[{index}]")
    covered = sum(lengths)
    results.append(("chains/trace", not broken and covered == len(flops),
                    f"{count} chains of {lengths} flops cover all {len(flops)}" if not broken and covered == len(flops)
                    else "; ".join(broken) or f"chains hold {covered} of {len(flops)} flops"))
    results.append(("chains/balance", bool(lengths) and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                    f"lengths {lengths}"))
    return results


def check_stack(found, stack, group, core, targets, hard, cells):
    """Order, orientation, west edge and halos of a macro column."""
    results = []
    halo = targets["halo_um"]
    dbu_halo = lambda value: round(value * 1000)
    column = []
    for entry in stack:
        named = [inst for inst in found if re.search(rf"(^|[/.]){re.escape(entry['bank'])}([/.]|$)", inst["name"])]
        if len(named) != 1:
            results.append((f"stack/{entry['bank']}", False, f"{len(named)} instances match"))
            continue
        inst = named[0]
        column.append(inst)
        results.append((f"stack/{entry['bank']}/orientation", inst["orientation"] == entry["orientation"],
                        f"{inst['orientation']}, planned {entry['orientation']}"))
        if group.get("column") == "west":
            results.append((f"stack/{entry['bank']}/west", inst["box"][0] == core[0], f"x {inst['box'][0]}, core edge {core[0]}"))

        # The halo is wider on the pin side, which faces down for R0 and up for MX
        pins_down = inst["orientation"] == "R0"
        box = inst["box"]
        keepout = clip([box[0], box[1] - dbu_halo(halo["pin_side"] if pins_down else halo["back"]),
                        box[2] + dbu_halo(halo["east"]), box[3] + dbu_halo(halo["back"] if pins_down else halo["pin_side"])], core)
        covered = any(contains(rect, keepout) for rect in hard)
        intruders = [cell["name"] for cell in cells if overlaps(cell["box"], keepout)]
        results.append((f"stack/{entry['bank']}/halo", covered and not intruders,
                        "halo blocked and empty" if covered and not intruders
                        else f"blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside"))
    ordered = [inst["box"][1] for inst in column]
    results.append(("stack/order", len(column) == len(stack) and ordered == sorted(ordered),
                    "south to north as planned" if ordered == sorted(ordered) else "out of order"))
    return results


def check_pins(pins, plan, die):
    """Each signal pin on its planned edge, and ordered groups in order."""
    results = []
    if not plan:
        return [("pins", False, "no pin plan in the targets")]
    edge_of = lambda rect: [edge for edge, hit in zip(EDGES, (rect[1] == die[1], rect[3] == die[3], rect[0] == die[0], rect[2] == die[2])) if hit]
    wrong, missing = [], []
    signal = [pin for pin in pins if pin["signal"] not in ("POWER", "GROUND")]
    for pin in signal:
        planned = next((edge for edge in EDGES for pattern in plan.get(edge, []) if pattern != "*" and matches(pin["name"], pattern)), None)
        planned = planned or next((edge for edge in EDGES if "*" in plan.get(edge, [])), None)
        if not pin["boxes"]:
            missing.append(pin["name"])
        elif planned is None or planned not in edge_of(pin["boxes"][0]):
            wrong.append(f"{pin['name']} ({planned})")
    results.append(("pins/edges", bool(signal) and not wrong and not missing,
                    f"{len(signal)} pins on their edges" if not wrong and not missing
                    else f"unplaced {missing[:5]}, off their edge {wrong[:5]}"))
    for edge, bus in plan.get("ordered", {}).items():
        bits = sorted((int(match[1]), pin["boxes"][0][0] if edge in ("south", "north") else pin["boxes"][0][1])
                      for pin in signal if pin["boxes"] and (match := re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", pin["name"])))
        places = [place for _, place in bits]
        results.append((f"pins/order/{bus}", bool(bits) and places == sorted(places),
                        f"{len(bits)} bits in order on the {edge} edge" if places == sorted(places) else f"{bus} bits out of order"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", type=int, default=0, help="scan chains to trace, none by default")
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.odb}")
    targets = json.loads(pathlib.Path(arguments.targets).read_text())
    settings = read_settings(arguments.settings)
    facts = read_facts(arguments.odb)

    results = check(facts, targets, settings, arguments.chains)
    for name, passed, message in results:
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {message}")
    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"check_floorplan: FAIL {len(failed)} of {len(results)} checks ({', '.join(failed)})")
        return 1
    print(f"check_floorplan: PASS all {len(results)} checks")
    return 0


if __name__ == "__main__":
    if "CHECK_FLOORPLAN_DUMP" in os.environ:
        dump(*os.environ["CHECK_FLOORPLAN_DUMP"].rsplit(":", 1))
    else:
        sys.exit(main())
