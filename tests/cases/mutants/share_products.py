# Shared products of a survivor miter

import os
import sys

from pyosys import libyosys as ys

# Take the paths from the environment, because yosys reads every further argument as a design file
script = os.environ["SHARE_SCRIPT"]
output = os.environ["SHARE_OUTPUT"]
design = ys.Design()
for line in open(script).read().splitlines():
    if line.strip():
        ys.run_pass(line, design)

module = design.top_module()
port_a = ys.IdString("\\A")
port_b = ys.IdString("\\B")
port_y = ys.IdString("\\Y")


def operand_key(cell):
    """Name the multiplier by its operand bits, with the unit's instance name taken off."""
    key = []
    for port in (port_a, port_b):
        for bit in cell.getPort(port).bits():
            if bit.wire is None:
                key.append(("const", str(bit.data)))
                continue
            name = bit.wire.name.str()
            for prefix in ("\\gold.", "\\mutant."):
                if name.startswith(prefix):
                    name = name[len(prefix):]
                    break
            else:
                return None
            key.append((name, bit.offset))
    return tuple(key)


def owner(cell):
    names = {bit.wire.name.str().split(".", 1)[0] for port in (port_a, port_b)
             for bit in cell.getPort(port).bits() if bit.wire is not None}
    return names.pop() if len(names) == 1 else None


gold = {}
mutant = []
for name, cell in list(module.cells_.items()):
    if cell.type.str() != "$mul":
        continue
    key = operand_key(cell)
    if key is None:
        continue
    if owner(cell) == "\\gold":
        gold[key] = cell
    elif owner(cell) == "\\mutant":
        mutant.append((key, cell))

# Give each mutant multiplier its twin's product where the operands agree
# The rewrite keeps every value, because equal operands give equal products, but the solver
# no longer has to show that two separate multiplier circuits agree.
shared = 0
for number, (key, cell) in enumerate(mutant):
    twin = gold.get(key)
    if twin is None:
        sys.exit(f"share_products: no twin for multiplier {cell.name.str()}")
    width = cell.getPort(port_y).size()
    own_product = ys.SigSpec(module.addWire(ys.IdString(f"$share_products${number}$own"), width))
    same_a = ys.SigSpec(module.addWire(ys.IdString(f"$share_products${number}$same_a"), 1))
    same_b = ys.SigSpec(module.addWire(ys.IdString(f"$share_products${number}$same_b"), 1))
    same = ys.SigSpec(module.addWire(ys.IdString(f"$share_products${number}$same"), 1))
    result = cell.getPort(port_y)
    cell.setPort(port_y, own_product)
    module.addEq(ys.IdString(f"$share_products${number}$eq_a"), cell.getPort(port_a), twin.getPort(port_a), same_a)
    module.addEq(ys.IdString(f"$share_products${number}$eq_b"), cell.getPort(port_b), twin.getPort(port_b), same_b)
    module.addAnd(ys.IdString(f"$share_products${number}$and"), same_a, same_b, same)
    module.addMux(ys.IdString(f"$share_products${number}$mux"), own_product, twin.getPort(port_y), same, result)
    shared += 1

print(f"share_products: {shared} multipliers of the mutant fed from their twins", flush=True)
ys.run_pass(f"write_rtlil {output}", design)
