#!/usr/bin/env python3
# ============================================================================
# stage_key.py : content key of a flow stage's inputs
# ============================================================================
import argparse
import hashlib
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for name in sorted(set(args.files)):
        path = pathlib.Path(name)
        if path.is_file():
            content = hashlib.sha256(path.read_bytes()).hexdigest()
        else:
            content = "missing"
        lines.append(f"file {name} {content}")
    for setting in args.vars:
        lines.append(f"var {setting}")
    for line in lines:
        digest.update(line.encode() + b"\n")

    # The key is rewritten only when the content changes, so make sees the
    # stage as out of date only then.
    key = pathlib.Path(args.key)
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    if key.is_file() and key.read_text().split("\n", 1)[0] == digest.hexdigest():
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()
