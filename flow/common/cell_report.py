"""Cell count of a netlist by threshold voltage and kind."""

import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main(path):
    text = open(path).read()
    by_vt = collections.Counter()
    by_kind = collections.Counter()
    memories = collections.Counter()
    for master, _ in CELL.findall(text):
        if master in KEYWORDS:
            continue
        match = re.match(r"(.*)_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not match:
            memories[master] += 1
            continue
        name, vt = match.groups()
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            by_kind["physical"] += 1
            continue
        by_vt[vt] += 1
        if name.startswith(("DFF", "SDF")):
            by_kind["flops"] += 1
        elif name.startswith(("BUF", "HB")):
            by_kind["buffers"] += 1
        elif name.startswith("INV"):
            by_kind["inverters"] += 1
        else:
            by_kind["logic"] += 1
    cells = sum(by_vt.values())
    print(f"cells {cells}")
    for kind in ("flops", "logic", "inverters", "buffers", "physical"):
        print(f"{kind} {by_kind[kind]}")
    total = sum(by_vt.values())
    for vt in ("R", "L", "SL"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        print(f"vt {vt} {by_vt[vt]} {share:.1f}%")
    for master, count in sorted(memories.items()):
        print(f"macro {master} {count}")


if __name__ == "__main__":
    main(sys.argv[1])
