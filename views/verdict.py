# ==============================================================================
# verdict.py: sign-off verdict and figures of the handed-off layout
# ==============================================================================

import hashlib
import json
import os
import sys

report_path, database, stream, output = sys.argv[1:5]
with open(report_path) as handle:
    report = json.load(handle)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The verdict belongs to the views only if the run read this database and
# this stream. A metal-only change's run also reads the base's database.
for path in (database, stream):
    recorded = [value for key, value in report["inputs"].items()
                if os.path.normpath(key) == os.path.normpath(path)]
    if recorded != [digest(path)]:
        sys.exit(f"verdict.py: {report_path} was not run on {path}")

summary = {
    "design": report["name"],
    "verdict": report["verdict"],
    "not_run": report["not_run"],
    "checks": {name: check["status"] for name, check in report["checks"].items()},
    "figures": report["figures"],
}
with open(output, "w") as handle:
    json.dump(summary, handle, indent=1)
    handle.write("\n")
print(f"{report['name']}: signoff {report['verdict']}, {len(report['figures'])} figures")
