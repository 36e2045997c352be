#!/usr/bin/env python3
"""Splice the rerouted nets of the metal ECO into the patched DEF"""

import argparse
import re
import sys
from pathlib import Path

NAME = "metal splice"


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def section(lines, name):
    """Return the first and last line index of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(f"no END {name}")
    return start, end


def statements(lines, start, end):
    """Split a section into its statements, keyed by the first word after '-'."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = name
            found[name] = [line]
            order.append(name)
        elif current is not None:
            found[current].append(line)
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the patch, the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--touched", required=True, help="list of touched nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Path(args.patched).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    touched = set(Path(args.touched).read_text().split())
    if not touched:
        fail("no touched nets listed")

    # Take each touched net's statement from the routing session
    start, end = section(routed, "NETS")
    routed_nets, _ = statements(routed, start, end)
    escaped = {name.replace("\\", ""): name for name in routed_nets}
    start, end = section(patched, "NETS")
    patched_nets, order = statements(patched, start, end)
    replaced = 0
    for name in order:
        plain = name.replace("\\", "")
        if plain not in touched:
            continue
        if plain not in escaped:
            fail(f"net {plain} is not in the routed DEF")
        statement = routed_nets[escaped[plain]]
        if not any("ROUTED" in line for line in statement):
            fail(f"net {plain} has no wires in the routed DEF")
        patched_nets[name] = statement
        replaced += 1
    if replaced != len(touched):
        missing = sorted(touched - {n.replace("\\", "") for n in order})
        fail(f"{replaced} of {len(touched)} touched nets found in the patched DEF, missing {missing[:5]}")

    # Add vias that the router defined for them
    via_start, via_end = section(patched, "VIAS")
    patched_vias, via_order = statements(patched, via_start, via_end)
    routed_start, routed_end = section(routed, "VIAS")
    routed_vias, routed_order = statements(routed, routed_start, routed_end)
    new_vias = [name for name in routed_order if name not in patched_vias]
    for name in new_vias:
        patched_vias[name] = routed_vias[name]
        via_order.append(name)

    out = patched[:via_start]
    out.append(f"VIAS {len(via_order)} ;\n")
    for name in via_order:
        out.extend(patched_vias[name])
    out.extend(patched[via_end:start])
    out.append(f"NETS {len(order)} ;\n")
    for name in order:
        out.extend(patched_nets[name])
    out.extend(patched[end:])
    Path(args.out).write_text("".join(out))
    print(f"{NAME}: {replaced} nets rerouted, {len(new_vias)} vias added, wrote {args.out}")


if __name__ == "__main__":
    main()
