#!/usr/bin/env python3
import hashlib
import os
import re
import sys

import yaml


def stage_lines(config, stage, known):
    # settings of other stages, by the flow's own stage lists, leave the key alone
    text = open(config).read().replace("\\\n", " ")
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=", line)
        if match:
            stages = known.get(match.group(1), {}).get("stages")
            if stages and "All stages" not in stages and stage not in stages:
                continue
        lines.append(" ".join(line.split()))
    return lines


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_key.py STAGE CONFIG [FILE...]")
    stage, config, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    variables = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(variables) as stream:
        known = yaml.safe_load(stream)

    digest = hashlib.sha256()
    for line in stage_lines(config, stage, known):
        digest.update(line.encode() + b"\n")
    for name in sorted(set(files)):
        with open(name, "rb") as stream:
            content = hashlib.sha256(stream.read()).hexdigest()
        digest.update(f"{name} {content}\n".encode())
    digest.update(os.environ.get("STAGE_KEY_EXTRA", "").encode())
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
