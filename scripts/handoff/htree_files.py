import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from common import ROOT  # noqa: E402

TREE = "flow/lib/htree.tcl"
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$", re.M)


def project_path(argument):
    """A sourced file of the project, from [file join $::env(PROJECT_ROOT) a b] or $::env(PROJECT_ROOT)/a/b; None for
    the flow's and the tools' own scripts."""
    joined = re.fullmatch(r"\[file join \$::env\(PROJECT_ROOT\)((?: [\w.]+)+)\]", argument)
    if joined:
        return os.path.join(*joined.group(1).split())
    rooted = re.fullmatch(r"\$::env\(PROJECT_ROOT\)/([\w./]+)", argument)
    return rooted.group(1) if rooted else None


def sourced(path):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    return [found for found in (project_path(argument) for argument in SOURCE.findall(text)) if found]


# The tree's library, the flow scripts that source it, and every flow script that those source in turn. The
# constraints they read are in the hand-off as resolved SDC files.
output = sys.argv[1]
callers = []
for folder, _, names in os.walk(os.path.join(ROOT, "flow")):
    for name in sorted(names):
        path = os.path.relpath(os.path.join(folder, name), ROOT)
        if name.endswith(".tcl") and TREE in sourced(path):
            callers.append(path)
if not callers:
    raise SystemExit(f"htree_files: no flow script sources {TREE}")
pending = [TREE] + sorted(callers)
copied = []
while pending:
    path = pending.pop(0)
    if path in copied or not path.startswith("flow/"):
        continue
    if not os.path.exists(os.path.join(ROOT, path)):
        raise SystemExit(f"htree_files: {path} is sourced but missing")
    os.makedirs(os.path.join(output, os.path.dirname(path)), exist_ok=True)
    shutil.copyfile(os.path.join(ROOT, path), os.path.join(output, path))
    copied.append(path)
    pending += sourced(path)
print("\n".join(copied))
