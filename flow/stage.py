#!/usr/bin/env python3
# ============================================================================
# stage.py : run a flow stage when its inputs' content changes
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys


def config_sections(path, titles):
    """Text of the ruled sections of config.mk with these titles."""
    text = pathlib.Path(path).read_text()
    parts = re.split(r"^# -+\n# (.+)\n# -+\n", text, flags=re.M)
    found = {parts[i].strip(): parts[i + 1] for i in range(1, len(parts) - 1, 2)}
    missing = [title for title in titles if title not in found]
    if missing:
        sys.exit(f"stage.py: {path} has no section {', '.join(missing)}")
    return "".join(found[title] for title in titles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after", default=None, help="stage whose key this one extends")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--config", default=None)
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--outputs", nargs="*", default=[])
    options = sys.argv[1:sys.argv.index("--")] if "--" in sys.argv else sys.argv[1:]
    command = sys.argv[len(options) + 2:]
    args = parser.parse_args(options)
    if not command:
        sys.exit("stage.py: no command after --")

    stamps = pathlib.Path(args.stamps)
    stamps.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    if args.after:
        previous = stamps / args.after
        if not previous.exists():
            sys.exit(f"stage.py: stage {args.after} has not been run")
        digest.update(previous.read_bytes())
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage.py: input {name} is missing")
        digest.update(name.encode())
        digest.update(path.read_bytes())
    if args.config:
        digest.update(config_sections(args.config, args.sections).encode())
    digest.update(args.settings.encode())
    key = digest.hexdigest() + "\n"

    stamp = stamps / args.name
    outputs_exist = all(pathlib.Path(name).is_file() for name in args.outputs)
    if stamp.exists() and stamp.read_text() == key and outputs_exist:
        print(f"{args.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"stage.py: {args.name} left no {', '.join(missing)}")
    stamp.write_text(key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
