#!/usr/bin/env python3
"""Checks the scan chain list against the netlist and the scan targets, and writes the chains' include for
tests/scan/scan_shift_tb.sv. The include is generated and never edited."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--chains", required=True, help="chain list written by the stitching script")
parser.add_argument("--netlist", required=True, help="Verilog netlist of the stitched layout")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, to find the synchronizers")
parser.add_argument("--top", default="mslsu")
parser.add_argument("-o", "--output", required=True, help="include file to write")
arguments = parser.parse_args()

# Scan targets of the design specification ("Scan")
CHAINS_PER_CLOCK = {"clk_core": 14, "clk_fabric": 2}
BALANCE = 0.10

# Synchronizer module and its first stage register
SYNC_MODULE = "mslsu_sync"
SYNC_FIRST_STAGE = "meta"

failures = []


def fail(message):
    failures.append(message)
    print(f"scan_bench.py: {message}")


# Chain list
HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s*$")
chains = {}
current = None
with open(arguments.chains) as listing:
    for number, line in enumerate(listing, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            index, clock, scan_in, scan_out, length = header.groups()
            index = int(index)
            if int(scan_in) != index or int(scan_out) != index:
                fail(f"line {number}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            if index in chains:
                fail(f"line {number}: chain {index} listed twice")
            current = chains.setdefault(index, {"clock": clock, "length": int(length), "flops": []})
        elif line.startswith(" ") and current is not None:
            current["flops"].append(line.strip())
        else:
            raise SystemExit(f"scan_bench.py: {arguments.chains}:{number}: cannot read '{line.rstrip()}'")

if sorted(chains) != list(range(len(chains))):
    fail(f"chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
for index, chain in sorted(chains.items()):
    if len(chain["flops"]) != chain["length"]:
        fail(f"chain {index} is given {chain['length']} flops and lists {len(chain['flops'])}")

# Chains by clock and their balance
expected_total = sum(CHAINS_PER_CLOCK.values())
if len(chains) != expected_total:
    fail(f"{len(chains)} chains, the target is {expected_total}")
for clock in sorted({chain["clock"] for chain in chains.values()} | set(CHAINS_PER_CLOCK)):
    lengths = [chain["length"] for chain in chains.values() if chain["clock"] == clock]
    wanted = CHAINS_PER_CLOCK.get(clock, 0)
    if len(lengths) != wanted:
        fail(f"{len(lengths)} chains on {clock}, the target is {wanted}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan_bench.py: {clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{100 * spread:.1f}% apart")
        if spread > BALANCE:
            fail(f"chains on {clock} are {100 * spread:.1f}% apart, more than {100 * BALANCE:.0f}%")

# Each scan flop of the netlist in exactly one chain
placed = {}
for index, chain in chains.items():
    for position, name in enumerate(chain["flops"]):
        if name in placed:
            fail(f"{name} is in chain {placed[name][0]} and chain {index}")
        placed[name] = (index, position)

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
with open(arguments.netlist) as netlist:
    scan_flops = {match.group(2).lstrip("\\") for match in SCAN_FLOP.finditer(netlist.read())}
if not scan_flops:
    fail(f"no scan flop in {arguments.netlist}")
left_out = sorted(scan_flops - set(placed))
unknown = sorted(set(placed) - scan_flops)
for name in left_out[:10]:
    fail(f"scan flop {name} is in no chain")
for name in unknown[:10]:
    fail(f"{name} of the chain list is no scan flop of the netlist")
if len(left_out) > 10 or len(unknown) > 10:
    fail(f"{len(left_out)} scan flops in no chain, {len(unknown)} listed flops not in the netlist")
print(f"scan_bench.py: {len(scan_flops)} scan flops in the netlist, {len(placed)} in the chains")


# Synchronizer instances from the RTL hierarchy
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def skip_parentheses(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    return len(text)


sources = {}
for path in arguments.rtl:
    text = strip_comments(open(path).read())
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.S | re.M):
        sources[match.group(1)] = match.group(2)

children = {}
for module, body in sources.items():
    found = []
    for match in re.finditer(r"^\s*(\w+)\s*(?=[#\w])", body, re.M):
        if match.group(1) not in sources:
            continue
        position = match.end()
        if body[position] == "#":
            position = skip_parentheses(body, body.index("(", position))
        instance = re.match(r"\s*(\w+)\s*\(", body[position:])
        if instance:
            found.append((match.group(1), instance.group(1)))
    children[module] = found

if arguments.top not in sources:
    raise SystemExit(f"scan_bench.py: no module {arguments.top} in the RTL")
sync_paths = []
pending = [(arguments.top, "")]
while pending:
    module, prefix = pending.pop()
    for child, instance in children[module]:
        path = prefix + instance
        if child == SYNC_MODULE:
            sync_paths.append(path)
        else:
            pending.append((child, path + "."))
if not sync_paths:
    fail(f"no instance of {SYNC_MODULE} found below {arguments.top}")

# No chain ends on a synchronizer's first stage. Every synchronizer must own a first stage in the chains, so
# that a renamed register or a synchronizer inside a generate block cannot pass unseen.
first_stages = set()
for path in sorted(sync_paths):
    pattern = re.compile(re.escape(path) + r"\." + SYNC_FIRST_STAGE + r"(\[\d+\])?(\$|$)")
    owned = [name for name in placed if pattern.match(name)]
    if not owned:
        fail(f"no first stage of synchronizer {path} found in the chains")
    first_stages.update(owned)
ending = 0
for index, chain in sorted(chains.items()):
    if chain["flops"] and chain["flops"][-1] in first_stages:
        fail(f"chain {index} ends on the synchronizer first stage {chain['flops'][-1]}")
        ending += 1
print(f"scan_bench.py: {len(sync_paths)} synchronizers with {len(first_stages)} first stages, "
      f"{ending} at a chain's end")

if failures:
    print(f"scan_bench.py: chain list FAIL, {len(failures)} findings")
    sys.exit(1)

# Include for the testbench
order = sorted(chains)
with open(arguments.output, "w") as include:
    include.write(f"// Generated by scripts/scan_bench.py from {os.path.abspath(arguments.chains)}. Do not edit.\n\n")
    include.write(f"localparam int CHAINS = {len(order)};\n")
    include.write(f"localparam int FLOPS = {len(placed)};\n")
    include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[i]["length"]) for i in order) + "};\n")
    include.write("localparam bit ON_CORE [CHAINS] = '{"
                  + ", ".join("1" if chains[i]["clock"] == "clk_core" else "0" for i in order) + "};\n\n")
    include.write("task automatic check_flops();\n")
    for index in order:
        for position, name in enumerate(chains[index]["flops"]):
            include.write(f'  check_flop({index}, {position}, "{name}", dut.\\{name} .QN);\n')
    include.write("endtask\n")
print(f"scan_bench.py: chain list pass, {len(order)} chains, include in {arguments.output}")
