import argparse
import hashlib
import json
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def signoff_verdict(report, layouts):
    """The report's verdict, when the report names exactly the layouts handed off."""
    if not os.path.isfile(report):
        return "no sign-off report", {}
    try:
        with open(report) as stream:
            data = json.load(stream)
        verdict = data["verdict"]
        inputs = data["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return f"unreadable sign-off report ({error})", {}
    matches = {}
    for layout in layouts:
        name = os.path.basename(layout)
        recorded = [value for key, value in inputs.items()
                    if key.endswith("/" + name) and f"/{data.get('top')}/" in "/" + key]
        matches[layout] = bool(recorded) and sha256(layout) in recorded
    if not all(matches.values()):
        return f"sign-off report of another layout (its verdict {verdict})", matches
    return verdict, matches


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--layout", action="append", default=[])
parser.add_argument("--source", action="append", default=[], help="FILE=SOURCE")
options = parser.parse_args()

sources = dict(item.split("=", 1) for item in options.source)
files = []
for name in sorted(os.listdir(options.dir)):
    path = os.path.join(options.dir, name)
    if name == "manifest.json" or not os.path.isfile(path):
        continue
    files.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path),
                  "source": sources.get(name, "")})

verdict, matches = signoff_verdict(options.report, options.layout)
manifest = {
    "generated_by": "flow/handoff/manifest.py (make handoff)",
    "level": options.level,
    "commit": git("rev-parse", "HEAD"),
    "tree_dirty": bool(git("status", "--porcelain", "--untracked-files=no")),
    "signoff_report": options.report,
    "signoff_verdict": verdict,
    "layout_in_report": matches,
    "files": files,
}
with open(os.path.join(options.dir, "manifest.json"), "w") as stream:
    json.dump(manifest, stream, indent=1)
    stream.write("\n")
print(f"manifest: {options.level} {len(files)} files, commit {manifest['commit'][:7]}"
      f"{' (dirty tree)' if manifest['tree_dirty'] else ''}, sign-off: {verdict}")
