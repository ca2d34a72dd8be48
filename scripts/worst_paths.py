import os
import re
import sys

root = sys.argv[1]
out = [f"Worst path of each mode, corner and check in {root}, written by scripts/worst_paths.py.\n"]
for mode in ("func", "shift"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for kind in ("setup", "hold"):
            path = os.path.join(root, mode, corner, kind + ".rpt")
            if not os.path.exists(path):
                out.append(f"== {mode} {corner} {kind}: no report\n")
                continue
            text = open(path).read()
            starts = [m.start() for m in re.finditer(r"^Startpoint", text, re.M)]
            best = None
            for n, i in enumerate(starts):
                end = starts[n + 1] if n + 1 < len(starts) else len(text)
                block = text[i:end]
                m = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
                if not m:
                    continue
                slack = float(m.group(1))
                block = block[:block.find("\n", m.end()) if block.find("\n", m.end()) > 0 else len(block)]
                if best is None or slack < best[0]:
                    best = (slack, block.rstrip())
            if best is None:
                out.append(f"== {mode} {corner} {kind}: no path with a slack line\n")
            else:
                out.append(f"== {mode} {corner} {kind}: worst of {len(starts)} paths in the report, slack {best[0]:.4f} ns\n{best[1]}\n")
print("\n".join(out))
