"""Layout dumps of the ECO checks"""

import sys


class DumpError(Exception):
    pass


def read_dump(path):
    """Return the cells by name and the supply shapes of a layout dump."""
    cells = {}
    shapes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 7 and fields[0] in ("cell", "tap", "macro"):
            kind, name, master, x, y, orient, status = fields
            cells[name] = (kind, master, int(x), int(y), orient, status)
        elif len(fields) == 5 and fields[0] == "via":
            shapes.append(line)
        elif len(fields) == 8 and fields[0] == "wire":
            shapes.append(line)
        else:
            raise DumpError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not cells or not shapes:
        raise DumpError(f"{path}: no cells or no supply shapes")
    return cells, shapes


def fail(name, message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)
