# ----------------------------------------------------------------------------
# picture.py  Layout picture with the ECO's new cells marked
# ----------------------------------------------------------------------------
# Run by openroad -python as flow/picture.py, with PSF_ECO_CELLS set to the
# name patterns of the cells to mark.

import fnmatch
import os

FLOW_PICTURE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "picture.py")
MARK = (220, 0, 180)

# The 1.0 picture script draws the layout, and the new cells are drawn over
# it before its PNG step runs.
with open(FLOW_PICTURE) as handle:
    source = handle.read()
marker = "# PNG, one filter byte per row"
if marker not in source:
    raise SystemExit(f"{FLOW_PICTURE} has no '{marker}' step")
layout, png = source.split(marker)
picture = {"__file__": FLOW_PICTURE}
exec(compile(layout, FLOW_PICTURE, "exec"), picture)

patterns = os.environ["PSF_ECO_CELLS"].split()
marked = 0
for inst in picture["block"].getInsts():
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
        picture["fill"](inst.getBBox(), MARK)
        marked += 1
if not marked:
    raise SystemExit("no cell matches " + " ".join(patterns))
print(f"Picture: {marked} cells marked")

exec(compile(marker + png, FLOW_PICTURE, "exec"), picture)
