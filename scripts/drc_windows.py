import glob
import os
import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER..."


# Sign-off's reports do not name the windows it checks, so a window is known by its clipped GDS: the shape count
# and box of every layer. Two windows alike on every layer would count once.

def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    parts = []
    for index in sorted(layout.layer_indexes(), key=lambda item: str(layout.get_info(item))):
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        parts.append((str(layout.get_info(index)), region.count(), str(region.bbox())))
    if not parts:
        sys.exit(f"drc_windows: {path} holds no shape")
    return tuple(parts)


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(USAGE)
    seen = {}
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no window GDS in {folder}")
        signatures = {signature(path) for path in paths}
        if len(signatures) != len(paths):
            print(f"{folder}: {len(paths)} window files, {len(signatures)} distinct")
        else:
            print(f"{folder}: {len(paths)} windows")
        for item in signatures:
            seen.setdefault(item, []).append(folder)
    again = sum(1 for folders_of in seen.values() if len(folders_of) > 1)
    print(f"distinct windows over {len(folders)} runs: {len(seen)}; drawn in more than one run: {again}")


if __name__ == "__main__":
    main()
