#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys


def sections(text):
    """Split a DEF into its lines, with the NETS and VIAS entries by name."""
    lines = text.split("\n")
    found = {}
    for name in ("NETS", "VIAS"):
        start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
        if start is None:
            found[name] = (None, None, {})
            continue
        end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
        entries = {}
        order = []
        current = None
        for line in lines[start + 1:end]:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1)
                order.append(current)
                entries[current] = []
            if current is None:
                raise SystemExit(f"def_splice: FAIL unparsed line in {name}: {line}")
            entries[current].append(line)
        found[name] = (start, end, {key: entries[key] for key in order})
    return lines, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose changed nets are unrouted")
    parser.add_argument("--routed", required=True, help="DEF whose NETS hold only the changed nets, routed")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    with open(args.base) as stream:
        base_lines, base = sections(stream.read())
    with open(args.routed) as stream:
        _, routed = sections(stream.read())

    # Held nets come back in NETS as connections alone, their wires being
    # special, so only the nets with regular wiring count as routed
    routed_nets = {name: body for name, body in routed["NETS"][2].items()
                   if any(re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b|^\s*NEW ", line) for line in body)}
    if sorted(routed_nets) != sorted(changed):
        extra = sorted(set(routed_nets) - set(changed))
        missing = sorted(set(changed) - set(routed_nets))
        raise SystemExit(f"def_splice: FAIL the routed nets differ from the changed nets: "
                         f"{len(extra)} not changed ({extra[:5]}), {len(missing)} not routed ({missing[:5]})")
    base_nets = base["NETS"][2]
    for name in changed:
        if name not in base_nets:
            raise SystemExit(f"def_splice: FAIL changed net {name} is not in the base DEF")
        base_nets[name] = routed_nets[name]
    vias_start, vias_end, base_vias = base["VIAS"]
    new_vias = {name: body for name, body in routed["VIAS"][2].items() if name not in base_vias}
    for name, body in new_vias.items():
        base_vias[name] = body

    nets_start, nets_end, _ = base["NETS"]
    out = []
    for index, line in enumerate(base_lines):
        if vias_start is not None and index == vias_start:
            out.append(f"VIAS {len(base_vias)} ;")
            for body in base_vias.values():
                out.extend(body)
            continue
        if vias_start is not None and vias_start < index < vias_end:
            continue
        if index == nets_start:
            out.append(f"NETS {len(base_nets)} ;")
            for body in base_nets.values():
                out.extend(body)
            continue
        if nets_start < index < nets_end:
            continue
        out.append(line)
    if vias_start is None and new_vias:
        raise SystemExit("def_splice: FAIL the routed DEF brings vias and the base DEF has no VIAS section")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"def_splice: {len(changed)} nets spliced, {len(new_vias)} vias added")


if __name__ == "__main__":
    sys.exit(main())
