"""Instances of a structural Verilog netlist, flattened from its top module."""

import gzip
import re

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar",
}

MODULE = re.compile(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)


def _text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def modules(path):
    """{module: [(cell, instance name)]} as written in the file."""
    found = {}
    for match in MODULE.finditer(_text(path)):
        cells = []
        for statement in match.group(2).split(";"):
            head = INSTANCE.match(statement)
            if head and head.group(1) not in KEYWORDS:
                cells.append((head.group(1), head.group(2).strip()))
        found[match.group(1)] = cells
    return found


def instances(path, top=None):
    """[(cell, hierarchical name)] of every leaf cell below the top module."""
    found = modules(path)
    if not found:
        raise ValueError(f"{path}: no module found")
    if top is None:
        children = {cell for cells in found.values() for cell, _ in cells}
        tops = [name for name in found if name not in children]
        if len(tops) != 1:
            raise ValueError(f"{path}: name the top module, candidates are {', '.join(tops)}")
        top = tops[0]
    if top not in found:
        raise ValueError(f"{path}: no module {top}")

    leaves = []

    def walk(module, prefix):
        for cell, name in found[module]:
            full = prefix + name.lstrip("\\")
            if cell in found:
                walk(cell, full + ".")
            else:
                leaves.append((cell, full))

    walk(top, "")
    return leaves
