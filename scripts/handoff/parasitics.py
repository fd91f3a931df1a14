import filecmp
import os
import shutil
import sys

CORNERS = ("SS", "TT", "FF")

# Sign-off extracts each corner with the one ASAP7 rule set, so the corners are alike and one file serves them
# all. Should they ever differ, each corner gets its own file.
signoff, stem = sys.argv[1:3]
files = [os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in CORNERS]
missing = [path for path in files if not os.path.exists(path)]
if missing:
    raise SystemExit(f"parasitics: missing {', '.join(missing)}")
os.makedirs(os.path.dirname(stem), exist_ok=True)
if all(filecmp.cmp(files[0], path, shallow=False) for path in files[1:]):
    shutil.copyfile(files[0], f"{stem}.spef")
    print(f"{stem}.spef: one extraction for {', '.join(CORNERS)}")
else:
    for corner, path in zip(CORNERS, files):
        shutil.copyfile(path, f"{stem}_{corner}.spef")
    print(f"{stem}_<corner>.spef: one extraction per corner")
